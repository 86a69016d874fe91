# ============================================================================
# eco.tcl : timing repair on the routed database, one corner
# ============================================================================

# One corner a session, as sign-off times it. The fast session repairs
# hold, the slow one setup.
set corner $::env(CORNER)
set database $::env(WORK)/eco_open.odb
read_db $database
source flow/views.tcl
set_dont_use $::env(DONT_USE)

# Parasitics through a SPEF file
# The extractor drops the router's patches from the database, so it runs in
# a session of its own (EXTRACT=1) that writes the SPEF and no database; run
# 10's first build lost every patch here and failed DRC by 23,595 M2 areas.
# Its own annotation also read run 09's fast-corner hold 19 ps and setup
# 58 ps away from the same SPEF read back, which sign-off matches. The SPEF
# is read before and after the constraints, as sign-off reads it: the port
# budgets need the wires, and once they have asked for arrivals the timer
# misses later loads.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(WORK)/eco_$corner.spef
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  exit
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Hold margin in ps, zero unless a run asks for more
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

proc timing_summary {label} {
  set summary [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  puts [format "eco %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $::corner $label {*}[dict values $summary]]
  return $summary
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# A cell takes its twin of the next flavour: same footprint and pins, so no
# wire changes. On a hold miss the last buffer or inverter of the path gets
# slower; on a setup miss every cell of the path gets faster.
set db [ord::get_db]
set block [ord::get_db_block]
set before [timing_summary before]
set flavours {SL L R}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  if {$corner eq "fast"} {
    set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1]
    set step 1
  } else {
    set path_ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set step -1
  }
  set targets {}
  foreach path_end $path_ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || ![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} continue
      set next [lindex $flavours [expr {[lsearch $flavours $flavour] + $step}]]
      if {$next eq "" || ($step == 1 && ![regexp {^(BUF|INV)} [get_property $cell ref_name]])} continue
      lappend cells [list [get_full_name $cell] $next]
    }
    if {$step == 1} { set cells [lrange $cells end end] }
    foreach target $cells { dict set targets {*}$target }
  }
  if {[dict size $targets] == 0} break
  dict for {name next} $targets {
    set inst [$block findInst $name]
    regsub {_(SL|L|R)$} [[$inst getMaster] getName] _$next twin
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
  }
}
utl::info FLW 964 "eco: $swapped cells swapped to another threshold voltage"
set after_swaps [timing_summary "after swaps"]

# ----------------------------------------------------------------------------
# Repair decision
# ----------------------------------------------------------------------------
if {$corner eq "fast"} {
  set repair [expr {[dict get $after_swaps hold] < $hold_margin}]
} else {
  set repair [expr {[dict get $after_swaps setup] < 0}]
}
if {!$repair} {
  utl::info FLW 960 "eco: no repair needed at the $corner corner"
  write_db $database
  exit
}

# ----------------------------------------------------------------------------
# Repair by new and resized cells
# ----------------------------------------------------------------------------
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
