#!/usr/bin/env python3
# A hand-off folder against a committed MANIFEST: size and SHA-256 of every view
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_manifest import FILES, content_digest  # noqa: E402

LINE = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s+\S")


def read_manifest(path):
    text = Path(path).read_text()
    if "\n\n" not in text:
        raise ValueError(f"{path}: no blank line before the list of views")
    header, body = text.split("\n\n", 1)
    commit = next((line.split()[1] for line in header.splitlines() if line.startswith("commit ")), "not recorded")
    views = {}
    for number, line in enumerate(body.splitlines(), start=header.count("\n") + 3):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line: {line[:80]}")
        views[match.group(1)] = (int(match.group(2)), match.group(3))
    return commit, views


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against a committed MANIFEST.")
    parser.add_argument("manifest", help="the committed MANIFEST of the release build")
    parser.add_argument("folder", help="hand-off folder of the build to compare")
    args = parser.parse_args()
    try:
        commit, views = read_manifest(args.manifest)
    except (OSError, ValueError) as error:
        print(f"FAIL manifest: {error}")
        print("manifest comparison: 0 passed, 1 failed")
        return 1
    print(f"manifest {args.manifest}, built from commit {commit}; folder {args.folder}")

    folder = Path(args.folder)
    passed = failed = 0
    for name in sorted(set(views) | {name for name, _ in FILES}):
        path = folder / name
        if name not in views:
            print(f"FAIL {name}: a view of the hand-off that the manifest does not list")
            failed += 1
            continue
        if not path.is_file():
            print(f"FAIL {name}: not in {folder}")
            failed += 1
            continue
        size, digest = views[name]
        built_size = path.stat().st_size
        built_digest = content_digest(path)
        if (built_size, built_digest) == (size, digest):
            passed += 1
            continue
        failed += 1
        print(f"FAIL {name}: {built_size} bytes, {built_digest[:16]}, against {size} bytes, {digest[:16]} in the manifest")
    print(f"manifest comparison: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
