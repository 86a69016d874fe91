# ============================================================================
# post_cts.tcl : macro clocks, port budgets and repair after the tree
# ============================================================================

# Each macro clock pin joins the leaf net of its own tree whose buffer lies
# nearest to it, so that it is clocked with the flops around it.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} { lappend leaves $net }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  utl::info FLW 921 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
