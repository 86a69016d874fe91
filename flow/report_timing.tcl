# ============================================================================
# report_timing.tcl : stage timing and clocks per mode and corner
# ============================================================================

# One corner a session, as sign-off times it: with both loaded, a generated
# clock's latency mixes them.
set stage $::env(STAGE)
set corner $::env(CORNER)
set database [dict get {placed placed.odb cts cts.odb final final.odb} $stage]
read_db $::env(WORK)/$database
source flow/views.tcl

# Parasitics of the stage
proc load_parasitics {stage} {
  if {$stage eq "final"} {
    read_spef $::env(RESULTS)/6_final.spef
    return
  }
  if {$stage eq "cts"} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "stage %s: %d cells, cell area %.0f um2, utilization %.1f%%" $stage $cells [expr {$area / $dbu2}] \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# ----------------------------------------------------------------------------
# Timing of the mode
# ----------------------------------------------------------------------------
# The trees are propagated once they are built
set mode $::env(MODE)
set ::clock_tree_built [expr {$stage ne "placed"}]
load_parasitics $stage
read_sdc constraints/$mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# The port budgets ask for arrivals, after which the timer keeps each net's
# reduced model and misses the loads set later. The parasitics are read
# again, as sign-off reads them.
load_parasitics $stage

# Recovery, removal and clock-gate checks count, as in sign-off
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts [format "timing %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Clock arrival at the registers, per domain and corner
# ----------------------------------------------------------------------------
if {$::clock_tree_built} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins { dict for {name time} $corners { dict lappend times $name $time } }
    dict for {name values} $times {
      set values [lsort -real $values]
      puts [format "clock %s %s %s %s: %d registers, latency %.1f to %.1f ps, spread %.1f ps" $stage $mode $clock $name \
        [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}] \
        [expr {([lindex $values end] - [lindex $values 0]) * 1e12}]]
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
