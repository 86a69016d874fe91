#!/usr/bin/env bash
# ============================================================================
# proofs.sh : mutant proofs and their control runs under SymbiYosys
# ============================================================================
# Usage: scripts/proofs.sh
# PROOFS_LONG=1 adds the lane_gate_open no_load_walk control, a 300-step BMC
# of about 14 minutes.
set -uo pipefail
cd "$(dirname "$0")/.."

root=$(pwd)
work=${PROOFS_WORK:-build/proofs}

# Proof, task, expected sby status
checks=(
  "regfile_read_always prove PASS"
  "regfile_read_always no_in_flight FAIL"
  "energy_step_early prove PASS"
  "energy_step_early load_at_sum FAIL"
  "lane_gate_open prove PASS"
  "lane_gate_open no_drain UNKNOWN"
  "lane_gate_open no_load FAIL"
  "lane_gate_open no_load_target FAIL"
)
if [ "${PROOFS_LONG:-0}" = 1 ]; then
  checks+=("lane_gate_open no_load_walk FAIL")
fi

if ! command -v sby > /dev/null; then
  echo "FAIL proofs: sby not found"
  exit 1
fi

mkdir -p "$work"
status=0

for check in "${checks[@]}"; do
  read -r proof task expected <<< "$check"
  dir="$root/$work/${proof}_$task"
  start=$SECONDS

  # Run from the proof folder, where the .sby file's relative paths start
  (cd "tests/proofs/$proof" && sby -f -d "$dir" "$proof.sby" "$task") > "$dir.log" 2>&1
  seconds=$((SECONDS - start))

  # Outcome and the failed assertion, if any
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir.log" | tail -1)
  result=${result:-CRASH}
  where=$(sed -n 's/.*failed assertion .* at \([^:]*:[0-9]*\)[^ ]*\( step [0-9]*\)\{0,1\}$/\1\2/p' "$dir.log" | head -1)

  if [ "$result" = "$expected" ]; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict $proof $task  (sby $result${where:+ at $where}, expected $expected, $seconds s)"
done

exit $status
