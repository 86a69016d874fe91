#!/usr/bin/env bash
# ============================================================================
# sim_netlist.sh : simulation copy of a database's netlist
# ============================================================================
# Usage: scripts/sim_netlist.sh DATABASE.odb WORK
# Writes WORK/netlist.v and WORK/models/ for Icarus.
set -euo pipefail
database=$1
work=$2
mkdir -p "$work/models"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

echo "read_db $database
write_verilog $work/netlist_raw.v" > "$work/write.tcl"
openroad -no_splash -no_init -exit "$work/write.tcl" > "$work/write.log" 2>&1

# Run-time copy of the netlist
# The kit ships Verilog for its RVT cells only, and the other flavours have the
# same function, so every cell becomes RVT. Cells without a function go, and
# each instance gets a suffix, because the flow may give an instance the name
# of a net, which Verilog does not allow in one scope.
sed -E -e 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w* \w+ \(\);/d' \
  -e '/^module/!s/^(\s*\w+ )(\w+) \(/\1\2_cell (/' \
  "$work/netlist_raw.v" > "$work/netlist.v"

# Kit memory models without their specify blocks, which Icarus cannot read
for macro in fakeram_256x64 fakeram_256x128; do
  sed -e '/specify/,/endspecify/d' "$platform/verilog/$macro.v" > "$work/models/$macro.v"
done
