# ============================================================================
# post_cts.tcl : macro clocks, port budgets and repair after the tree
# ============================================================================

# Each macro clock pin gets a buffer of its own beside the pin, hung on the
# tree three buffers above the register leaf nearest to the pin, so that the
# macro is clocked ahead of the registers that write it. The macros ask 50 ps
# of input hold at every corner, which the early clock covers in place of
# delay buffers, and their reads gain the same time. Two levels were too few,
# because the pin's own buffer took back about as much as they gave (release
# 1.0.2 kept 331 hold buffers at macro inputs).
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set block [ord::get_db_block]
set macro_clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set macro_clock_levels 3
foreach entry $::macro_clock_pins {
  set root_name [lindex $entry 1]
  if {![info exists leaves($root_name)]} { set leaves($root_name) [leaf_nets [$block findNet $root_name]] }
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves($root_name) {
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Climb through buffers only, so the clock keeps its sense
  set tap $best
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tap [[$driver findITerm A] getNet]
  }

  set name macro_clock_[incr index]
  set buffer [odb::dbInst_create $block $macro_clock_master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set pin_x [expr {$pin_x - [$macro_clock_master getWidth]}]
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 921 "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] buffered from [$tap getName], $level levels above [$best getName]"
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

# ----------------------------------------------------------------------------
# Leaf nets split by slew
# ----------------------------------------------------------------------------
# The tree builder's leaf clusters under the lane clock gates can spread far
# beyond the cluster diameter: in run 17 one leaf of lane 3's gated clock, a
# BUFx16f with 30 sinks in two groups about 70 um apart, reached 65.2 ps of
# clock-pin slew at TT once routed, against sign-off's 60 ps (68.4 ps at
# SS). Each leaf net of the tree whose sinks' estimated slew at the slow
# corner exceeds the threshold below therefore gets a second buffer of the
# same cell, driven from the same net, so that no stage is added; its loads
# part into two groups by 2-means, and each buffer stands at the centre of
# its own group. A part still over the threshold is split again, up to three
# rounds. Placement parasitics read these slews 5 to 20 ps below the global
# route's (in a trial with a threshold of 45 ps, the leaf with the farthest
# sink read 43.5 against 64.4 ps), hence 40 ps against the limit of 60. The
# nets above the leaves are left alone: splitting them as well moved load
# onto their own drivers, and three rounds left a net at 60 ps.
set leaf_slew_limit 40.0

proc leaf_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc register_leaf_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks >= 2} { lappend found $net }
  }
  return $found
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc split_leaf {net index} {
  set block  [ord::get_db_block]
  set driver [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm] }
  }
  # Two groups by 2-means, seeded with the sink farthest from the centre
  # and the sink farthest from that one, since a cluster can hold a few
  # sinks far from the rest
  set centre_x 0.0
  set centre_y 0.0
  foreach sink $sinks {
    set centre_x [expr {$centre_x + [lindex $sink 0] / double([llength $sinks])}]
    set centre_y [expr {$centre_y + [lindex $sink 1] / double([llength $sinks])}]
  }
  set seeds {}
  foreach reference [list [list $centre_x $centre_y] {}] {
    if {$reference eq {}} { set reference [lindex $seeds 0] }
    set far ""
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - [lindex $reference 0]) + abs([lindex $sink 1] - [lindex $reference 1])}]
      if {$far eq "" || $distance > $far_distance} {
        set far $sink
        set far_distance $distance
      }
    }
    lappend seeds [lrange $far 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      lassign $sink x y
      set d0 [expr {abs($x - [lindex $seeds 0 0]) + abs($y - [lindex $seeds 0 1])}]
      set d1 [expr {abs($x - [lindex $seeds 1 0]) + abs($y - [lindex $seeds 1 1])}]
      lset groups [expr {$d1 < $d0 ? 1 : 0}] end+1 $sink
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
    set moved_seeds {}
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      lappend moved_seeds [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    if {$moved_seeds eq $seeds} break
    set seeds $moved_seeds
  }
  if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
    utl::warn FLW 985 "clock: leaf [$net getName] has its sinks in one place, left whole"
    return ""
  }
  set kept {}
  foreach sink [lindex $groups 0] { lappend kept [lindex $sink 2] }
  set moved {}
  foreach sink [lindex $groups 1] { lappend moved [lindex $sink 2] }

  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set output [odb::dbNet_create $block clknet_split_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  place_at_centre $buffer $moved
  place_at_centre $driver $kept
  return $output
}

# In this session the timer kept the slews of the split nets' sinks from
# before the split until the network and its delays were marked changed
# (the stage log of the first trial read the same figures in every round).
proc leaf_report {} {
  sta::network_changed
  estimate_parasitics -placement
  sta::delays_invalid
  set report {}
  foreach net [register_leaf_nets] {
    set driver [net_driver $net]
    lappend report [list [leaf_sink_slew $net] [$net getName] [$driver getName] [[$driver getMaster] getName]]
  }
  return [lsort -real -decreasing -index 0 $report]
}

# A half that still exceeds the threshold is split again, up to three
# rounds in all
set split_count 0
for {set split_round 1} {$split_round <= 3} {incr split_round} {
  set report [leaf_report]
  if {![llength $report]} { utl::error FLW 981 "clock: no register leaf net found" }
  foreach entry [lrange $report 0 4] {
    lassign $entry slew name driver master
    utl::info FLW 982 [format "clock: round %d, leaf %s (%s, %s) estimated sink slew %.1f ps" $split_round $name $driver $master $slew]
  }
  set round_splits 0
  foreach entry $report {
    lassign $entry slew name
    if {$slew <= $leaf_slew_limit} break
    set new_net [split_leaf [$block findNet $name] [expr {$split_count + 1}]]
    if {$new_net eq ""} continue
    incr split_count
    incr round_splits
    utl::info FLW 983 [format "clock: leaf %s at %.1f ps split, part of its sinks on %s" $name $slew [$new_net getName]]
  }
  if {!$round_splits} break
}
set report [leaf_report]
utl::info FLW 984 [format "clock: %d leaves split against %.1f ps, worst estimated leaf slew now %.1f ps on %s" \
  $split_count $leaf_slew_limit [lindex $report 0 0] [lindex $report 0 1]]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Placement stitched each chain by location alone, so that consecutive flops
# often hang on different leaves of the tree, and shift paths took most of
# the hold buffers (3,380 of 4,853 in the first full layout). Each chain now
# visits the flops of one leaf net in a row, and the flops of a leaf keep
# their placed order. The chain ends on the leaf of its flop nearest the
# scan_out pin, since its port buffer stands at the pin.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    if {[$iterm isInputSignal] && [string match scan_out_buffer_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  return ""
}

estimate_parasitics -placement
set leaf_latencies [slow_latencies]

proc port_point {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest row position, within 30 um of the pin, clear of every macro's halo
proc site_near_pin {inst pin_x pin_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round(2.0 * $dbu)}]
  set core  [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [[$inst getMaster] getWidth]
  set boxes {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set best ""
  set reach [expr {round(30.0 * $dbu)}]
  for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    if {abs($y - $pin_y) > $reach} continue
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - $width))}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $row_height > $y1} {
          set x $x2
          set moved 1
        }
      }
    }
    set distance [expr {abs($x - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
  }
  if {$best eq ""} { utl::error FLW 978 "scan: no free site near the pin of [$inst getName]" }
  return [lrange $best 0 1]
}

for {set chain 0} {[$block findInst scan_in_buffer_$chain] ne "NULL"} {incr chain} {
  set head_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set flops {}
  set next [chain_successor $head_net]
  while {$next ne "" && ![string match scan_out_buffer_* [$next getName]]} {
    lappend flops $next
    set next [chain_successor [[$next findITerm QN] getNet]]
  }
  if {$next eq ""} { utl::error FLW 973 "scan: chain $chain does not reach its scan_out buffer" }
  set tail_buffer $next

  set leaf_order {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_order $leaf]} { dict set leaf_order $leaf {} }
    dict lappend leaf_order $leaf $inst
  }

  # The chain ends on its flop nearest the scan_out pin, and its leaf last
  lassign [port_point scan_out\[$chain\]] pin_x pin_y
  set tail ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$tail eq "" || $distance < $tail_distance} {
      set tail $inst
      set tail_distance $distance
    }
  }
  set tail_leaf [[[$tail findITerm CLK] getNet] getName]
  set last [lsearch -all -inline -not -exact [dict get $leaf_order $tail_leaf] $tail]
  lappend last $tail
  dict set leaf_order $tail_leaf $last

  # From the first leaf on, the next leaf is the nearest one, where a leaf
  # clocked later than the current one counts 4 um farther per ps. A later
  # capture clock at a leaf change took most of the restitched chains' hold
  # buffers in release 1.0.2.
  set centres {}
  set arrivals {}
  set clock [expr {$chain < 7 ? "clk_smp" : "clk_ch"}]
  dict for {leaf members} $leaf_order {
    set sum_x 0
    set sum_y 0
    set times {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set pin [string map {\\ {}} "[$inst getName]/CLK"]
      if {[dict exists $leaf_latencies $clock $pin]} { lappend times [dict get $leaf_latencies $clock $pin] }
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {[llength $times]} {
      dict set arrivals $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    } else {
      utl::warn FLW 979 "scan: no clock arrival at leaf $leaf, ordered by distance alone"
      dict set arrivals $leaf ""
    }
  }
  set pending [lsearch -all -inline -not -exact [dict keys $leaf_order] $tail_leaf]
  set current [lindex $pending 0]
  set visit [list $current]
  set pending [lrange $pending 1 end]
  while {[llength $pending]} {
    lassign [dict get $centres $current] x0 y0
    set best ""
    foreach leaf $pending {
      lassign [dict get $centres $leaf] x y
      set cost [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
      if {[dict get $arrivals $leaf] ne "" && [dict get $arrivals $current] ne ""} {
        set cost [expr {$cost + 4.0 * max(0.0, [dict get $arrivals $leaf] - [dict get $arrivals $current])}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    lappend visit $best
    set pending [lsearch -all -inline -not -exact $pending $best]
    set current $best
  }
  if {$current eq ""} { set visit {} }
  lappend visit $tail_leaf
  set ordered {}
  foreach leaf $visit { lappend ordered {*}[dict get $leaf_order $leaf] }
  if {[llength $ordered] != [llength $flops]} { utl::error FLW 980 "scan: chain $chain lost flops in its new order" }

  foreach inst $flops { [$inst findITerm SI] disconnect }
  [$tail_buffer findITerm A] disconnect
  set previous $head_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$tail_buffer findITerm A] connect $previous

  # Both port buffers go to the free site nearest their pins. Repair after
  # global route buffers the wires to the chain's first and last flops.
  lassign [site_near_pin $tail_buffer $pin_x $pin_y] x y
  $tail_buffer setLocation $x $y
  $tail_buffer setPlacementStatus PLACED
  set head_buffer [$block findInst scan_in_buffer_$chain]
  lassign [site_near_pin $head_buffer {*}[port_point scan_in\[$chain\]]] x y
  $head_buffer setLocation $x $y
  $head_buffer setPlacementStatus PLACED
  utl::info FLW 974 "scan: chain $chain restitched over [dict size $leaf_order] clock leaves, [llength $ordered] flops,\
 [format %.1f [expr {$tail_distance / 1000.0}]] um from the last flop to scan_out\[$chain\]"
}
if {$chain == 0} { utl::error FLW 926 "scan: no chain found behind scan_in_buffer_0" }

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
