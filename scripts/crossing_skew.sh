#!/usr/bin/env bash
# ============================================================================
# crossing_skew.sh : crossing buffer under synchronizer skew
# ============================================================================
# Usage: scripts/crossing_skew.sh [+handshake_extra=N] [+seed...]
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/crossing_skew
mkdir -p "$work"
iverilog -g2012 -o "$work/skew.vvp" -s crossing_skew_tb \
  tests/crossing_skew/crossing_skew_tb.sv tests/crossing_skew/synchronizer.sv \
  rtl/crossing_buffer.sv rtl/regfile_64x64.sv models/fakeregfile_64x64.sv \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "CROSSING-SKEW FAIL: build"; exit 1; }
vvp -n "$work/skew.vvp" "$@" | tee "$work/run.log"
grep -q '^CROSSING-SKEW PASS' "$work/run.log"
