#!/usr/bin/env bash
# The handshake proofs must find the counterexample of each real fault
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${PROOF_SCRATCH:-build/proof/command_handshake}
mkdir -p "$scratch"
missed=0

for fault in request_kept length_late; do
  log=$scratch/$fault.log
  if bash scripts/prove_command_handshake.sh "$fault" > "$log" 2>&1; then
    echo "MISSED $fault: the proof passed a design that is not equivalent; see $log"
    missed=1
  elif ! grep -q 'was asserted in frame' "$log"; then
    echo "MISSED $fault: the proof failed, but without a counterexample; see $log"
    missed=1
  else
    echo "caught $fault: $(grep -m1 'NOT PROVED' "$log")"
  fi
done
exit $missed
