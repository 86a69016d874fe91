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

# ----------------------------------------------------------------------------
# Latency balance at the clock roots
# ----------------------------------------------------------------------------
# The tree builder buffers each clock port's net, though the clock select and
# the capture gate stand beside the pin, and its delay buffers bring the lane
# gates' clock pins level with the free registers, so the gate and the tree
# below it come on top. Both kinds are taken out again while the registers'
# spread at the slow corner falls.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc register_pins_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG|AO222)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads { $iterm disconnect }
  odb::dbInst_destroy $inst
  if {![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  foreach iterm $loads { $iterm connect $input }
}

proc slow_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins { dict set found $clock [sta::get_full_name $pin] [dict get $corners slow] }
  }
  return $found
}

proc spread_score {times} {
  set values [dict values $times]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  return [expr {$spread * 1000 + [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay buffers whose removal narrows the clock's spread, on the assumption
# that each takes its own delay off every register below it
proc surplus_delay_buffers {clock times} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "delaybuf_*_$clock" [$inst getName]]} continue
    set name  [$inst getName]
    set delay [expr {([get_property [sta::find_pin $name/Y] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]) * 1e-12}]
    set pins {}
    foreach pin [register_pins_below [[$inst findITerm Y] getNet]] {
      if {[dict exists $times $pin]} { lappend pins $pin }
    }
    lappend candidates [list $inst $delay $pins]
  }
  set score [spread_score $times]
  set removed {}
  while {1} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate inst delay pins
      if {$inst in $removed} continue
      set trial $times
      foreach pin $pins { dict set trial $pin [expr {[dict get $trial $pin] - $delay}] }
      set trial_score [spread_score $trial]
      if {$trial_score < $score - 1e-13} {
        set score $trial_score
        set best [list $inst $trial]
      }
    }
    if {$best eq ""} break
    lassign $best inst times
    lappend removed $inst
  }
  return $removed
}

foreach port {clk_smp clk_ch} {
  set buffers {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp "^clkbuf_\[0-9\]+_${port}\$" [[$iterm getInst] getName]]} { lappend buffers [$iterm getInst] }
  }
  set pending $buffers
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^clk(buf|load)_?[0-9]} [$load getName]]} continue
      lappend buffers $load
      if {[string match clkbuf_* [$load getName]]} { lappend pending $load }
    }
  }
  foreach inst $buffers {
    utl::info FLW 922 "clock: [$inst getName] removed from the $port port net"
    if {[string match clkload* [$inst getName]]} {
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
    } else {
      remove_clock_buffer $inst
    }
  }
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latencies [slow_latencies]
  set removed 0
  foreach clock {clk_smp clk_ch} {
    foreach inst [surplus_delay_buffers $clock [dict get $latencies $clock]] {
      utl::info FLW 923 "clock: delay buffer [$inst getName] removed"
      remove_clock_buffer $inst
      incr removed
    }
  }
  if {!$removed} break
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
