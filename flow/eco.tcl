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
  set objects {}
  foreach path_end $path_ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || ![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} continue
      set next [lindex $flavours [expr {[lsearch $flavours $flavour] + $step}]]
      if {$next eq "" || ($step == 1 && ![regexp {^(BUF|INV)} [get_property $cell ref_name]])} continue
      lappend cells [list [get_full_name $cell] $next $cell]
    }
    if {$step == 1} { set cells [lrange $cells end end] }
    foreach target $cells {
      lassign $target name next cell
      dict set targets $name $next
      dict set objects $name $cell
    }
  }
  if {[dict size $targets] == 0} break

  # Names with escaped brackets or dots don't resolve through findInst, so
  # each instance is taken from its timing object
  dict for {name next} $targets {
    set inst [sta::sta_to_db_inst [dict get $objects $name]]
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
source flow/eco_repair.tcl
