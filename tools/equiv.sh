#!/bin/bash
# Equivalence of one level's netlist to its RTL in eqcheck, with black boxes compared at their pins.
# With EQ_ALTER set to an output net, the cell that drives it is inverted in a copy of the netlist, and the
# run passes only when the check finds the copy not equal.
set -euo pipefail

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-4}
EQ_WALL=${EQ_WALL:-1200}
EQ_BLACKBOXES=${EQ_BLACKBOXES:-}
EQ_BOX_LIBS=${EQ_BOX_LIBS:-}
EQ_SCAN_OUT=${EQ_SCAN_OUT:-scan_out}
EQ_ALTER=${EQ_ALTER:-}
: "${EQ_WORK:?}" "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_STAGES:?}" "${EQ_RTL:?}" "${EQ_CLOCKS:?}" "${PLATFORM_DIR:?}"

for file in "$EQ_NETLIST" "$EQ_STAGES/hints.lec" $EQ_BOX_LIBS; do
  [ -e "$file" ] || { echo "equiv $EQ_TOP: FAIL, $file is missing"; exit 1; }
done

# The checker refuses paths through symbolic links and inputs in its own folder.
work=$(realpath -m "$EQ_WORK")
netlist=$(realpath "$EQ_NETLIST")
rm -rf "$work"
mkdir -p "$work/in"

# box views and hints
box_options=()
for module in $EQ_BLACKBOXES; do
  box_options+=(--blackbox "$module")
done
for lib in $EQ_BOX_LIBS; do
  cp "$lib" "$work/in/"
  box_options+=(--lib "$work/in/$(basename "$lib")")
done
cp -r "$EQ_STAGES" "$work/in/stages"

# netlist copy without the scan outputs
netlist_options=(--top "$EQ_TOP")
for port in $EQ_SCAN_OUT; do
  netlist_options+=(--remove-port "$port")
done
if [ -n "$EQ_ALTER" ]; then
  netlist_options+=(--alter-driver-of "$EQ_ALTER")
fi
python3 tools/equiv_netlist.py "$netlist" "$work/in/net.v" "${netlist_options[@]}"

# reference
# The RTL instantiates the kit's clock-gating cell, which the reference takes from the slow RVT library.
ref_options=(--top "$EQ_TOP" "${box_options[@]}" --lib "$(realpath "$PLATFORM_DIR")/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
             -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for port in $EQ_SCAN_OUT; do
  ref_options+=(--remove-port "$port")
done
"$SYNTH" ref "${ref_options[@]}" $EQ_RTL > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Standard cells at the slow corner, as synthesis reads them. Only their functions matter here.
platform=$(realpath "$PLATFORM_DIR")
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -1)")
  done
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for lib in $EQ_BOX_LIBS; do
  libraries+=("$work/in/$(basename "$lib")")
done

yaml_list() {
  local list
  list=$(printf "'%s', " "$@")
  echo "[${list%, }]"
}

# job
read -r -a clocks <<< "$EQ_CLOCKS"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: $(yaml_list "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(yaml_list "${clocks[@]}")"
  # With a second clock the guard against pulses and crossings is off. Crossings have a sign-off check of their own.
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQ_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# check
start=$SECONDS
status=0
(cd "$work" && "$EQUIV" --config job.yaml > run.log 2>&1) || status=$?
seconds=$((SECONDS - start))
grep -h 'Verdict:' "$work/run.log" | sed 's/^.*Verdict: //' | fold -s -w 116 | sed 's/^/  /' || true

# Only cells without a single connection, such as fill and tap cells, may be dropped from the netlist.
summary=$(python3 tools/equiv_summary.py "$work/report.json" "$work/in/net.v") \
  || { echo "equiv $EQ_TOP: FAIL, $summary"; exit 1; }

if [ -n "$EQ_ALTER" ]; then
  if [ "$status" -eq 1 ]; then
    echo "equiv $EQ_TOP: the altered netlist is not equal, found in $seconds s"
    exit 0
  fi
  echo "equiv $EQ_TOP: FAIL, the altered netlist gave exit $status in $seconds s, where 1 was due (log $work/run.log)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "equiv $EQ_TOP: FAIL, exit $status in $seconds s (log $work/run.log)"
  exit 1
fi
echo "equiv $EQ_TOP: equal in $seconds s ($summary)"
