# ============================================================================
# view_terms.tcl : timing model's error split term by term
# ============================================================================
# Usage: ODB=DATABASE SPEF=FILE LIB=MODEL CORNER=slow|fast
#        openroad -no_splash -no_init -exit scripts/view_terms.tcl
# For the worst arc of each port group, the model's figure beside the parts
# of the routed block's path, all in ps at the 10 fF sign-off load.

set load 10.0
set corner $::env(CORNER)

# Model tables
set pin_capacitance [dict create]
set tables [dict create]
set file [open $::env(LIB) r]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set direction ""; continue }
  if {[regexp {^bus\s*\(} $line]} { set pin ""; set direction ""; continue }
  regexp {^direction\s*:\s*(\w+)} $line -> direction
  if {[regexp {^capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance] && $direction eq "output"} {
    dict set pin_capacitance $pin $capacitance
  }
  regexp {^timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type
  regexp {^(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> table
  regexp {^index_1\s*\(\s*"([^"]*)"} $line -> index
  if {[regexp {^values\s*\(\s*"([^"]*)"} $line -> values]} {
    set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    if {$type eq "rising_edge" && [string match cell_* $table]} {
      dict set tables [list $pin $type $edge] [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    } elseif {$type in {setup_rising hold_rising}} {
      dict set tables [list $pin $type $edge] [list {} [string map {" " ""} $values]]
    }
  }
}
close $file

proc table_at {key at} {
  lassign [dict get $::tables $key] index values
  if {[llength $index] < 2} { return [lindex $values 0] }
  set i 0
  while {$i < [llength $index] - 2 && $at > [lindex $index [expr {$i + 1}]]} { incr i }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Routed block
read_db $::env(ODB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::timing_view 1
source flow/port_timing.tcl
read_spef $::env(SPEF)

# Clock latency, clock to Q, logic up to the port's driver and the port net
proc output_parts {port edge} {
  set path_end [worst_end -${edge}_to [get_ports $port] -path_delay max -unconstrained]
  set points [get_property $path_end points]
  set arrivals [lmap point $points {get_property $point arrival}]
  set latency [lindex $arrivals 0]
  set clock_to_q [expr {[lindex $arrivals 1] - $latency}]
  set logic [expr {[lindex $arrivals end-1] - [lindex $arrivals 1]}]
  set wire [expr {[lindex $arrivals end] - [lindex $arrivals end-1]}]
  set driver [get_full_name [get_property [lindex $points end-1] pin]]
  return [list $latency $clock_to_q $logic $wire [lindex $arrivals end] $driver]
}

# Data path to the register and the clock's latency to it. An input's
# launch has no clock path, so no reconvergence credit applies.
proc input_parts {port check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [worst_end -${edge}_from [get_ports $port] -path_delay $delay]
  set data [ps [$path_end data_arrival_time]]
  set clock [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
  return [list $data $clock $margin $value]
}

set outputs {}
foreach port [concat $smp_outputs $ch_outputs] { lappend outputs [get_full_name $port] }
set inputs {}
foreach port [concat $smp_inputs $ch_inputs] { lappend inputs [get_full_name $port] }

set derated [dict create]
foreach name $outputs { foreach edge {rise fall} { dict set derated [list $name $edge] [output_parts $name $edge] } }
foreach name $inputs {
  foreach check {setup hold} { foreach edge {rise fall} {
    if {[dict exists $tables [list $name ${check}_rising $edge]]} {
      dict set derated [list $name $check $edge] [input_parts $name $check $edge]
    }
  } }
}
unset_timing_derate
set nominal [dict create]
dict for {key value} $derated {
  if {[llength $key] == 2} {
    dict set nominal $key [output_parts {*}$key]
  } else {
    dict set nominal $key [input_parts {*}$key]
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------
# The model read at 10 fF misses the pin capacitance that the top adds; read
# with it, it misses the port net's resistance, and the derate comes on top.
set worst [dict create]
foreach name $outputs {
  foreach edge {rise fall} {
    set key [list $name rising_edge $edge]
    if {![dict exists $tables $key]} continue
    set capacitance [expr {[dict exists $pin_capacitance $name] ? [dict get $pin_capacitance $name] : 0}]
    set at_load [table_at $key $load]
    set with_pin [table_at $key [expr {$load + $capacitance}]]
    set signoff [lindex [dict get $derated [list $name $edge]] 4]
    set group [lindex [split $name {_[}] 0]
    if {$group eq "reg"} { set group [lindex [split $name {[}] 0] }
    set error [expr {$at_load - $signoff}]
    if {![dict exists $worst $group] || $error < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $error $name $edge $capacitance $at_load $with_pin]
    }
  }
}
puts "view_terms $corner: clock to output, worst arc of each group (ps, 10 fF)"
puts [format "%-16s %-5s %7s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" port edge "pin fF" \
  "model" "+pin" latency clk-to-q logic "port net" nominal derate sign-off error]
dict for {group entry} $worst {
  lassign $entry error name edge capacitance at_load with_pin
  lassign [dict get $nominal [list $name $edge]] latency clock_to_q logic wire plain
  set signoff [lindex [dict get $derated [list $name $edge]] 4]
  puts [format "%-16s %-5s %7.2f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" $name $edge \
    $capacitance $at_load [expr {$with_pin - $at_load}] $latency $clock_to_q $logic $wire $plain \
    [expr {$signoff - $plain}] $signoff $error]
  puts [format "  %s: pin capacitance %+.1f, port net and driver %+.1f, derate %+.1f, driver %s" $name \
    [expr {$with_pin - $at_load}] [expr {$plain - $with_pin}] [expr {$signoff - $plain}] \
    [lindex [dict get $nominal [list $name $edge]] 5]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set worst [dict create]
dict for {key parts} $derated {
  if {[llength $key] != 3} continue
  lassign $key name check edge
  set value [table_at [list $name ${check}_rising $edge] 0]
  set error [expr {$value - [lindex $parts 3]}]
  set clock [port_clock $name]
  set slot [list $clock $check]
  if {![dict exists $worst $slot] || abs($error) > abs([lindex [dict get $worst $slot] 0])} {
    dict set worst $slot [list $error $name $edge $value]
  }
}
puts ""
puts "view_terms $corner: inputs, worst arc of each clock and check (ps)"
puts [format "%-8s %-6s %-14s %-5s %8s %8s %8s %8s %8s %8s %8s %8s" clock check port edge model \
  "data" "clock" "check" nominal "data der" "clk der" sign-off]
dict for {slot entry} $worst {
  lassign $entry error name edge value
  lassign $slot clock check
  lassign [dict get $nominal [list $name $check $edge]] data latency margin plain
  lassign [dict get $derated [list $name $check $edge]] data_d latency_d margin_d signoff
  set sign [expr {$check eq "setup" ? 1 : -1}]
  puts [format "%-8s %-6s %-14s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f %+8.1f %8.1f" $clock $check \
    $name $edge $value $data $latency $margin $plain [expr {$sign * ($data_d - $data)}] \
    [expr {-$sign * ($latency_d - $latency)}] $signoff]
}
