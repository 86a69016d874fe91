# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================
# Reads the routed database and times it on extracted parasitics with the
# flow constraints (test controls free, so shift paths are timed as well).
# With ECO_REPAIR=1 it repairs what misses: slew and capacitance, hold, then
# setup. Cells that exist before the repair stay locked where they are; the
# nets whose pins change are rerouted.

read_db $::env(WORK)/route.odb
source flow/views.tcl
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc timing_summary {label} {
  extract_parasitics -ext_model_file $::rules
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  set summary [dict create \
    setup [sta::worst_slack -corner slow -max] \
    hold  [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}] \
    slew  $slew cap $cap]
  puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" $label \
    [dict get $summary setup] [dict get $summary hold] $slew $cap]
  return $summary
}

# The repair restarted detailed routing of the whole block in its one trial
# (run 09), so it runs only when ECO_REPAIR is 1; otherwise the stage reports
# and keeps the routed database.
set before [timing_summary before]
set clean [expr {[dict get $before setup] >= 0 && [dict get $before hold] >= 0 &&
                 [dict get $before slew] == 0 && [dict get $before cap] == 0}]
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$clean || !$repair} {
  if {!$clean} {
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
    utl::warn FLW 963 "eco: violations left unrepaired, ECO_REPAIR is not 1"
  }
  utl::info FLW 960 "eco: no repair made"
  global_connect
  write_db $::env(WORK)/eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
remove_fillers

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

if {[dict get $before slew] > 0 || [dict get $before cap] > 0} { repair_design }
if {[dict get $before hold] < 0} { repair_timing -hold -hold_margin 5 }
if {[dict get $before setup] < 0} { repair_timing -setup -setup_margin 0 }

# Only new and resized cells move in legalization
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::places $name] &&
                [dict get $::places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} { incr changed }
}
if {$changed == 0} {
  utl::info FLW 962 "eco: the repair changed no cell, the routed database stands"
  file copy -force $::env(WORK)/route.odb $::env(WORK)/eco.odb
  exit
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on new, resized or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 961 "eco: [dict size $touched] nets to reroute"

global_route -end_incremental -allow_congestion
detailed_route -or_seed 42 -output_drc $::env(WORK)/eco_drc.rpt -verbose 1
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
filler_placement $fill_masters
global_connect

timing_summary after
write_db $::env(WORK)/eco.odb
