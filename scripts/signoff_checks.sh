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
signoff_out=${SIGNOFF_OUT:-build/signoff/full}
analyses=${ANALYSES:-runs/analyses}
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

# Sign-off's own extraction, one file per corner
spef() {
  echo "$signoff_out/parasitics/$(case $1 in slow) echo SS;; fast) echo FF;; esac).spef"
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
step clock-macro-fault "mkdir -p build/clock_macro_fault && ODB=$final FAULTY=build/clock_macro_fault/faulty.odb \
  openroad_run tests/cases/macro_clock_fault.tcl && \
  must_fail_with 'over 80 ps, from bank.u_store.g_macro[0].u_sram.macro/clk' ODB=build/clock_macro_fault/faulty.odb \
    CORNER=slow MODE=func openroad_run scripts/clock_targets.tcl"

# ----------------------------------------------------------------------------
# North port registers
# ----------------------------------------------------------------------------
for mode in func capture; do
  for corner in slow fast; do
    step "north-$mode-$corner" "ODB=$final SPEF=$(spef $corner) CORNER=$corner MODE=$mode OUT=$out/north \
      openroad_run scripts/north_ports.tcl"
  done
done
step north-table "\${PYTHON_EXE:-python3} scripts/north_ports.py $out/north $analyses"
step north-fault "mkdir -p build/north_fault && ODB=$final FAULTY=build/north_fault/faulty.odb \
  openroad_run tests/cases/north_fault.tcl && \
  must_fail_with 'FAIL tr_lock:' ODB=build/north_fault/faulty.odb CORNER=slow MODE=func OUT=build/north_fault \
    openroad_run scripts/north_ports.tcl"

# ----------------------------------------------------------------------------
# Lane broadcast
# ----------------------------------------------------------------------------
for corner in slow fast; do
  step "lane-broadcast-$corner" "ODB=$final SPEF=$(spef $corner) CORNER=$corner MODE=func OUT=$analyses \
    openroad_run scripts/lane_broadcast.tcl"
done
step lane-broadcast-fault "mkdir -p build/lane_fault && \
  sed 's/-period 1033.4/-period 200.0/' constraints/clocks.sdc > build/lane_fault/clocks.sdc && \
  sed 's#^source constraints/clocks.sdc#source build/lane_fault/clocks.sdc#' constraints/func.sdc > build/lane_fault/func.sdc && \
  must_fail_with 'FAIL u0: slack' ODB=$final SPEF=$(spef slow) CORNER=slow MODE=func SDC=build/lane_fault/func.sdc \
    OUT=build/lane_fault openroad_run scripts/lane_broadcast.tcl"

# ----------------------------------------------------------------------------
# Output port transitions at SS
# ----------------------------------------------------------------------------
# Sign-off's slew check reads cell pins, so the ports' own edges are read
# here. Shift mode times every output, scan_out with the tester's budget.
step port-slew "ODB=$final SPEF=$(spef slow) CORNER=slow MODE=shift openroad_run scripts/port_slew.tcl"
step port-slew-fault "mkdir -p build/port_slew_fault && ODB=$final FAULTY=build/port_slew_fault/faulty.odb \
  openroad_run tests/cases/port_slew_fault.tcl && \
  must_fail_with 'FAIL scan_out[3]: transition' ODB=build/port_slew_fault/faulty.odb CORNER=slow MODE=shift \
    openroad_run scripts/port_slew.tcl"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
step spare-cells "ODB=$final OUT=$analyses openroad_run scripts/spare_cells.tcl"
step spare-cells-fault "mkdir -p build/spare_fault && ODB=$final FAULTY=build/spare_fault/faulty.odb \
  openroad_run tests/cases/spare_fault.tcl && \
  must_fail_with 'FAIL tie: register' ODB=build/spare_fault/faulty.odb openroad_run scripts/spare_cells.tcl"

# ----------------------------------------------------------------------------
# Capture mode: every functional endpoint timed, exceptions and reasons
# ----------------------------------------------------------------------------
step constrained-capture "MODE=capture ODB=$final openroad_run scripts/check_placed.tcl"
step exceptions-capture "ODB=$final OUT=$analyses openroad_run scripts/capture_exceptions.tcl"
step exceptions-capture-fault "mkdir -p build/exceptions_fault && \
  { cat constraints/capture.sdc; echo; echo 'set_false_path -hold -from [get_ports ch_valid]'; } \
    > build/exceptions_fault/capture.sdc && \
  must_fail_with 'set_false_path has no written reason' ODB=$final SDC=build/exceptions_fault/capture.sdc \
    OUT=build/exceptions_fault openroad_run scripts/capture_exceptions.tcl"

# ----------------------------------------------------------------------------
# Power per rail and IR maps, from sign-off's outputs
# ----------------------------------------------------------------------------
step power-rails "\${PYTHON_EXE:-python3} scripts/power_rails.py $signoff_out signoff/gismondine_cr.limits.toml $analyses"
step power-rails-fault "mkdir -p build/power_fault/power && cp $signoff_out/report.json build/power_fault/ && \
  sed '100s/\t[^\t]*\$/\tlost/' $signoff_out/power/instances.tsv > build/power_fault/power/instances.tsv && \
  must_fail_with 'line 100 unparsed' \${PYTHON_EXE:-python3} scripts/power_rails.py build/power_fault \
    signoff/gismondine_cr.limits.toml build/power_fault"
for rail in VDD VSS; do
  step "ir-map-$rail" "\${PYTHON_EXE:-python3} scripts/ir_map.py $signoff_out/ir/$rail.voltage.csv $analyses/ir_$rail.png $rail"
done
step ir-map-fault "mkdir -p build/ir_fault && sed '100s/,[^,]*\$/,lost/' $signoff_out/ir/VDD.voltage.csv > build/ir_fault/VDD.voltage.csv && \
  must_fail_with 'line 100 unparsed' \${PYTHON_EXE:-python3} scripts/ir_map.py build/ir_fault/VDD.voltage.csv build/ir_fault/VDD.png VDD"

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
step views "for file in gismondine_cr.gds gismondine_cr.lef gismondine_cr.v gismondine_cr_slow.spef \
  gismondine_cr_fast.spef gismondine_cr_slow.lib gismondine_cr_fast.lib gismondine_cr_slow_early.lib \
  gismondine_cr_fast_early.lib gismondine_cr_func.sdc gismondine_cr_shift.sdc \
  gismondine_cr_capture.sdc; do test -s $work/views/\$file || { echo missing \$file; exit 1; }; done"

# Each corner's late and early timing views against the routed block
for corner in slow fast; do
  step "compare-views-$corner" "ODB=$final SPEF=$work/views/gismondine_cr_$corner.spef \
    LIB=$work/views/gismondine_cr_$corner.lib CORNER=$corner DELAY=max openroad_run scripts/compare_views.tcl"
  step "compare-views-${corner}-early" "ODB=$final SPEF=$work/views/gismondine_cr_$corner.spef \
    LIB=$work/views/gismondine_cr_${corner}_early.lib CORNER=$corner DELAY=min openroad_run scripts/compare_views.tcl"
done
step compare-views-fault "mkdir -p build/model_fault && LIB=$work/views/gismondine_cr_slow.lib \
  FAULTY=build/model_fault/gismondine_cr_slow.lib tclsh tests/cases/model_fault.tcl && \
  must_fail_with 'FAIL scan_out[0] clock to output rise against sign-off timing' ODB=$final \
    SPEF=$work/views/gismondine_cr_slow.spef LIB=build/model_fault/gismondine_cr_slow.lib CORNER=slow DELAY=max \
    openroad_run scripts/compare_views.tcl"

# The late view in place of the early one, as a top that reads one view a
# corner would time hold
step compare-views-early-fault "must_fail_with 'FAIL reg_ack clock to output rise against sign-off timing' ODB=$final \
  SPEF=$work/views/gismondine_cr_fast.spef LIB=$work/views/gismondine_cr_fast.lib CORNER=fast DELAY=min \
  openroad_run scripts/compare_views.tcl"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
