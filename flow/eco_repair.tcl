# ============================================================================
# eco_repair.tcl : new and resized cells on the routed database
# ============================================================================
# eco.tcl sources this after the swaps. Run on its own with ECO_ROUTE or
# ECO_CHECK set, the same file is the session that routes the changed nets
# or the one that checks them.

# ----------------------------------------------------------------------------
# Routing session of the changed nets
# ----------------------------------------------------------------------------
# The detailed router rips up and reroutes every wired net in its first
# pass, so on the routed block it routes everything again: 10.5 GB a tenth
# into that pass and 20 GB before a fifth, after 11 minutes of pin access
# over all 242,000 pins.
# Here a copy of the block is read from DEF and every wired net becomes
# special, with its shapes as special wires: the router leaves those as
# obstacles and finds access only for the pins of the changed nets. The
# technology and cells come from LEF: with those of the routed database,
# whose masters keep its pin access, the router crashed in
# dbMPin::getPinAccess.
if {[info exists ::env(ECO_ROUTE)]} {
  set base $::env(ECO_ROUTE)
  foreach lef $::env(ECO_LEFS) { read_lef $lef }

  # odb writes soft partial placement blockages that its own DEF reader
  # refuses. The router needs no placement blockage, so they lose SOFT.
  set file [open $base.def]
  set text [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} [read $file]]
  close $file
  set file [open $base.def w]
  puts -nonewline $file $text
  close $file
  unset text
  read_def $base.def

  # Guides of the changed nets
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rect [odb::Rect]
  set file [open $base.guides]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name layer via_layer x1 y1 x2 y2 congested term jumper
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] \
      [$tech findLayer $via_layer] $rect $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
  close $file

  # Keep-outs of earlier rounds
  if {[file exists $base.keepouts]} {
    set file [open $base.keepouts]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    close $file
  }

  # Held nets
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  utl::info FLW 966 "eco: $held nets held as special wires"

  # Changed nets
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -or_seed 42 -output_drc $base.drc.rpt -verbose 1
  write_def $base.routed.def
  exit
}

# ----------------------------------------------------------------------------
# Check session of the changed nets
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_CHECK)]} {
  read_db $::env(ECO_CHECK).check.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
  drt::check_drc -box $::env(ECO_BOX) -output_file $::env(ECO_CHECK).check.rpt -marker_name eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each pass edits the netlist, legalizes the new and resized cells, routes
# the changed nets and extracts the block again. The first pass runs
# repair_timing. A net that repair_timing reconnects without a change keeps
# no wire, and its estimated parasitics then read slower than its routed
# ones: on run 10 at 8 ps of hold margin, _001188_ read 5.51 fF in place of
# 3.47 fF, so its register-file endpoint read +13.06 ps and kept +4.95 ps
# once its wires were back. So each later pass times the extracted block and
# puts a buffer ahead of every hold endpoint still under the margin, or runs
# repair_timing again on the setup misses.
set start [clock seconds]
set repair_passes 3

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Only new and resized cells move in legalization
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::places $name] &&
                [dict get $::places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# ----------------------------------------------------------------------------
# Wires from DEF
# ----------------------------------------------------------------------------
# Builds the wires of the given nets from a DEF's NETS section, statement by
# statement as odb's DEF reader does, and returns the nets it had no route
# for.
proc splice_wires {def_file nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $def_file]
  set text [read $file]
  close $file
  set routes {}
  foreach entry [regexp -all -inline {\n    - [^;]*;} [string range $text [string first "\nNETS " $text] end]] {
    regexp {^\s*- (\S+)} $entry -> name
    if {[dict exists $nets $name] && [regexp {\+ ROUTED (.*);} $entry -> route]} { dict set routes $name $route }
  }

  set encoder [odb::dbWireEncoder]
  set missing {}
  dict for {name net} $nets {
    if {![dict exists $routes $name]} {
      lappend missing $name
      continue
    }
    $encoder begin [odb::dbWire_create $net]
    set rule [$net getNonDefaultRule]
    foreach statement [split [regsub -all {\s+NEW\s+} [string trim [dict get $routes $name]] \x01] \x01] {
      set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $statement]
      set layer [$tech findLayer [lindex $tokens 0]]
      if {$rule ne "NULL" && [lindex $tokens 1] ne "TAPER" && [$rule getLayerRule $layer] ne "NULL"} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set rect 0
      foreach token [lrange $tokens 1 end] {
        if {$token eq "TAPER"} continue
        if {$token eq "RECT"} {
          set rect 1
        } elseif {[string index $token 0] eq "("} {
          set values [string trim $token "() "]
          if {$rect} {
            $encoder addRect {*}$values
            set rect 0
            continue
          }
          lassign $values next_x next_y extension
          if {$next_x ne "*"} { set x $next_x }
          if {$next_y ne "*"} { set y $next_y }
          if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
        } elseif {[$tech findVia $token] ne "NULL"} {
          $encoder addTechVia [$tech findVia $token]
        } elseif {[$block findVia $token] ne "NULL"} {
          $encoder addVia [$block findVia $token]
        } else {
          error "eco: via $token of $name is in neither the technology nor the block"
        }
      }
    }
    $encoder end
  }
  return $missing
}

for {set repair_pass 1} {$repair_pass <= $repair_passes} {incr repair_pass} {
  set route_base $::env(WORK)/eco_${corner}_pass$repair_pass
  remove_fillers

  # State before the pass
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wired [$net getName] [net_pins $net] }
  }
  write_def $route_base.before.def

  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  if {$repair_pass == 1 && ([dict get $after_swaps slew] > 0 || [dict get $after_swaps cap] > 0)} { repair_design }
  if {$corner eq "slow"} {
    repair_timing -setup -setup_margin 0
  } elseif {$repair_pass == 1} {
    repair_timing -hold -hold_margin $hold_margin
  } else {
    # A buffer ahead of the endpoints under the margin, one per net, placed
    # at their pins. BUFx2 in RVT is the cell that repair_timing chose.
    set cell [get_lib_cells */BUFx2_ASAP7_75t_R]
    set loads {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property [lindex [get_property $path_end points] end] pin]
      if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        utl::warn FLW 975 "eco: hold endpoint [get_full_name $pin] is a port and gets no buffer"
        continue
      }
      dict set loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $pin
    }
    dict for {name pins} $loads {
      set boxes [lmap pin [dict values $pins] { [sta::sta_to_db_pin $pin] getBBox }]
      set x [$block dbuToMicrons [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] +
                                         [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2}]]
      set y [$block dbuToMicrons [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] +
                                         [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2}]]
      insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins [dict values $pins] \
        -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net
    }
    utl::info FLW 968 "eco: pass $repair_pass, hold buffers added ahead of net endpoints: [dict size $loads]"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Nets to reroute
  set touched {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    if {[dict exists $places [$inst getName]]} { incr changed } else { incr added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }

  # A net that comes out of the edit with its old pins, in any order, gets its
  # old wires back; one whose pins changed is rerouted
  set restored {}
  dict for {name pins} $wired {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} continue
    if {[net_pins $net] ne $pins} {
      dict set touched $name $net
    } elseif {[$net getWire] eq "NULL"} {
      dict set restored $name $net
    }
  }

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 961 "eco: pass $repair_pass, $added cells added, $changed resized or moved, [dict size $touched] nets to reroute,\
   [dict size $restored] to restore"

  set missing [splice_wires $route_base.before.def $restored]
  if {[llength $missing]} { error "eco: no old wires for [join $missing]" }

  # ----------------------------------------------------------------------------
  # Routing of the changed nets
  # ----------------------------------------------------------------------------
  # The router does not hold routed wires to corner spacing against special
  # wires: on run 10 it left an M3 corner of a changed net 18 nm from a held
  # one, which sign-off's check found. So each result is checked with all nets
  # as they are, and each violation on a changed net becomes a keep-out for
  # the next round. The check runs in a session of its own because a second
  # check_drc in one session still sees the wires of the first.
  set rerouted 0
  set violations 0
  if {[dict size $touched]} {
    set file [open $route_base.guides w]
    set xs {}
    set ys {}
    dict for {name net} $touched {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set via_layer [$guide getViaLayer]
        puts $file [list $name [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      }
    }
    close $file
    write_def $route_base.def
    file delete $route_base.keepouts

    set lefs {}
    foreach name [list [[$db getTech] getName] {*}[lmap lib [$db getLibs] { $lib getName }]] {
      lappend lefs $::env(FLOW_HOME)/platforms/asap7/lef/$name.lef
    }
    set margin [$block micronsToDbu 1]
    set check_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set keepout [$block micronsToDbu 0.05]

    for {set round 1} {1} {incr round} {
      # Routing session
      dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      if {[catch {exec env ECO_ROUTE=$route_base ECO_LEFS=$lefs \
                    openroad -no_splash -no_init -threads [ord::thread_count] -exit [info script] \
                    >& $route_base.$round.log}]} {
        error "eco: the routing session failed, see $route_base.$round.log"
      }
      set file [open $route_base.$round.log]
      set iterations [regexp -all -inline {Number of violations = \d+} [read $file]]
      close $file
      utl::info FLW 963 "eco: pass $repair_pass, round $round, router violations by iteration: [lmap iteration $iterations { lindex $iteration end }]"

      # Splice, where a net of one pin has no route
      set missing [splice_wires $route_base.routed.def $touched]
      foreach name $missing {
        set net [dict get $touched $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "eco: $name came back unrouted" }
      }
      set rerouted [expr {[dict size $touched] - [llength $missing]}]

      # Check session
      write_db $route_base.check.odb
      if {[catch {exec env ECO_CHECK=$route_base ECO_BOX=$check_box \
                    openroad -no_splash -no_init -threads [ord::thread_count] -exit [info script] \
                    >& $route_base.$round.check.log}]} {
        error "eco: the check session failed, see $route_base.$round.check.log"
      }
      file rename -force $route_base.check.rpt $route_base.$round.check.rpt
      set file [open $route_base.$round.check.rpt]
      set report [read $file]
      close $file
      set found {}
      foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline \
          {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
        foreach source $sources {
          if {[dict exists $touched [string range $source 4 end]]} {
            lappend found [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { $block micronsToDbu $value }]]
            break
          }
        }
      }
      set violations [llength $found]
      utl::info FLW 967 "eco: pass $repair_pass, round $round, $violations violations on changed nets"
      if {$violations == 0 || $round == 3} break

      # Keep-outs stay off M1 and V1, where they would cover cell pins
      set file [open $route_base.keepouts a]
      foreach marker $found {
        lassign $marker layer x1 y1 x2 y2
        if {$layer in {M1 V1}} continue
        puts $file [list $layer [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]
      }
      close $file
    }
    file delete $route_base.check.odb
  }

  # ----------------------------------------------------------------------------
  # Fill and supplies
  # ----------------------------------------------------------------------------
  # The routing stage's list in its order, so that untouched gaps fill as
  # before.
  set fill_masters {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect

  set antennas [check_antennas -report_file $::env(WORK)/eco_${corner}_antennas.rpt]
  utl::info FLW 962 [format "eco: pass %d, %d nets rerouted in %d s, %d routing violations, %d antenna violations" \
    $repair_pass $rerouted [expr {[clock seconds] - $start}] $violations $antennas]

  # Extraction in a session of its own, which keeps the router's patches in
  # this one for the next pass
  write_db $database
  if {[catch {exec env EXTRACT=1 openroad -no_splash -no_init -threads [ord::thread_count] -exit \
                flow/eco.tcl >& $route_base.extract.log}]} {
    error "eco: the extraction session failed, see $route_base.extract.log"
  }
  read_spef $spef
  set after [timing_summary "after pass $repair_pass"]
  if {$corner eq "fast" ? [dict get $after hold] >= $hold_margin : [dict get $after setup] >= 0} break
}
if {$corner eq "fast" ? [dict get $after hold] < $hold_margin : [dict get $after setup] < 0} {
  utl::warn FLW 969 "eco: the $corner corner still misses its target after $repair_passes passes"
}
