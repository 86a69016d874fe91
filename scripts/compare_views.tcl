# ============================================================================
# compare_views.tcl : block timing model against the routed block's timing
# ============================================================================
# Usage: ODB=DATABASE SPEF=FILE LIB=MODEL CORNER=slow|fast DELAY=max|min
#        openroad -no_splash -no_init -exit scripts/compare_views.tcl
# One corner a session, as the model was written. DELAY names the view's
# clock-to-output, the latest (max) or the earliest (min).

# A model arc may differ from the routed block's figure by 5 ps, under the
# 8 ps of hold uncertainty on every clock, so that an error within it stays
# inside a margin the top keeps anyway. Clock-to-output tables are read at
# the 10 fF sign-off load plus the output pin's own capacitance, since the
# top adds that capacitance to the load of the net it drives.
set tolerance 5.0
set load      10.0

foreach name {ODB SPEF LIB CORNER DELAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    puts "COMPARE VIEWS FAIL"
    exit 1
  }
}
foreach name {ODB SPEF LIB} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $name $::env($name) cannot be read"
    puts "COMPARE VIEWS FAIL"
    exit 1
  }
}
set corner $::env(CORNER)
set delay  $::env(DELAY)
if {$delay ni {max min}} {
  puts "FAIL: DELAY is $delay, not max or min"
  puts "COMPARE VIEWS FAIL"
  exit 1
}
set other [dict get {max min min max} $delay]

# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------
# Each arc is kept as PIN,CLOCK,TYPE,EDGE. Tables of clock-to-output are
# read at the sign-off load, on the line through their two nearest points.
proc table_value {index values at} {
  set index  [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] < 2} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $at > [lindex $index [expr {$i + 1}]]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc read_model {path load} {
  set file [open $path r]
  set text [read $file]
  close $file
  set arcs [dict create]
  set pin ""
  set direction ""
  set index ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set direction ""
      continue
    }
    if {[regexp {^bus\s*\(} $line]} {
      set pin ""
      set direction ""
      continue
    }
    regexp {^direction\s*:\s*(\w+)} $line -> direction
    if {$direction eq "output" && [regexp {^capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> capacitance]} {
      dict set ::pin_capacitance $pin $capacitance
    }
    if {[regexp {^timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      continue
    }
    regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    regexp {^timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type
    if {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
      set index ""
      continue
    }
    regexp {^index_1\s*\(\s*"([^"]*)"} $line -> index
    if {[regexp {^values\s*\(\s*"([^"]*)"} $line -> values] && $pin ne "" && $related ne ""} {
      set edge [expr {[string match rise_* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      if {[string match *transition $table]} { continue }
      set at [expr {$load + ([dict exists $::pin_capacitance $pin] ? [dict get $::pin_capacitance $pin] : 0)}]
      dict set arcs [list $pin $related $type $edge] [table_value $index $values $at]
    }
  }
  return $arcs
}

set pin_capacitance [dict create]
set model [read_model $::env(LIB) $load]
if {[dict size $model] == 0} {
  puts "FAIL: $::env(LIB) has no timing arc"
  puts "COMPARE VIEWS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Mission mode as the model saw it, and the SPEF read again once the loads
# are set, since the timer misses a load set after it
read_db $::env(ODB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::timing_view 1
source flow/port_timing.tcl
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Model beside flat timing
# ----------------------------------------------------------------------------
# The model carries the block's OCV derates in every arc, so the top
# applies none of its own to this instance. Each arc is held to the block as
# sign-off times it; the block without derates is shown beside it.
proc flat_figure {pin type edge} {
  switch -- $type {
    setup_rising { return [flat_input $pin setup $edge] }
    hold_rising  { return [flat_input $pin hold $edge] }
    rising_edge  { return [flat_output $pin $::delay $edge] }
  }
  return ""
}

set timed {}
dict for {key value} $model {
  if {[lindex $key 2] in {setup_rising hold_rising rising_edge}} { lappend timed $key }
}
set signoff [dict create]
set opposite [dict create]
foreach key $timed {
  lassign $key pin clock type edge
  dict set signoff $key [flat_figure $pin $type $edge]
  if {$type eq "rising_edge"} { dict set opposite $key [flat_output $pin $other $edge] }
}

# Every port the routed block times in mission mode has its arc
set failed 0
foreach port [concat $smp_inputs $ch_inputs] {
  set name [get_full_name $port]
  set clock [port_clock $name]
  foreach check {setup hold} type {setup_rising hold_rising} {
    if {$check eq "hold" && ![string match ch_* $name]} { continue }
    if {![dict exists $model [list $name $clock $type rise]] && [flat_input $name $check rise] ne ""} {
      puts "FAIL $name $check: the routed block times it and the model has no arc"
      set failed 1
    }
  }
}
foreach port [concat $smp_outputs $ch_outputs] {
  set name [get_full_name $port]
  set clock [port_clock $name]
  if {![dict exists $model [list $name $clock rising_edge rise]] && [flat_output $name max rise] ne ""} {
    puts "FAIL $name clock to output: the routed block times it and the model has no arc"
    set failed 1
  }
}

unset_timing_derate
set nominal [dict create]
foreach key $timed {
  lassign $key pin clock type edge
  dict set nominal $key [flat_figure $pin $type $edge]
}

set rows {}
set worst [dict create]
foreach key $timed {
  lassign $key pin clock type edge
  set value [dict get $model $key]
  set check [dict get {setup_rising setup hold_rising hold rising_edge "clock to output"} $type]
  set plain [dict get $nominal $key]
  set flat [dict get $signoff $key]
  if {$plain eq "" || $flat eq ""} {
    puts "FAIL $pin $check $edge: the model has an arc from $clock that the routed block lacks"
    set failed 1
    continue
  }
  set difference [expr {$value - $flat}]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s %s %s against sign-off timing: %+.1f ps beyond %.1f ps" \
      $pin $check $edge $difference $tolerance]
    set failed 1
  }
  set far [expr {$type eq "rising_edge" ? [dict get $opposite $key] : ""}]
  lappend rows [list $pin $clock $check $edge $value $flat $plain $far]

  set slot [list [lindex [split $pin {_[}] 0] $check]
  if {![dict exists $worst $slot] || abs($difference) > abs([dict get $worst $slot])} {
    dict set worst $slot $difference
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Figures in ps. The nominal column is the block without derates, and the
# last column is the output's change at the other extreme, which the
# companion view carries.
puts ""
puts [format "%-18s %-8s %-16s %-5s %8s %9s %8s %9s" \
  port clock check edge model sign-off nominal [dict get {max latest min earliest} $other]]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row pin clock check edge value flat plain far
  puts [format "%-18s %-8s %-16s %-5s %8.1f %9.1f %8.1f %9s" $pin $clock $check $edge \
    $value $flat $plain [expr {$far eq "" ? "" : [format %.1f $far]}]]
}

puts ""
puts [format "%-10s %-16s %18s" group check "against sign-off"]
foreach slot [lsort [dict keys $worst]] {
  puts [format "%-10s %-16s %+18.1f" {*}$slot [dict get $worst $slot]]
}
puts ""
puts [format "compare_views %s %s: %d model arcs against the routed block, tolerance %.1f ps" \
  $corner [dict get {max late min early} $delay] [llength $timed] $tolerance]

if {$failed} {
  puts "COMPARE VIEWS FAIL"
  exit 1
}
puts "COMPARE VIEWS PASS"
