#!/usr/bin/env python3
"""Judges the flat timing reports of tru against the specification's slack and clock targets.

    check_clock_targets.py build/flat/reports/func_SS.rpt build/flat/reports/func_FF.rpt ...

Prints each figure with PASS or FAIL and the run it came from, then 'flat timing: N passed, N failed'.
Exits 1 if any figure fails, or if a report is missing, empty or cannot be read.
"""
import re
import sys
from pathlib import Path

# targets, from the specification's clock section
TAP_SPREAD_PS = 20.0
INSERTION_PS = 640.0
SKEW_PS = 120.0
TAPS = 8

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
HEADER = re.compile(r"^Flat timing of tru, mode (\S+), corner (\S+)", re.M)
DESIGN = re.compile(rf"^design (setup|hold) worst {NUMBER} tns {NUMBER}$", re.M)
BOUNDARY = re.compile(rf"^boundary (\S+)\s+({NUMBER}|none)\s+({NUMBER}|none)\b", re.M)
ANNOTATION = re.compile(r"^unannotated drivers ([0-9]+), with loads ([0-9]+)", re.M)
TAP_SPREAD = re.compile(rf"^tap spread {NUMBER} over ([0-9]+) taps", re.M)
INSERTION = re.compile(rf"^insertion max {NUMBER} at (\S+) .* over ([0-9]+) pins", re.M)
SKEW = re.compile(rf"^skew {NUMBER} over ([0-9]+) pins", re.M)
MIXED_SKEW = re.compile(rf"^skew of early against late arrivals {NUMBER}$", re.M)
END = "\nend of report"


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, ok, run, figure, value, limit):
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict}  {run:<9}  {figure:<36} {value:>10}  {limit}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def at_least(self, run, figure, value, limit, unit="ps"):
        self.line(value >= limit, run, figure, f"{value:.1f} {unit}", f"at least {limit:g} {unit}")

    def at_most(self, run, figure, value, limit, unit="ps"):
        self.line(value <= limit, run, figure, f"{value:.1f} {unit}", f"at most {limit:g} {unit}")

    def broken(self, run, figure, reason):
        self.line(False, run, figure, "-", reason)


def judge_report(judge, path):
    run = path.stem
    if not path.is_file():
        judge.broken(run, "report", f"missing: {path}")
        return
    text = path.read_text(errors="replace")
    if not text.strip():
        judge.broken(run, "report", f"empty: {path}")
        return
    header = HEADER.search(text)
    if header:
        run = f"{header.group(1)} {header.group(2)}"
    else:
        judge.broken(run, "report header", f"not found in {path}")
    if END not in text:
        judge.broken(run, "report end", f"not found, the session stopped early: {path}")

    found = {kind: (float(worst), float(tns)) for kind, worst, tns in DESIGN.findall(text)}
    for kind in ("setup", "hold"):
        if kind in found:
            judge.at_least(run, f"{kind} worst slack", found[kind][0], 0.0)
            judge.at_least(run, f"{kind} total negative slack", found[kind][1], 0.0)
        else:
            judge.broken(run, f"{kind} worst slack", f"not found in {path}")

    boundaries = BOUNDARY.findall(text)
    if not boundaries:
        judge.broken(run, "slack by boundary", f"not found in {path}")
    for name, setup, _, hold, _ in boundaries:
        for kind, value in (("setup", setup), ("hold", hold)):
            if value == "none":
                judge.broken(run, f"{kind} {name}", "no path found, so the boundary went unchecked")
            else:
                judge.at_least(run, f"{kind} {name}", float(value), 0.0)

    annotation = ANNOTATION.search(text)
    if annotation:
        judge.line(annotation.group(2) == "0", run, "loaded drivers without parasitics",
                   annotation.group(2), f"none ({annotation.group(1)} unloaded)")
    else:
        judge.broken(run, "parasitic annotation", f"not found in {path}")

    spread = TAP_SPREAD.search(text)
    if spread:
        taps = int(spread.group(2))
        judge.line(taps == TAPS, run, "taps measured", str(taps), f"exactly {TAPS}")
        judge.at_most(run, "tap spread", float(spread.group(1)), TAP_SPREAD_PS)
    else:
        judge.broken(run, "tap spread", f"not found in {path}")

    insertion = INSERTION.search(text)
    if insertion:
        pins = int(insertion.group(3))
        judge.line(pins > 0, run, "clock pins measured", str(pins), "at least one")
        judge.at_most(run, "insertion delay", float(insertion.group(1)), INSERTION_PS)
    else:
        judge.broken(run, "insertion delay", f"not found in {path}")

    skew = SKEW.search(text)
    if skew:
        judge.at_most(run, "skew", float(skew.group(1)), SKEW_PS)
    else:
        judge.broken(run, "skew", f"not found in {path}")

    # The limit is also held against the derated early arrival of one pin and the late arrival of another,
    # which is the stricter reading of skew under 5% OCV.
    mixed = MIXED_SKEW.search(text)
    if mixed:
        judge.at_most(run, "skew, early against late", float(mixed.group(1)), SKEW_PS)
    else:
        judge.broken(run, "skew, early against late", f"not found in {path}")


def main(arguments):
    if not arguments:
        print(__doc__.strip())
        return 2
    judge = Judge()
    for argument in arguments:
        judge_report(judge, Path(argument))
    print(f"flat timing: {judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
