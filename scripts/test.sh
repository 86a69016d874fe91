#!/usr/bin/env bash
# ============================================================================
# test.sh : the project's CI test, one verdict per step
# ============================================================================
# Usage: scripts/test.sh  (from make test; WORK and MAKE come from make)
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/gismondine_cr}
out=build/ci
jobs=${SIGNOFF_JOBS:-6}
make_cmd=${MAKE:-make}
mkdir -p "$out" "$work"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Step bookkeeping
# ----------------------------------------------------------------------------
verdict() {
  local name=$1 status=$2 started=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS: $name ($(( $(date +%s) - started )) s, log $out/$name.log)"
  else
    failed=$((failed + 1))
    tail -n 25 "$out/$name.log"
    echo "FAIL: $name ($(( $(date +%s) - started )) s, log $out/$name.log)"
  fi
}

step() {
  local name=$1 started
  shift
  started=$(date +%s)
  echo "---- $name: $*"
  ( eval "$*" ) > "$out/$name.log" 2>&1
  verdict "$name" $? "$started"
}

# A check seen to fail on its bad input passes here only when it fails
# and prints the failure that the fault should cause, not a build error
must_fail_with() {
  local message=$1 output status
  shift
  output=$( ( eval "$*" ) 2>&1 )
  status=$?
  echo "$output"
  [ $status -ne 0 ] && grep -qF -- "$message" <<< "$output"
}

# signoff passes with exit 0 and a PASS, OPEN or PARTIAL verdict
signoff_run() {
  local log=$1
  shift
  signoff run signoff/gismondine_cr.toml "$@" -j "$jobs" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ----------------------------------------------------------------------------
# Function checks run beside the flow
# ----------------------------------------------------------------------------
function_started=$(date +%s)
( signoff_run "$out/function.signoff" --only lock,design,bench,coverage,mutants --out "$out/function" ) \
  > "$out/function.log" 2>&1 &
function_pid=$!

# Forwarding probes on the RTL and on a copy with the forward one cycle late,
# beside the flow, about three minutes each. Both runs of the late copy must
# fail on the forwarding assertion itself.
forwarding_started=$(date +%s)
( FORWARDING_WORK=build/forwarding FORWARDING_JOBS=2 scripts/forwarding.sh ) \
  > "$out/forwarding.log" 2>&1 &
forwarding_pid=$!
( tests/cases/forward_fault.sh build/forward_fault/rtl && \
  must_fail_with 'acq420-runs: BENCH FAIL: forwarding: channel' FORWARDING_WORK=build/forward_fault \
    FORWARDING_JOBS=2 scripts/forwarding.sh build/forward_fault/rtl && \
  grep -q '^BENCH FAIL: forwarding: channel' build/forward_fault/slip.log ) \
  > "$out/forwarding-fault.log" 2>&1 &
forwarding_fault_pid=$!

step model "python3 -m pytest -q model/"
step four-state "scripts/four_state.sh rtl"
step four-state-fault "must_fail_with 'unknown control output' FOUR_STATE_WORK=build/four_state_fault scripts/four_state.sh rtl +skip_reset"
step crossing-skew "scripts/crossing_skew.sh"
step crossing-skew-fault "must_fail_with 'entries out of order or stale' scripts/crossing_skew.sh +handshake_extra=5"

# ----------------------------------------------------------------------------
# Flow through global placement and its checks
# ----------------------------------------------------------------------------
placed=$work/global_place.odb
step ci-place "$make_cmd --no-print-directory ci-place WORK=$work"
step early "signoff_run $out/early.signoff --early $placed --out $out/early"
step floorplan "$make_cmd --no-print-directory check-floorplan WORK=$work ODB=$placed"
step floorplan-fault "$make_cmd --no-print-directory check-floorplan-fault WORK=$work ODB=$placed"
step targets "ODB=$placed openroad -no_splash -no_init -exit scripts/targets.tcl"
step targets-fault "mkdir -p build/slvt_fault && ODB=$placed FAULTY=build/slvt_fault/faulty.odb \
  openroad -no_splash -no_init -exit tests/cases/slvt_fault.tcl && \
  must_fail_with 'TARGETS FAIL: SLVT share' ODB=build/slvt_fault/faulty.odb openroad -no_splash -no_init -exit scripts/targets.tcl"
step spare-cells "ODB=$placed openroad -no_splash -no_init -threads 2 -exit scripts/spare_cells.tcl"
step spare-cells-fault "mkdir -p build/spare_fault && ODB=$placed FAULTY=build/spare_fault/faulty.odb \
  openroad -no_splash -no_init -threads 2 -exit tests/cases/spare_fault.tcl && \
  must_fail_with 'FAIL tie: register' ODB=build/spare_fault/faulty.odb \
    openroad -no_splash -no_init -threads 2 -exit scripts/spare_cells.tcl"
step capture-pulse "scripts/capture_pulse.sh $placed"
step capture-pulse-fault "mkdir -p build/capture_fault && ODB=$placed FAULTY=build/capture_fault/faulty.odb \
  openroad -no_splash -no_init -exit tests/cases/capture_fault.tcl && \
  must_fail_with 'windows wrong' CAPTURE_WORK=build/capture_fault scripts/capture_pulse.sh build/capture_fault/faulty.odb"

# Both scan runs side by side, about eight minutes each
scan_started=$(date +%s)
( scripts/scan_shift.sh "$placed" ) > "$out/scan-shift.log" 2>&1 &
scan_pid=$!
( mkdir -p build/scan_fault && ODB=$placed FAULTY=build/scan_fault/faulty.odb \
    openroad -no_splash -no_init -exit tests/cases/scan_fault.tcl && \
  must_fail_with 'chain lengths add up to' SCAN_WORK=build/scan_fault scripts/scan_shift.sh build/scan_fault/faulty.odb ) \
  > "$out/scan-shift-fault.log" 2>&1 &
scan_fault_pid=$!
wait $scan_pid
verdict scan-shift $? "$scan_started"
wait $scan_fault_pid
verdict scan-shift-fault $? "$scan_started"

wait $forwarding_pid
verdict forwarding $? "$forwarding_started"
wait $forwarding_fault_pid
verdict forwarding-fault $? "$forwarding_started"

wait $function_pid
verdict function $? "$function_started"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
