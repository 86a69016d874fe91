# ============================================================================
# pins.tcl : port placement on the north and west edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# Pins sit on M5 tracks along the north edge and on M4 tracks along the west
proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# The channelizer and timing-recovery buses interleave bit by bit from west
# to east, in the front-end partition's frozen order.
set north {ch_valid tr_valid}
for {set bit 0} {$bit < 5} {incr bit} { lappend north ch_chan\[$bit\] tr_chan\[$bit\] }
for {set bit 0} {$bit < 14} {incr bit} { lappend north ch_i\[$bit\] tr_i\[$bit\] }
for {set bit 0} {$bit < 14} {incr bit} { lappend north ch_q\[$bit\] tr_q\[$bit\] }
lappend north tr_i\[14\] tr_i\[15\] tr_q\[14\] tr_q\[15\] \
  tr_frame_start tr_header_mode\[0\] tr_header_mode\[1\] tr_lock

# The clock pins take a gap at the centre of the bus
set north_margin 8.0
set clock_gap    12.0
set centre       [expr {($die_left + $die_right) / 2.0}]
set north_pitch  [expr {($die_right - $die_left - 2 * $north_margin - $clock_gap) / ([llength $north] - 1)}]
set half         [expr {[llength $north] / 2}]

set index 0
foreach pin $north {
  set x [expr {$die_left + $north_margin + $index * $north_pitch}]
  if {$index >= $half} { set x [expr {$x + $clock_gap}] }
  place_pin -pin_name $pin -layer M5 -location [list [on_track $x 0.012 0.048] $die_top] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  incr index
}

place_pin -pin_name clk_smp -layer M5 -location [list [on_track [expr {$centre - 2.4}] 0.012 0.048] $die_top] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name clk_ch -layer M5 -location [list [on_track [expr {$centre + 2.4}] 0.012 0.048] $die_top] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# Register port from the top down, then test and reset pins below it
set register_pins {reg_req reg_ack reg_write}
for {set bit 0} {$bit < 8} {incr bit} { lappend register_pins reg_addr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend register_pins reg_wdata\[$bit\] reg_rdata\[$bit\] }

set test_pins {scan_clk scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} { lappend test_pins scan_in\[$chain\] scan_out\[$chain\] }
lappend test_pins rst_smp_n rst_ch_n

set west_pitch 0.576
set group_gap  4.0
set y [expr {$die_top - 6.0}]
foreach group [list $register_pins $test_pins] {
  foreach pin $group {
    place_pin -pin_name $pin -layer M4 -location [list $die_left [on_track $y 0.012 0.048]] \
      -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
  }
  set y [expr {$y - $group_gap}]
}
