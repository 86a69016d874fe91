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
mkdir -p "$work/models"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Netlist from the database
echo "read_db $database
write_verilog $work/netlist_raw.v" > "$work/write.tcl"
openroad -no_splash -no_init -exit "$work/write.tcl" > "$work/write.log" 2>&1

# The kit ships Verilog for its RVT cells only, and the other flavours have the
# same function, so a run-time copy of the netlist names RVT cells throughout.
sed -E -e 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w* \w+ \(\);/d' \
  -e '/^module/!s/^(\s*\w+ )(\w+) \(/\1\2_cell (/' \
  "$work/netlist_raw.v" > "$work/netlist.v"
scan_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_R ' "$work/netlist.v" || true)

for macro in fakeram_256x64 fakeram_256x128; do
  sed -e '/specify/,/endspecify/d' "$platform/verilog/$macro.v" > "$work/models/$macro.v"
done
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$work/netlist.v" models/*.sv "$work"/models/*.v \
  "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN-SHIFT FAIL: build"; exit 1; }
vvp -n "$work/shift.vvp" "$@" > "$work/run.log"
python3 scripts/scan_shift.py "$work/run.log" "$scan_flops"
