# ============================================================================
# eco_repair.tcl : new and resized cells on the routed database
# ============================================================================

set start [clock seconds]
remove_fillers

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

if {[dict get $after_swaps slew] > 0 || [dict get $after_swaps cap] > 0} { repair_design }
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -setup -setup_margin 0
}

# Only new and resized cells move in legalization
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::places $name] &&
                [dict get $::places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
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
global_route -end_incremental -allow_congestion

# The detailed router routes every net that has guides, wired or not, and
# the routed database keeps all of them: on run 09 it rerouted the whole
# block over its wires. Only unwired nets keep their guides.
proc keep_wired_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { $net clearGuides }
  }
}
keep_wired_nets
utl::info FLW 961 "eco: [dict size $touched] nets to reroute"

# Detailed route of the unwired nets
# On a routed block the router can stop with DRT-1231, a pin without access
# point, on a net that was not touched. That net loses its wire, gets a
# global route by a reconnection, and the routing runs again.
set drc_report $::env(WORK)/eco_${corner}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -or_seed 42 -output_drc $drc_report -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set blocked [[$iterm getNet] getName] $iterm }
  }
  if {[dict size $blocked] == 0} { error "eco: no net found in: $message" }
  global_route -start_incremental
  dict for {name iterm} $blocked {
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  keep_wired_nets
  utl::warn FLW 965 "eco: DRT-1231 on [dict keys $blocked], routing again"
}
# A clean route may leave no report behind
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}

# Fill and supplies
set fill_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
filler_placement $fill_masters
global_connect

set antennas [check_antennas -report_file $::env(WORK)/eco_${corner}_antennas.rpt]
utl::info FLW 962 [format "eco: %d nets rerouted in %d s, %d routing violations, %d antenna violations" \
  [dict size $touched] [expr {[clock seconds] - $start}] $violations $antennas]

write_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
timing_summary after
