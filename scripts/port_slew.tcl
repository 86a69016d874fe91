# ============================================================================
# port_slew.tcl : output port transitions at SS under the sign-off load
# ============================================================================
# Usage: ODB=DATABASE [SPEF=FILE] CORNER=slow MODE=func|shift
#        openroad -no_splash -no_init -exit scripts/port_slew.tcl
# Without SPEF the wires are estimated from placement.

set limit_transition 320.0

read_db $::env(ODB)
source flow/views.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set failed 0
proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

# ----------------------------------------------------------------------------
# Transition per output port
# ----------------------------------------------------------------------------
# A port that nothing drives reads no transition or a zero one. It fails
# here rather than pass as the fastest port.
set rows {}
foreach port [lsort -dictionary [lmap object [all_outputs] { get_full_name $object }]] {
  set rise [get_property [get_ports $port] slew_max_rise]
  set fall [get_property [get_ports $port] slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
    fail "$port: no transition in $mode mode"
    continue
  }
  lappend rows [list $port [expr {max($rise, $fall)}] $rise $fall]
}
set rows [lsort -real -decreasing -index 1 $rows]

puts [format "%-22s %10s %10s %10s" port worst_ps rise_ps fall_ps]
foreach row $rows {
  puts [format "%-22s %10.1f %10.1f %10.1f" {*}$row]
}

# ----------------------------------------------------------------------------
# Mission and scan outputs
# ----------------------------------------------------------------------------
set mission [lsearch -all -inline -not -glob -index 0 $rows {scan_out\[*}]
set scan    [lsearch -all -inline -glob -index 0 $rows {scan_out\[*}]
if {![llength $mission]} { fail "no mission output has a transition in $mode mode" }
if {![llength $scan]}    { fail "no scan_out port has a transition in $mode mode" }

if {[llength $mission]} {
  lassign [lindex $mission 0] mission_port mission_worst
  puts [format "worst mission output %s %s: %s %.1f ps" $mode $corner $mission_port $mission_worst]
  foreach row $scan {
    lassign $row port worst
    if {$worst > $mission_worst} {
      fail [format "%s: slower than the worst mission output, %.1f ps against %.1f ps at %s" \
        $port $worst $mission_worst $mission_port]
    }
  }
}
if {[llength $scan]} {
  puts [format "worst scan output %s %s: %s %.1f ps" $mode $corner {*}[lrange [lindex $scan 0] 0 1]]
}

foreach row $rows {
  lassign $row port worst
  if {$worst > $limit_transition} {
    fail [format "%s: transition %.1f ps over the %.0f ps limit" $port $worst $limit_transition]
  }
}

if {$failed} {
  puts "PORT SLEW FAIL"
  exit 1
}
puts "PORT SLEW PASS"
