#!/usr/bin/env bash
# ============================================================================
# forwarding.sh : bench run with the state-forwarding probes on RTL
# ============================================================================
# Usage: scripts/forwarding.sh [RTL_DIRECTORY]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${FORWARDING_WORK:-build/forwarding}
jobs=${FORWARDING_JOBS:-4}
mkdir -p "$work/models"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Kit memory models without specify blocks, writing plainly
# Their writes OR into the old word, which no real macro does.
for macro in fakeram_256x64 fakeram_256x128; do
  sed -e '/specify/,/endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$platform/verilog/$macro.v" > "$work/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v"
done

# Bench with probes
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  +define+GISMONDINE_PROBES --top-module gismondine_cr_tb -o bench --Mdir "$work/obj" \
  -j "$jobs" -O1 -CFLAGS -O1 --output-groups "$jobs" --output-split-cfuncs 1000 \
  models/*.sv "$work"/models/*.v "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
  "$rtl"/*.sv tb/gismondine_cr_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FORWARDING FAIL: build"; exit 1; }

# The tracked channel of the slip case sends its pairs two slots apart whenever
# two wait in the buffer, which is the tightest forward the slot rule allows
"$work/obj/bench" +test=slip +forward_minimum=1000 +period_ns=1.0334 > "$work/run.log" 2>&1 || true
grep -E '^BENCH|forwarding' "$work/run.log" | head -20
[ "$(grep -E '^BENCH' "$work/run.log" | tail -n 1)" = "BENCH PASS" ]
