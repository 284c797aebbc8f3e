#!/usr/bin/env bash
# The recount proof must find the counterexample of a decoder whose PAGE_TEST never recounts
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${PROOF_SCRATCH:-build/proof/decoder_recount}
log=$scratch/missing.log
mkdir -p "$scratch"

if bash scripts/prove_decoder_recount.sh missing > "$log" 2>&1; then
  echo "MISSED missing recount: the proof passed a decoder that is not equivalent; see $log"
  exit 1
fi
if ! grep -q 'NOT EQUIVALENT' "$log"; then
  echo "MISSED missing recount: the proof failed, but without a counterexample; see $log"
  exit 1
fi
echo "caught missing recount: $(grep -m1 'NOT PROVED' "$log")"
