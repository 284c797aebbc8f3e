#!/usr/bin/env bash
# The page-buffer read proof must find the counterexample of a bank 3 that never reads
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${PROOF_SCRATCH:-build/proof/pbuf_read}
log=$scratch/missing.log
mkdir -p "$scratch"

if bash scripts/prove_pbuf_read.sh missing > "$log" 2>&1; then
  echo "MISSED missing read: the proof passed a page buffer that is not equivalent; see $log"
  exit 1
fi
if ! grep -qi 'not equivalent' "$log"; then
  echo "MISSED missing read: the proof failed, but without a counterexample; see $log"
  exit 1
fi
echo "caught missing read: $(grep -m1 'NOT PROVED' "$log")"
