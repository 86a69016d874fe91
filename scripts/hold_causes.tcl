# ============================================================================
# hold_causes.tcl : hold buffers classed by what made them necessary
# ============================================================================
# Usage: ODB=DATABASE SPEF=FILE [MODE=func|shift|capture] [OUT=FILE]
#        openroad -no_splash -no_init -threads 4 -exit scripts/hold_causes.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift capture}} {
  puts "HOLD CAUSES FAIL: no mode $mode"
  exit 1
}
foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "HOLD CAUSES FAIL: $name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is not a readable file"
    exit 1
  }
}

read_db $::env(ODB)
set ::env(CORNER) fast
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set block [ord::get_db_block]

# Chain ends below a hold buffer
proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] { lappend found [list port [$port getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending $load
      } else {
        lappend found [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { return $pin }
  }
  return ""
}

proc clock_arrival {pin side} {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} { set edge rise }
  return [get_property $pin arrival_${side}_$edge]
}

# Clock pins from a register up the tree, through cells with one clock input
proc clock_path {pin} {
  set found {}
  while {1} {
    set driver ""
    foreach other [get_pins -of_objects [$pin net]] {
      if {[get_property $other direction] eq "output"} { set driver $other }
    }
    if {$driver eq ""} break
    lappend found $driver
    set inputs {}
    foreach input [get_pins -of_objects [$driver instance]] {
      if {[get_property $input direction] eq "input" && [sta::is_clock $input]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1} break
    set pin [lindex $inputs 0]
  }
  return $found
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return 0.0 }
  return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] :
    ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Paths through each buffer
# ----------------------------------------------------------------------------
set rows {}
set elsewhere 0
set untimed {}
set uncertainties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue

  set scan 0
  foreach endpoint [endpoints $inst] {
    lassign $endpoint load pin
    if {$pin in {SI SE} || ($load ne "port" && [regexp {^scan_(in|out)_buffer} [$load getName]])} { set scan 1 }
  }
  if {$scan != ($mode eq "shift")} {
    incr elsewhere
    continue
  }

  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    set source $inst
    while {[string match hold* [$source getName]]} {
      set net [[$source findITerm A] getNet]
      set source ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
      if {$source eq ""} break
    }
    set origin "a port"
    if {$source ne ""} {
      set origin [$source getName]
      set pin [clock_pin [sta::find_instance $origin]]
      if {$pin ne ""} { append origin " (clock [get_property $pin arrival_min_rise] ps on [get_full_name [$pin net]])" }
    }
    # Look through the logic to the register pins it feeds
    set ends {}
    set pending [endpoints $inst]
    for {set depth 0} {$depth < 10 && [llength $pending]} {incr depth} {
      set next {}
      foreach endpoint $pending {
        lassign $endpoint load pin
        if {$load eq "port" || [[$load getMaster] isSequential] || [[$load getMaster] isBlock] || $depth == 9} {
          lappend ends [expr {$load eq "port" ? $pin : "[$load getName]/$pin"}]
          continue
        }
        foreach output [$load getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend next [list [$iterm getInst] [[$iterm getMTerm] getName]] }
          }
        }
      }
      set pending $next
    }
    lappend untimed [list $name $ends $origin]
    continue
  }
  set capture_time [expr {[$path_end target_clk_delay] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set hold [expr {[$path_end margin] * 1e12}]
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set launch_clock  [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [get_property $path_end endpoint_clock]]
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set points [get_property $path_end points]

  set buffer_delay 0.0
  set logic {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set owner [get_full_name [$pin instance]]
    if {[string match hold* $owner]} {
      if {[get_property $pin direction] eq "output"} { set buffer_delay [expr {$buffer_delay + $time - $previous}] }
    } elseif {![$pin is_top_level_port] && $pin ne $start && $pin ne $end && [get_property $pin direction] eq "output"} {
      lappend logic [get_property [$pin instance] ref_name]
    }
    set previous $time
  }
  set output_time [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set capture_leaf [expr {$capture_pin eq "" ? "port" : [get_full_name [$capture_pin net]]}]

  # The capture arrival is taken net of the reconvergence credit at the last
  # clock pin both paths share, so that the skew is the one the check sees.
  if {[$start is_top_level_port]} {
    set launch_leaf port
    set launch_time $output_time
    set skew ""
  } else {
    set launch_pin [clock_pin [$start instance]]
    set launch_leaf [get_full_name [$launch_pin net]]
    set launch_time [clock_arrival $launch_pin min]
    set credit 0.0
    set above [clock_path $capture_pin]
    foreach driver [clock_path $launch_pin] {
      if {$driver in $above} {
        set credit [expr {[clock_arrival $driver max] - [clock_arrival $driver min]}]
        break
      }
    }
    lappend uncertainties [format %.1f [expr {$required - $hold - $capture_time + $credit}]]
    set capture_time [expr {$capture_time - $credit}]
    set skew [expr {$capture_time - $launch_time}]
  }

  set row [dict create name $name start [get_full_name $start] end [get_full_name $end] \
    launch_clock $launch_clock capture_clock $capture_clock \
    launch_leaf $launch_leaf capture_leaf $capture_leaf launch $launch_time capture $capture_time skew $skew \
    clock_to_output [expr {$output_time - $launch_time}] logic $logic buffers $buffer_delay \
    data [expr {$arrival - $launch_time - $buffer_delay}] need [expr {$required - $launch_time}] hold $hold \
    slack $slack bare [expr {$slack - $buffer_delay}] macro [expr {![$end is_top_level_port] && [[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]}] \
    port [expr {[$end is_top_level_port] || [$start is_top_level_port]}]]
  lappend rows $row
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# HOLD_SLACK_MARGIN of flow/cts.mk, which repair_timing aimed at
set repair_margin 15.0
foreach row $rows {
  dict with row {}
  if {$port} {
    set class port
  } elseif {$macro} {
    set class macro_input
  } elseif {$launch_clock ne $capture_clock} {
    set class crossing
  } elseif {$bare >= $repair_margin} {
    set class not_needed
  } elseif {$launch_leaf eq $capture_leaf} {
    set class [expr {$bare < 0 ? "same_leaf_short" : "same_leaf_margin"}]
  } elseif {$bare + $skew >= ($bare < 0 ? 0 : $repair_margin)} {
    set class [expr {$bare < 0 ? "skew_violation" : "skew_margin"}]
  } else {
    set class [expr {$bare < 0 ? "leaves_short" : "leaves_margin"}]
  }
  dict set classes $name $class
}

# The false paths of constraints/crossings.sdc leave the synchronizers'
# first stages with no hold check, though the flow buffered them.
set unclassed {}
foreach entry $untimed {
  lassign $entry name ends
  if {[llength $ends] && [llength [lsearch -all -inline -not $ends *synchronizer.first_stage*/D]] == 0} {
    dict set classes $name crossing_waived
  } else {
    lappend unclassed $entry
  }
}

if {[info exists ::env(OUT)]} {
  set file [open $::env(OUT) w]
  puts $file "buffer,mode,class,endpoint,startpoint,launch_leaf,capture_leaf,launch_ps,capture_ps,skew_ps,clock_to_output_ps,logic,buffer_ps,data_ps,need_ps,slack_ps,bare_slack_ps"
  foreach row $rows {
    dict with row {}
    puts $file [join [list $name $mode [dict get $classes $name] $end $start $launch_leaf $capture_leaf \
      [format %.1f $launch] [format %.1f $capture] [expr {$skew eq "" ? "" : [format %.1f $skew]}] [format %.1f $clock_to_output] \
      [join $logic " "] [format %.1f $buffers] [format %.1f $data] [format %.1f $need] [format %.1f $slack] [format %.1f $bare]] ,]
  }
  foreach entry $untimed {
    lassign $entry name ends
    if {[dict exists $classes $name]} { puts $file "$name,$mode,[dict get $classes $name],[join $ends { }],,,,,,,,,,,,," }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts [format "hold causes %s fast: %d buffers, %d timed, %d left to the other modes" \
  $mode [expr {[llength $rows] + [llength $untimed] + $elsewhere}] [llength $rows] $elsewhere]
puts [format "  %-16s %6s %10s %10s %10s %10s %10s" class count skew_med skew_max buffer_med buffer_max bare_med]
foreach class [lsort -unique [dict values $classes]] {
  set skews {}
  set delays {}
  set bares {}
  foreach row $rows {
    if {[dict get $classes [dict get $row name]] ne $class} continue
    if {[dict get $row skew] ne ""} { lappend skews [dict get $row skew] }
    lappend delays [dict get $row buffers]
    lappend bares [dict get $row bare]
  }
  set count [llength [lsearch -all [dict values $classes] $class]]
  set figures [lmap values [list $skews $skews $delays $delays $bares] kind {median max median max median} {
    expr {[llength $values] ? [format %.1f [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [median $values]}]] : "-"}
  }]
  puts [format "  %-16s %6d %10s %10s %10s %10s %10s" $class $count {*}$figures]
}

set failed 0
if {[llength $unclassed]} {
  puts "FAIL [llength $unclassed] buffers have no timed hold path in $mode:"
  foreach entry [lrange $unclassed 0 9] {
    lassign $entry name ends origin
    puts "  $name from $origin to [join $ends { }]"
  }
  set failed 1
}
set spread [lsort -real -unique $uncertainties]
if {[llength $spread] && [lindex $spread end] - [lindex $spread 0] > 1.0} {
  puts "FAIL hold uncertainty reads [lindex $spread 0] to [lindex $spread end] ps: the reconvergence credit was misread"
  set failed 1
}
if {![llength $rows] && ![llength $untimed]} {
  puts "FAIL no hold buffer belongs to $mode"
  set failed 1
}
if {$failed} {
  puts "HOLD CAUSES FAIL"
  exit 1
}
puts "HOLD CAUSES PASS"
