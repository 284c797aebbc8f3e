#!/usr/bin/env bash
# Each target check must fail on a doctored input, on the line that the doctoring breaks
set -uo pipefail
cd "$(dirname "$0")/.."

lane_def=${LANE_DEF:-build/lane/6_final.def}
top_def=${TOP_DEF:-build/top/6_final.def}
[ -n "${TOP_DEF:-}" ] || [ -f "$top_def" ] || top_def=build/top/7_route.def
lane_netlist=${LANE_NETLIST:-build/lane/6_final.v}
top_netlist=${TOP_NETLIST:-build/top/1_synth.v}
scratch=${TARGETS_SCRATCH:-build/targets/bad}
mkdir -p "$scratch"

caught=0
missed=0

# expect_failure NAME PATTERN COMMAND...
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log
  if "$@" > "$log" 2>&1; then
    echo "MISSED $name: the check passed the bad input"
    missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "MISSED $name: the check failed, but not with '$pattern'; see $log"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$log")"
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

# The DEFs are cut after their components, which is all that the checks read.
doctor_components() {
  awk -v mode="$1" '
    /^END COMPONENTS/ { print; print "END DESIGN"; exit }
    inside && /^ *- / && $2 !~ /^(FILLER|TAP|PHY)/ && $3 ~ /_ASAP7_75t_(R|L)$/ {
      count++
      if (mode == "hold" && count % 4 == 0) { $2 = "hold" (900000000 + count) }
      if (mode == "slvt" && count % 2 == 0) { sub(/_(R|L)$/, "_SL", $3) }
    }
    /^COMPONENTS/ { inside = 1 }
    { print }' "$2"
}

# hold: every fourth lane cell renamed as a hold buffer
bad=$scratch/lane_hold.def
doctor_components hold "$lane_def" > "$bad"
made "$lane_def" "$bad" hold-lane &&
  expect_failure hold-lane '^FAIL hold lane: ' python3 scripts/check_targets.py hold --lane "$bad" --top "$top_def"

# SLVT: every second logic cell of the top turned into its SLVT flavour
bad=$scratch/top_slvt.def
doctor_components slvt "$top_def" > "$bad"
made "$top_def" "$bad" slvt-top &&
  expect_failure slvt-top '^FAIL slvt top: ' python3 scripts/check_targets.py slvt --lane "$lane_def" --top "$bad"

# DEF that cannot be read, or holds nothing
bad=$scratch/lane_garbled.def
awk '{ print } /^COMPONENTS/ { print "    - u_broken ;" }' "$lane_def" | sed '/^END COMPONENTS/q' > "$bad"
expect_failure unparsed-component '^FAIL hold: .*not understood' python3 scripts/check_targets.py hold --lane "$bad" --top "$top_def"

bad=$scratch/lane_empty.def
printf 'VERSION 5.8 ;\nDESIGN tru_lane ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' > "$bad"
expect_failure empty-count '^FAIL slvt: .*no components' python3 scripts/check_targets.py slvt --lane "$bad" --top "$top_def"

expect_failure missing-def '^FAIL hold: missing input' python3 scripts/check_targets.py hold --lane "$lane_def" --top "$scratch/none.def"

# retire: three more register stages on ret_valid and ret_slot into the last lane
bad=$scratch/top_late.v
python3 - "$top_netlist" "$bad" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
names = {}


def delayed(match):
    net = match.group(0).strip()
    if net not in names:
        names[net] = len(names)
    return f"late_{names[net]}_3"


def rewrite(match):
    return match.group(1) + re.sub(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?", delayed, match.group(2)) + ")"


start = re.search(r"\btru_lane\s+\\?u_lane7\s*\(", text).end()
end = text.index(");", start)
text = text[:start] + re.sub(r"(\.ret_(?:valid|slot)\()([^()]*)\)", rewrite, text[start:end]) + text[end:]
stages = []
for net, index in names.items():
    source = net + " " if net.startswith("\\") else net
    for stage in (1, 2, 3):
        stages.append(f"  wire late_{index}_{stage};")
        stages.append(f"  DFFHQNx1_ASAP7_75t_R late_{index}_{stage}_reg (.CLK(clk), .D({source}), .QN(late_{index}_{stage}));")
        source = f"late_{index}_{stage}"
end = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:end] + "\n".join(stages) + "\n" + text[end:])
EOF
made "$top_netlist" "$bad" retire-late &&
  expect_failure retire-late '^FAIL retire cycles: 9 cycles' python3 scripts/check_targets.py retire --top "$bad" --lane "$lane_netlist"

# retire: a register-file model with one more read stage than its Liberty
models=$scratch/models
mkdir -p "$models"
for model in rtl/macros/fakeregfile_*.v; do
  sed -e 's/rdata_out <= mem\[raddr_in\];/rdata_late <= mem[raddr_in];/' \
      -e 's/^\(  reg \[63:0\] mem .*\)$/\1\n  reg [63:0] rdata_late;\n\n  always @(posedge rclk) rdata_out <= rdata_late;/' \
      "$model" > "$models/$(basename "$model")"
done
made rtl/macros/fakeregfile_64x64.v "$models/fakeregfile_64x64.v" retire-model &&
  expect_failure retire-model '^FAIL retire: .*Liberty' python3 scripts/check_targets.py retire --top "$top_netlist" --lane "$lane_netlist" --models "$models"

expect_failure missing-netlist '^FAIL retire: missing input' python3 scripts/check_targets.py retire --top "$top_netlist" --lane "$scratch/none.v"

echo "target bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
