#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state Icarus run of the RTL or a netlist
# ============================================================================
# Usage: scripts/four_state.sh [rtl|NETLIST.v] [+skip_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-rtl}
shift || true
work=build/four_state
mkdir -p "$work/models"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Kit memory models for Icarus
# Icarus cannot read their specify blocks, and their writes OR into the old
# word, so a run-time copy drops the one and writes plainly.
for macro in fakeram_256x64 fakeram_256x128; do
  sed -e '/specify/,/endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$platform/verilog/$macro.v" > "$work/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v"
done

cells=(
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$platform/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
)
if [ "$design" = rtl ]; then
  sources=(rtl/*.sv)
else
  sources=("$design")
  cells+=("$platform/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
          "$platform/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
          "$platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
fi

iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state_tb.sv "${sources[@]}" models/*.sv "$work"/models/*.v "${cells[@]}" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "FOUR-STATE FAIL: build"; exit 1; }
vvp -n "$work/four_state.vvp" "$@" | tee "$work/run.log"
grep -q '^FOUR-STATE PASS' "$work/run.log"
