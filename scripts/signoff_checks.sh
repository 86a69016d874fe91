#!/usr/bin/env bash
# ============================================================================
# signoff_checks.sh : the project's own checks on the final database
# ============================================================================
# Usage: scripts/signoff_checks.sh  (from make signoff; WORK and RESULTS come from make)
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/gismondine_cr}
results=${RESULTS:-$work/results/asap7/gismondine_cr/base}
final=$work/final.odb
out=build/signoff_checks
mkdir -p "$out"
passed=0
failed=0
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ----------------------------------------------------------------------------
# Step bookkeeping
# ----------------------------------------------------------------------------
step() {
  local name=$1 started status
  shift
  started=$(date +%s)
  ( eval "$*" ) > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS: $name ($(( $(date +%s) - started )) s, log $out/$name.log)"
  else
    failed=$((failed + 1))
    tail -n 15 "$out/$name.log"
    echo "FAIL: $name ($(( $(date +%s) - started )) s, log $out/$name.log)"
  fi
}

# The fault must fail with the failure it should cause
must_fail_with() {
  local message=$1 output status
  shift
  output=$( ( eval "$*" ) 2>&1 )
  status=$?
  echo "$output"
  [ $status -ne 0 ] && grep -qF -- "$message" <<< "$output"
}

openroad_run() {
  openroad -no_splash -no_init -threads 2 -exit "$@"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
step targets "ODB=$final openroad_run scripts/targets.tcl"
for mode in func capture; do
  for corner in slow fast; do
    step "clock-$mode-$corner" "ODB=$final SPEF=$results/6_final.spef CORNER=$corner MODE=$mode \
      openroad_run scripts/clock_targets.tcl"
  done
done
step clock-fault "mkdir -p build/clock_fault && ODB=$final FAULTY=build/clock_fault/faulty.odb \
  openroad_run tests/cases/clock_fault.tcl && \
  must_fail_with 'FAIL clk_smp: insertion' ODB=build/clock_fault/faulty.odb CORNER=slow MODE=func \
    openroad_run scripts/clock_targets.tcl"

# ----------------------------------------------------------------------------
# Capture mode: every functional endpoint timed, exceptions counted
# ----------------------------------------------------------------------------
sdc_commands() {
  local file=$1 line
  while IFS= read -r line; do
    if [[ $line =~ ^source\ (constraints/[a-z_]+\.sdc) ]]; then
      sdc_commands "${BASH_REMATCH[1]}"
    elif [[ $line =~ ^set_(false_path|multicycle_path|max_delay|min_delay) ]]; then
      echo "$file: $line"
    fi
  done < "$file"
}
step constrained-capture "MODE=capture ODB=$final openroad_run scripts/check_placed.tcl"
step exceptions-capture "test -f constraints/capture.sdc && sdc_commands constraints/capture.sdc > $out/exceptions_capture.txt; \
  cat $out/exceptions_capture.txt; echo \"\$(wc -l < $out/exceptions_capture.txt) exception commands in capture mode\""

# ----------------------------------------------------------------------------
# Simulations of the final netlist
# ----------------------------------------------------------------------------
step four-state "scripts/four_state.sh $final"
step capture-pulse "scripts/capture_pulse.sh $final"
step scan-shift "scripts/scan_shift.sh $final"
step crossing-skew "scripts/crossing_skew.sh"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
step views "for file in gismondine_cr.gds gismondine_cr.lef gismondine_cr.v gismondine_cr.spef \
  gismondine_cr_slow.lib gismondine_cr_fast.lib gismondine_cr_func.sdc gismondine_cr_shift.sdc \
  gismondine_cr_capture.sdc; do test -s $work/views/\$file || { echo missing \$file; exit 1; }; done"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
