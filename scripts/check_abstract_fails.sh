#!/usr/bin/env bash
# The abstract and budget checks must fail on a doctored input, on the rule that the doctoring breaks
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${HANDOFF_LEF:-build/handoff/tru.lef}
def=${HANDOFF_TOP_DEF:-build/top/6_final.def}
netlist=${HANDOFF_NETLIST:-build/handoff/tru.v}
lane_lef=${HANDOFF_LANE_LEF:-build/lane/abstract/tru_lane.lef}
tech_lef=${HANDOFF_TECH_LEF:-${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lef/asap7_tech_1x_201209.lef}
budgets=${HANDOFF_BUDGETS:-build/handoff/tru_lane_budgets.sdc}
lane_netlist=${HANDOFF_LANE_NETLIST:-build/handoff/tru_lane.v}
scratch=${HANDOFF_SCRATCH:-build/handoff_work/bad}
mkdir -p "$scratch"

caught=0
missed=0

# expect NAME PATTERN COMMAND...: the command must print a line that matches the pattern
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if ! grep -Eq "$pattern" "$log"; then
    echo "MISSED $name: no line with '$pattern'; see $log"
    missed=$((missed + 1))
  elif [[ $pattern == ^FAIL* && $status -eq 0 ]]; then
    echo "MISSED $name: the check reported the fault but passed"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$log" | cut -c1-150)"
    caught=$((caught + 1))
  fi
}

made() {
  if [ ! -s "$2" ] || cmp -s "$1" "$2"; then
    echo "MISSED $3: the bad input could not be made from $1"
    missed=$((missed + 1))
    return 1
  fi
}

abstract() {
  python3 scripts/check_abstract.py --lef "$1" --def "$def" --netlist "$netlist" --lane-lef "$lane_lef" \
    --tech-lef "$tech_lef" "${@:2}"
}

# Bump sites on the middle of each M9 pin shape of the good abstract, so that only the doctoring can
# move a shape off its site
sites=$scratch/bumps.txt
python3 - "$lef" "$sites" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
with open(sys.argv[2], "w") as sites:
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.S | re.M).group(1)
        for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body):
            sites.write(f"{net} {(float(x1) + float(x2)) / 2:.3f} {(float(y1) + float(y2)) / 2:.3f}\n")
EOF

# The good abstract meets those sites, whatever else it fails.
expect good-bumps '^PASS bumps: ' abstract "$lef" --bumps "$sites"

# doctor NAME: a copy of the abstract in $scratch/NAME.lef, changed by the Python lines on stdin
doctor() {
  python3 -c "import re, sys
text = open(sys.argv[1]).read()
$(cat)
open(sys.argv[2], 'w').write(text)" "$lef" "$scratch/$1.lef"
  made "$lef" "$scratch/$1.lef" "$1"
}

# A port without its pin
doctor missing-pin <<'EOF' &&
text = re.sub(r"^\s*PIN rid_row\[5\]\n.*?^\s*END rid_row\[5\]\n", "", text, flags=re.S | re.M)
EOF
  expect missing-pin '^FAIL ports .*rid_row\[5\] has no pin' abstract "$scratch/missing-pin.lef" --bumps "$sites"

# A tuple pin moved onto M5, which the east edge does not take
doctor wrong-layer <<'EOF' &&
text = re.sub(r"(PIN tup_data\[0\]\n.*?LAYER )M\d", r"\1M5", text, count=1, flags=re.S)
EOF
  expect wrong-layer '^FAIL sides .*tup_data\[0\] on M5' abstract "$scratch/wrong-layer.lef" --bumps "$sites"

# An outline one row taller than the die
doctor outline <<'EOF' &&
text = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda size: f"SIZE {size.group(1)} BY {float(size.group(2)) + 0.27:.2f} ;", text, count=1)
EOF
  expect outline '^FAIL outline .*SIZE' abstract "$scratch/outline.lef" --bumps "$sites"

# An M9 strap of VDD moved 10 um east
doctor strap <<'EOF' &&
body = re.search(r"PIN VDD\n.*?END VDD\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
moved = f"RECT  {float(rect.group(1)) + 10:g} {rect.group(2)} {float(rect.group(3)) + 10:g} {rect.group(4)}"
text = text.replace(body, body.replace(rect.group(0), moved, 1))
EOF
  expect strap '^FAIL bumps .*VDD site' abstract "$scratch/strap.lef" --bumps "$sites"

# A return pin of column 0 moved under lane 1, which the layout does not have either
doctor place <<'EOF' &&
body = re.search(r"PIN mrsp_data\[0\]\n.*?END mrsp_data\[0\]\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
moved = f"RECT  {float(rect.group(1)) + 80:g} {rect.group(2)} {float(rect.group(3)) + 80:g} {rect.group(4)}"
text = text.replace(body, body.replace(rect.group(0), moved, 1))
EOF
  expect place '^FAIL places .*mrsp_data\[0\] at x [0-9.]+ is not under u_lane0' abstract "$scratch/place.lef" --bumps "$sites" &&
  expect place-shape '^FAIL shapes .*mrsp_data\[0\]: shapes differ' abstract "$scratch/place.lef" --bumps "$sites"

# A tuple pin that reaches past the east edge
doctor outside <<'EOF' &&
body = re.search(r"PIN tup_data\[1\]\n.*?END tup_data\[1\]\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
moved = f"RECT  {rect.group(1)} {rect.group(2)} {float(rect.group(3)) + 0.5:g} {rect.group(4)}"
text = text.replace(body, body.replace(rect.group(0), moved, 1))
EOF
  expect outside '^FAIL inside .*tup_data\[1\] M[0-9]' abstract "$scratch/outside.lef" --bumps "$sites"

# No obstruction on M3
doctor obstruction <<'EOF' &&
head, obstructions = text.split("\n  OBS\n")
text = head + "\n  OBS\n" + re.sub(r"^\s*LAYER M3 ;\n\s*RECT[^\n]*\n", "", obstructions, count=1, flags=re.M)
EOF
  expect obstruction '^FAIL obstructions .*M3 is not blocked' abstract "$scratch/obstruction.lef" --bumps "$sites"

# A supply pin shape left on M8
doctor supply-layer <<'EOF' &&
text = text.replace("    END\n  END VSS", "      LAYER M8 ;\n        RECT  0 12.4 0.04 14 ;\n    END\n  END VSS", 1)
EOF
  expect supply-layer '^FAIL supplies .*VSS has shapes on M8' abstract "$scratch/supply-layer.lef" --bumps "$sites"

# A statement that the check does not read
doctor unparsed <<'EOF' &&
text = text.replace("  OBS\n", "  OBS\n    LAYER M2 ;\n     POLYGON 0 0 1 0 1 1 ;\n", 1)
EOF
  expect unparsed '^FAIL abstract: .*POLYGON not understood' abstract "$scratch/unparsed.lef" --bumps "$sites"

expect missing-lef '^FAIL abstract: missing input' abstract "$scratch/none.lef" --bumps "$sites"

# A kit with antenna rules, which the abstract then lacks
kit=$scratch/tech.lef
sed '/^LAYER M1$/,/^END M1$/s/^  DIRECTION VERTICAL ;$/&\n  ANTENNACUMAREARATIO 5000 ;/' "$tech_lef" > "$kit"
made "$tech_lef" "$kit" antenna &&
  expect antenna '^FAIL antenna .*1 antenna statements and the abstract none' \
    python3 scripts/check_abstract.py --lef "$lef" --def "$def" --netlist "$netlist" --lane-lef "$lane_lef" \
      --tech-lef "$kit" --bumps "$sites"

# Integration notes without the bump pitch
notes=$scratch/integration.rst
sed 's/at a 50 um pitch/at a fixed pitch/' doc/integration.rst > "$notes"
made doc/integration.rst "$notes" no-pitch &&
  expect no-pitch '^FAIL bumps .*cannot run: .*no bump pitch' abstract "$lef" --notes "$notes" --bump-origin 25,25

# Lane budgets: the specification's table one row off, and the constraints one delay off
spec=$scratch/specification.rst
python3 - doc/specification.rst "$spec" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(\* - ``ret_data`` out\n\s+- )150", r"\g<1>160", text)
open(sys.argv[2], "w").write(text)
EOF
made doc/specification.rst "$spec" budget-table &&
  expect budget-table '^FAIL budgets: .*ret_data\[0\]: the table gives 160/-40' \
    python3 scripts/check_budgets.py --sdc "$budgets" --netlist "$lane_netlist" --spec "$spec"

sdc=$scratch/tru_lane_budgets.sdc
sed 's/-min 40 \[get_ports rin_\*\]/-min 30 [get_ports rin_*]/' "$budgets" > "$sdc"
made "$budgets" "$sdc" budget-sdc &&
  expect budget-sdc '^FAIL budgets: .*rin_count\[0\]: the table gives 340/40 ps, .* 340.0/30.0' \
    python3 scripts/check_budgets.py --sdc "$sdc" --netlist "$lane_netlist"

echo "abstract and budget bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
