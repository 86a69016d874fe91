#!/usr/bin/env bash
# ============================================================================
# forwarding.sh : bench runs with the state-forwarding probes on RTL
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

# Runs, each with the tight forwards it must show
status=0
forward_run() {
  local name=$1 log=$work/$1.log
  shift
  "$work/obj/bench" "$@" > "$log" 2>&1 || true
  awk -v name="$name" '
    /forwarding|same-channel runs:/ { if (forwarding_shown++ < 12) print name ": " $0; next }
    /^BENCH/ { verdict = $0; if (other_shown++ < 8) print name ": " $0 }
    END { if (other_shown > 8) print name ": " verdict }' "$log"
  grep -q '^BENCH' "$log" || tail -n 5 "$log" | sed "s/^/$name: /"
  [ "$(grep -E '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] || status=1
}

# The tracked channel of the slip case sends its pairs two slots apart whenever
# two wait in the buffer. The acq420 case in same-channel runs of two sends the
# second pair of every run two slots behind the first, for all four channels.
forward_run slip +test=slip +forward_minimum=1000 +period_ns=1.0334
forward_run acq420-runs +test=acq420 +same_channel_runs +forward_minimum=800 +period_ns=1.0334
[ $status -eq 0 ]
