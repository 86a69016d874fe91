#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state Icarus run of the RTL or a database
# ============================================================================
# Usage: scripts/four_state.sh [rtl|DATABASE.odb] [+skip_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-rtl}
shift || true
work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work/models"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if [ "$design" = rtl ]; then
  sources=(rtl/*.sv)
  # Kit memory models for Icarus
  # Icarus cannot read their specify blocks, and their writes OR into the old
  # word, so a run-time copy drops the one and writes plainly.
  for macro in fakeram_256x64 fakeram_256x128; do
    sed -e '/specify/,/endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$platform/verilog/$macro.v" > "$work/models/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v"
  done
else
  scripts/sim_netlist.sh "$design" "$work"
  for macro in fakeram_256x64 fakeram_256x128; do
    sed -i 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$work/models/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v"
  done
  sources=("$work/netlist.v")
fi

iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.sv "${sources[@]}" models/*.sv "$work"/models/*.v \
  "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FOUR-STATE FAIL: build"; exit 1; }
vvp -n "$work/four_state.vvp" "$@" | tee "$work/run.log" | grep -E "FOUR-STATE|unknown|ID read|no sample"
grep -q '^FOUR-STATE PASS' "$work/run.log"
