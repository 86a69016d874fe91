#!/usr/bin/env bash
# ============================================================================
# forward_fault.sh : RTL copy with the state forward one cycle late
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$1
mkdir -p "$out"
cp rtl/*.sv "$out/"

# The forwarded entry comes from a copy of the write-back register taken one
# cycle later, so a pair two slots behind its own channel sees the entry of
# the slot before
sed -i -e 's/^\(\s*\)assign state_forwarded = forward ? write_back : state_read;/\1logic [255:0] write_back_late;\n\1always_ff @(posedge clk) write_back_late <= write_back;\n\1assign state_forwarded = forward ? write_back_late : state_read;/' \
  "$out/channel_pipeline.sv"
grep -q 'forward ? write_back_late : state_read' "$out/channel_pipeline.sv"
