# ============================================================================
# targets.tcl : SLVT share, utilization and outline of a database
# ============================================================================
# Usage: ODB=DATABASE openroad -no_splash -no_init -exit scripts/targets.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell count by threshold voltage
# ----------------------------------------------------------------------------
# Physical-only cells (taps, fill, decap) are left out of the count.
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
    set cell_area [expr {$cell_area + $area}]
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} { error "no standard cells in $::env(ODB)" }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "slvt_share %.1f %% (limit 35 %%)" [expr {100.0 * [dict get $counts SL] / $total}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "utilization %.1f %% (cells %.0f um2 and macros %.0f um2 over core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
if {[dict get $counts SL] > 0.35 * $total} {
  puts "TARGETS FAIL: SLVT share over 35 %"
  exit 1
}
puts "TARGETS PASS"
