#!/usr/bin/env bash
# The counter proof must find the counterexample of a byte flag that is set one count late
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${PROOF_SCRATCH:-build/proof/counters}
log=$scratch/flag_late.log
mkdir -p "$scratch"

if bash scripts/prove_counters.sh flag_late > "$log" 2>&1; then
  echo "MISSED late byte flag: the proof passed counters that are not equivalent; see $log"
  exit 1
fi
if ! grep -q 'NOT EQUIVALENT' "$log"; then
  echo "MISSED late byte flag: the proof failed, but without a counterexample; see $log"
  exit 1
fi
echo "caught late byte flag: $(grep -m1 'NOT PROVED' "$log")"
