#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================
# Usage: scripts/scan_shift.sh DATABASE.odb [+cycles=N]
set -euo pipefail
cd "$(dirname "$0")/.."
database=$1
shift
work=${SCAN_WORK:-build/scan_shift}
mkdir -p "$work"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scripts/sim_netlist.sh "$database" "$work"
scan_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_R ' "$work/netlist.v" || true)

iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$work/netlist.v" models/*.sv "$work"/models/*.v \
  "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN-SHIFT FAIL: build"; exit 1; }
vvp -n "$work/shift.vvp" "$@" > "$work/run.log"
python3 scripts/scan_shift.py "$work/run.log" "$scan_flops"
