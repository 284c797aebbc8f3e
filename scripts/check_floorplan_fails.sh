#!/usr/bin/env bash
# The floorplan check must fail on each doctored DEF, on the check that the doctoring breaks
set -uo pipefail
cd "$(dirname "$0")/.."

lane_def=${1:-build/lane/3_3_place.def}
top_def=${2:-build/top/5_place.def}
scratch=${FLOORPLAN_SCRATCH:-build/targets/floorplan}
mkdir -p "$scratch"

caught=0
missed=0

# expect_failure NAME PATTERN LEVEL GOOD BAD
expect_failure() {
  local name=$1 pattern=$2 level=$3 good=$4 bad=$5
  local log=$scratch/$name.log
  if [ ! -s "$bad" ] || cmp -s "$good" "$bad"; then
    echo "MISSED $name: the bad input could not be made from $good"
    missed=$((missed + 1))
    return
  fi
  if python3 scripts/check_floorplan.py "$level" "$bad" > "$log" 2>&1; then
    echo "MISSED $name: the floorplan check passed $bad"
    missed=$((missed + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "MISSED $name: the check failed, but not on '$pattern'; see $log"
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -Em1 "$pattern" "$log")"
    caught=$((caught + 1))
  fi
}

# first slice bank flipped
bad=$scratch/flipped_bank.def
sed -E -e '0,/(fakeregfile_64x64 \+ (PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)) N/s//\1 FS/' "$lane_def" > "$bad"
expect_failure flipped-bank '^FAIL macro orientation' lane "$lane_def" "$bad"

# lane die a quarter wider, so the same cells fill too little of it
bad=$scratch/low_utilization.def
awk '/^DIEAREA/ && !done { $7 = int($7 * 1.25); done = 1 } { print }' "$lane_def" > "$bad"
expect_failure low-utilization '^FAIL utilization' lane "$lane_def" "$bad"

# lanes 4 to 7 moved 3 um east, which widens the channel between lanes 3 and 4
bad=$scratch/wide_channel.def
awk '
  /^UNITS DISTANCE MICRONS/ { shift = 3 * $4 }
  /^ *- u_lane[4-7] tru_lane \+ (PLACED|FIXED) \(/ {
    for (field = 1; field < NF; field++) {
      if ($field == "(") { $(field + 1) += shift; break }
    }
  }
  { print }' "$top_def" > "$bad"
expect_failure wide-channel '^FAIL channels' top "$top_def" "$bad"

# a scan flop of the reset pipeline (not a synchronizer stage) made plain and taken out of its chain
bad=$scratch/plain_reset_flop.def
python3 - "$top_def" "$bad" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
head, entries = text[:start], text[start:].split(";")


def pin(name, port):
    return rf"\(\s*{re.escape(name)}\s+{port}\s*\)"


def net_with(name, port):
    return next(index for index, entry in enumerate(entries) if re.search(pin(name, port), entry))


# a reset-pipeline scan flop whose output feeds the next chain input directly
flops = re.findall(r"^ *- (u_reset\.(?!u_(?:core|apb)_sync\.)\S+) SDFHx\d_ASAP7_75t_\w+", head, re.M)
name = next((flop for flop in flops if re.search(r"\S+\s+SI\s*\)", entries[net_with(flop, "QN")])), None)
if name is None:
    sys.exit("no scan flop of the reset pipeline drives a chain input directly")
head = re.sub(rf"^( *- {re.escape(name)} )SDFHx(\d)_ASAP7_75t_(\w+)", r"\1DFFHQNx\2_ASAP7_75t_\3", head, count=1, flags=re.M)

# the chain skips the flop: the next flop's SI moves from its QN net to its SI net
chain_in, chain_out = net_with(name, "SI"), net_with(name, "QN")
moved = re.findall(r"\(\s*\S+\s+SI\s*\)", entries[chain_out])
for end in moved:
    entries[chain_out] = entries[chain_out].replace(end, "")
entries[chain_in] = re.sub(pin(name, "SI"), " ".join(moved), entries[chain_in])
se_net = net_with(name, "SE")
entries[se_net] = re.sub(pin(name, "SE"), "", entries[se_net])
open(sys.argv[2], "w").write(head + ";".join(entries))
PYTHON
expect_failure plain-reset-flop '^FAIL scan chains' top "$top_def" "$bad"

echo "floorplan bad inputs: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
