# ============================================================================
# clock_targets.tcl : insertion delay and skew of both functional clocks
# ============================================================================
# Usage: ODB=DATABASE [SPEF=FILE] CORNER=slow|fast MODE=func|capture
#        openroad -no_splash -no_init -exit scripts/clock_targets.tcl
# One corner a session, so that no corner's delays leak into the other's.
# Without SPEF the wires are estimated from placement.

set limit_insertion 350.0
set limit_skew      80.0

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

# ----------------------------------------------------------------------------
# Register clock pins per domain, controller included
# ----------------------------------------------------------------------------
set failed 0
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk_smp clk_ch} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL $clock: no register reached"
    set failed 1
    continue
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] { lappend values [expr {[dict get $corners $corner] * 1e12}] }
  set values [lsort -real $values]
  set insertion [lindex $values end]
  set skew [expr {$insertion - [lindex $values 0]}]
  puts [format "clock %s %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
    $mode $clock $corner [llength $values] [lindex $values 0] $insertion $skew]
  if {$insertion > $limit_insertion} {
    puts [format "FAIL %s: insertion %.1f ps over %.0f ps" $clock $insertion $limit_insertion]
    set failed 1
  }
  if {$skew > $limit_skew} {
    puts [format "FAIL %s: skew %.1f ps over %.0f ps" $clock $skew $limit_skew]
    set failed 1
  }
}

if {$failed} {
  puts "CLOCK TARGETS FAIL"
  exit 1
}
puts "CLOCK TARGETS PASS"
