# ============================================================================
# floorplan_fault.tcl : placed database with floorplan faults
# ============================================================================

# Turns one mirrored history macro back to R0, swaps the first two north
# pins, and cuts the last link of chain 3.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set first  [lindex [[$block findBTerm ch_valid] getBPins] 0]
set second [lindex [[$block findBTerm tr_valid] getBPins] 0]
set first_box  [$first getBBox]
set second_box [$second getBBox]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin offset} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] + $offset}]
  set x2 [expr {[$box xMax] + $offset}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
}

[$block findBTerm scan_out\[3\]] disconnect

# An outline that no longer matches the flow's settings
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2000}] [$die yMax]]

write_db $::env(FAULTY)
