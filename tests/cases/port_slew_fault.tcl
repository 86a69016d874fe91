# ============================================================================
# port_slew_fault.tcl : database with a scan_out buffer far from its pin
# ============================================================================
# Usage: ODB=DATABASE FAULTY=DATABASE
#        openroad -no_splash -no_init -exit tests/cases/port_slew_fault.tcl

# scan_out_buffer_3 goes back to the flop of chain 3 farthest from its pin,
# as scan insertion leaves each port buffer on the end flop of the chain as
# placed. Its port then sees the whole run of wire.
read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [$block findInst scan_out_buffer_3]
if {$buffer eq "NULL"} { error "no scan_out_buffer_3" }

set box [[$block findBTerm {scan_out[3]}] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Chain 3 back from its port buffer, over the hold buffers of the shift path
set net [[$buffer findITerm A] getNet]
set farthest ""
set distance -1
set flops 0
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver getName] eq "scan_in_buffer_3"} break
  set scan_input [$driver findITerm SI]
  if {$scan_input eq "NULL"} {
    set net [[$driver findITerm A] getNet]
    continue
  }
  incr flops
  lassign [$driver getLocation] x y
  set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$length > $distance} {
    set farthest $driver
    set distance $length
  }
  set net [$scan_input getNet]
}
if {$farthest eq ""} { error "no flop found on chain 3" }

$buffer setLocation {*}[$farthest getLocation]
puts [format "scan_out_buffer_3 moved onto %s, %.1f um from scan_out\[3\], the farthest of %d flops" \
  [$farthest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $flops]
write_db $::env(FAULTY)
