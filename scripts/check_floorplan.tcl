# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

read_db $::env(ODB)
source flow/views.tcl
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set errors 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::errors
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set settings {}
foreach file [glob flow/*.mk] {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $config
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The outline is fixed in flow/floorplan.mk and must be the database's
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  if {![dict exists $settings $name]} { fail "$name is not set in the flow settings"; continue }
  set wanted [lmap value [dict get $settings $name] { expr {round($value * $dbu)} }]
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$wanted ne $actual} { fail "$name is $actual in the database, $wanted in the settings" }
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > 38000.0} { fail "die area [format %.0f $die_area] um2 over 38,000 um2" }
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.8 || $aspect > 2.2} { fail "core is [format %.2f $aspect]:1, not about 2:1 with the long side north" }

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization > 70.0} { fail "utilization [format %.1f $utilization]% over 70%" }
puts "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, utilization [format %.1f $utilization]%"

# ----------------------------------------------------------------------------
# Macros: orientation and facing pins
# ----------------------------------------------------------------------------
set by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict lappend by_master [[$inst getMaster] getName] $inst }
}
# Pins lie on the west edge, so MY turns them east. Every MY macro of a pair
# must face an R0 twin across a channel of 14 to 40 um at the same height.
foreach master {fakeram_256x64 fakeram_256x128} {
  foreach inst [dict get $by_master $master] {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "[$inst getName] is $orient" ; continue }
    if {$orient ne "MY"} continue
    set box [$inst getBBox]
    set partner 0
    foreach other [dict get $by_master $master] {
      set other_box [$other getBBox]
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && $gap >= 14.0 && $gap <= 40.0} { set partner 1 }
    }
    if {!$partner} { fail "[$inst getName] has no mirrored twin facing it across a channel" }
  }
  set mirrored [llength [lsearch -all [lmap inst [dict get $by_master $master] {$inst getOrient}] MY]]
  if {2 * $mirrored != [llength [dict get $by_master $master]]} { fail "$master macros are not in mirrored pairs" }
}
foreach master {fakeram7_64x256 fakeregfile_64x64} {
  foreach inst [dict get $by_master $master] {
    if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], pins not west" }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} { incr channels }
}
if {$channels < 4} { fail "$channels channel blockages, expected one per history column, header and state channel" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set north {ch_valid tr_valid}
for {set bit 0} {$bit < 5} {incr bit} { lappend north ch_chan\[$bit\] tr_chan\[$bit\] }
for {set bit 0} {$bit < 14} {incr bit} { lappend north ch_i\[$bit\] tr_i\[$bit\] }
for {set bit 0} {$bit < 14} {incr bit} { lappend north ch_q\[$bit\] tr_q\[$bit\] }
lappend north tr_i\[14\] tr_i\[15\] tr_q\[14\] tr_q\[15\] tr_frame_start tr_header_mode\[0\] tr_header_mode\[1\] tr_lock

set last_x -1
foreach pin [concat $north clk_smp clk_ch] {
  set box [pin_box $pin]
  if {$box eq {}} { fail "$pin is not placed" ; continue }
  if {[$box yMax] != [$die yMax]} { fail "$pin is not on the north edge" }
  if {$pin in $north} {
    if {[$box xMin] <= $last_x} { fail "$pin breaks the north order" }
    set last_x [$box xMin]
  }
}
foreach pin {clk_smp clk_ch} {
  set box [pin_box $pin]
  if {$box ne {} && abs([um [expr {[$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]}]] / 2.0) > 10.0} {
    fail "$pin is not at the centre of the north edge"
  }
}
set lowest_register [$die yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(reg_|scan_|test_mode|rst_)} $name]} {
    set box [pin_box $name]
    if {$box eq {} || [$box xMin] != [$die xMin]} { fail "$name is not on the west edge" ; continue }
    if {[string match reg_* $name]} { set lowest_register [expr {min($lowest_register, [$box yMin])}] }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $name]
  if {[regexp {^(scan_|test_mode|rst_)} $name] && $box ne {} && [$box yMax] >= $lowest_register} {
    fail "$name is not below the register port"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set domain {}
foreach clock {clk_smp clk_ch} {
  foreach cell [all_registers -clock $clock -cells] { dict set domain [sta::sta_to_db_inst $cell] $clock }
}
# Repair may buffer a long hop, so both walks pass through buffers
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend loads {*}[buffered_loads $output] }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain == 7 ? "clk_ch" : "clk_smp"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set tail_reached 0
  while 1 {
    set next ""
    foreach load [buffered_loads $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} { set next [$load getInst] }
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} { set tail_reached 1 }
    }
    if {$next eq ""} break
    incr length
    if {[dict exists $chained $next]} { fail "chain $chain loops at [$next getName]" ; break }
    dict set chained $next $chain
    if {![dict exists $domain $next] || [dict get $domain $next] ne $expected} {
      fail "chain $chain holds [$next getName] outside $expected"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0 || !$tail_reached} { fail "chain $chain does not reach scan_out\[$chain\]" }
  puts "chain $chain: $length flops in $expected"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    fail "scan flop [$inst getName] is in no chain"
  }
  if {[string match *first_stage* [$inst getName]] && [dict exists $chained $inst]} {
    fail "synchronizer first stage [$inst getName] is in a chain"
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal routing is set to [dict get $settings MIN_ROUTING_LAYER]..[dict get $settings MAX_ROUTING_LAYER], not M2..M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} { fail "$net has no straps on $layer" }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer {M8 M9} {
    if {[$wire getLength] > 0 && [string match *$layer* [$wire getTechLayers]]} { fail "signal net [$net getName] on $layer" }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "pin [$bterm getName] above M7" }
    }
  }
}

if {$errors} {
  puts "check_floorplan: $errors failures"
  exit 1
}
puts "check_floorplan: clean"
