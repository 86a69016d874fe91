#!/usr/bin/env bash
# ============================================================================
# capture_pulse.sh : netlist simulation of the capture pulses
# ============================================================================
# Usage: scripts/capture_pulse.sh DATABASE.odb
set -euo pipefail
cd "$(dirname "$0")/.."
database=$1
shift
work=${CAPTURE_WORK:-build/capture_pulse}
mkdir -p "$work"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scripts/sim_netlist.sh "$database" "$work"

# Output net of each controller's clock select
probe() {
  awk -v cell="\\\\$1_clock_controller.clock_select" '
    index($0, cell) { found = 1 }
    found && match($0, /\.Y\([^)]*\)/) { net = substr($0, RSTART + 3, RLENGTH - 4); print net; exit }
  ' "$work/netlist.v"
}
smp_net=$(probe smp)
ch_net=$(probe ch)
[ -n "$smp_net" ] && [ -n "$ch_net" ] || { echo "CAPTURE-PULSE FAIL: no clock select found"; exit 1; }
printf '`define SMP_CLOCK_OUT dut.%s \n`define CH_CLOCK_OUT dut.%s \n' "$smp_net" "$ch_net" > "$work/probe.svh"

iverilog -g2012 -I "$work" -o "$work/capture.vvp" -s capture_pulse_tb \
  tests/capture_pulse_tb.sv "$work/netlist.v" models/*.sv "$work"/models/*.v \
  "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "CAPTURE-PULSE FAIL: build"; exit 1; }
vvp -n "$work/capture.vvp" "$@" | tee "$work/run.log" | grep -E "window|CAPTURE"
grep -q '^CAPTURE-PULSE PASS' "$work/run.log"
