# ============================================================================
# check_placed.tcl : CI gate on constraints, macros and supplies
# ============================================================================

read_db $::env(ODB)
source flow/views.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set errors 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::errors
}

# ----------------------------------------------------------------------------
# Constraints: every object named, every endpoint constrained
# ----------------------------------------------------------------------------
# A name that matches nothing shows as an STA warning while the file is
# read, so the warnings are counted from the log. One session reads one mode.
set mode $::env(MODE)
set log $::env(WORK)/check_$mode.log
sta::redirect_file_begin $log
catch {read_sdc constraints/$mode.sdc} message
sta::redirect_file_end
foreach line [split [exec cat $log] \n] {
  if {[regexp {STA-\d+.*(not found|no valid objects)} $line]} { fail "$mode.sdc: $line" }
}
if {$message ne ""} { fail "$mode.sdc: $message" }

# Registers behind a clock gate whose test enable is held at 1, as in
# shift, get no clock edge in OpenSTA, so their endpoints and those that
# they alone feed show as unconstrained. Sign-off times them. Pins held by a
# tie cell have no path at all. Both are left out here.
proc clock_fanout {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[clock_fanout $output] }
    } else {
      lappend found $inst
    }
  }
  return $found
}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [sta::pin_sim_logic_value [get_pins "[$inst getName]/SE"]]
  set output [[$inst findITerm GCLK] getNet]
  if {$enable eq "1" && $output ne "NULL"} {
    foreach register [clock_fanout $output] { dict set gated [string map {\\ ""} [$register getName]] 1 }
  }
}

proc from_gated {pin} {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[catch {get_name [get_cells -of_objects $start]} cell] || ![dict exists $::gated $cell]} { return 0 }
  }
  return 1
}

set report $::env(WORK)/check_unconstrained_$mode.log
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set exempt 0
foreach line [split [exec cat $report] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set tied 0
  if {$pin ne ""} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
    }
  }
  if {$tied} continue
  if {[llength $gated] && [get_pins -quiet $name] ne ""} {
    if {[dict exists $gated [get_name [get_cells -of_objects $pin]]] || [from_gated $pin]} {
      incr exempt
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 20} { fail "unconstrained endpoint $name" }
}
if {$unconstrained > 20} { fail "[expr {$unconstrained - 20}] more unconstrained endpoints, listed in $report" }
if {$exempt} { puts "exempt: $exempt endpoints behind clock gates held open by case analysis, left to sign-off" }

if {$mode ne "flow"} {
  if {$errors} {
    puts "check_placed: $errors failures"
    exit 1
  }
  puts "check_placed: clean"
  exit 0
}

# ----------------------------------------------------------------------------
# Macros: fixed, inside the core, on the grid, apart
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "$name is off the placement grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on its net, both grids whole
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells from global placement sit off the rails until they are legalized,
# so the grid is traced on a legalized copy held in this session only.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}

if {$errors} {
  puts "check_placed: $errors failures"
  exit 1
}
puts "check_placed: clean"
