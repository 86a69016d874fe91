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
# Clock sinks per domain, controller included
# ----------------------------------------------------------------------------
set failed 0
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# Macro clock pins, all rising-edge. The register file's write clock has no
# clock-to-output arc, so OpenSTA's register list leaves it out and every
# macro clock pin is taken from the database instead.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set pin [sta::find_pin $name]
    set times {}
    if {$pin ne "NULL"} { set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] }
    if {![dict size $times]} {
      puts "FAIL $name: no clock reaches the macro clock pin"
      set failed 1
      continue
    }
    dict for {clock corners} $times { dict set macro_pins $clock $name [dict get $corners $corner] }
  }
}
if {![dict size $macro_pins]} {
  puts "FAIL no macro clock pin found"
  set failed 1
}

# Earliest and latest sink of a name and time list, times in ps
proc spread {times} {
  set sorted [lsort -real -stride 2 -index 1 $times]
  return [list [lindex $sorted 0] [expr {[lindex $sorted 1] * 1e12}] [lindex $sorted end-1] [expr {[lindex $sorted end] * 1e12}]]
}

foreach clock {clk_smp clk_ch} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL $clock: no register reached"
    set failed 1
    continue
  }
  set registers {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend registers [sta::get_full_name $pin] [dict get $corners $corner]
  }
  set macros [expr {[dict exists $macro_pins $clock] ? [dict get $macro_pins $clock] : {}}]

  # Registers alone
  lassign [spread $registers] early_sink first late_sink last
  puts [format "clock %s %s %s, registers alone: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
    $mode $clock $corner [expr {[llength $registers] / 2}] $first $last [expr {$last - $first}]]

  # Every sink
  lassign [spread [concat $registers $macros]] early_sink first late_sink insertion
  set skew [expr {$insertion - $first}]
  puts [format "clock %s %s %s, every sink: %d registers and %d macro clock pins, insertion %.1f to %.1f ps, skew %.1f ps" \
    $mode $clock $corner [expr {[llength $registers] / 2}] [expr {[llength $macros] / 2}] $first $insertion $skew]
  puts "  earliest $early_sink, latest $late_sink"
  foreach {name time} [lsort -real -stride 2 -index 1 $macros] {
    puts [format "  macro %s %.1f ps" $name [expr {$time * 1e12}]]
  }

  if {$insertion > $limit_insertion} {
    puts [format "FAIL %s: insertion %.1f ps over %.0f ps" $clock $insertion $limit_insertion]
    set failed 1
  }
  if {$skew > $limit_skew} {
    puts [format "FAIL %s: skew %.1f ps over %.0f ps, from %s to %s" $clock $skew $limit_skew $early_sink $late_sink]
    set failed 1
  }
}

if {$failed} {
  puts "CLOCK TARGETS FAIL"
  exit 1
}
puts "CLOCK TARGETS PASS"
