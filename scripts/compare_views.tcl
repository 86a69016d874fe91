# ============================================================================
# compare_views.tcl : block timing model against the routed block's timing
# ============================================================================
# Usage: ODB=DATABASE SPEF=FILE LIB=MODEL CORNER=slow|fast
#        openroad -no_splash -no_init -exit scripts/compare_views.tcl
# One corner a session, as the model was written.

# A model arc may differ from the routed block's figure by 5 ps, under the
# 8 ps of hold uncertainty on every clock, so that an error within it stays
# inside a margin the top keeps anyway. Clock-to-output tables are read at
# the 10 fF sign-off load.
set tolerance 5.0
set load      10.0

foreach name {ODB SPEF LIB CORNER} {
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
  set index ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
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
      dict set arcs [list $pin $related $type $edge] [table_value $index $values $load]
    }
  }
  return $arcs
}

set model [read_model $::env(LIB) $load]
if {[dict size $model] == 0} {
  puts "FAIL: $::env(LIB) has no timing arc"
  puts "COMPARE VIEWS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Mission mode as the model saw it, with every port probed at its own
# clock's pin edge and no uncertainty, which the model leaves to the top.
read_db $::env(ODB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::timing_view 1

source constraints/clocks.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
source constraints/environment.sdc
set_propagated_clock [all_clocks]

set smp_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_smp_n}]
set ch_inputs   [get_ports {ch_valid ch_chan[*] ch_i[*] ch_q[*] rst_ch_n}]
set smp_outputs [get_ports {tr_* reg_rdata[*] reg_ack scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ch_outputs  [get_ports {scan_out[7]}]
set ch_names {}
foreach port [concat $ch_inputs $ch_outputs] { lappend ch_names [get_full_name $port] }
set_input_delay 0 -clock clk_smp $smp_inputs
set_input_delay 0 -clock clk_ch $ch_inputs
set_output_delay 0 -clock clk_smp $smp_outputs
set_output_delay 0 -clock clk_ch $ch_outputs

# The register port and the resets have no hold check in mission mode
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_smp_n rst_ch_n}]

# Loads set after the parasitics are timed only once they are read again
read_spef $::env(SPEF)

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [lindex $ends 0]
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Setup and hold at an input, as the model states them: the data's delay
# and the register's check against the clock's delay from its pin
proc flat_input {port check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [worst_end -${edge}_from [get_ports $port] -path_delay $delay]
  if {$path_end eq ""} { return "" }
  set data [ps [$path_end data_arrival_time]]
  set clock [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  return [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
}

# Clock-to-output from the clock's edge at its pin
proc flat_output {port delay edge} {
  set path_end [worst_end -${edge}_to [get_ports $port] -path_delay $delay -unconstrained]
  if {$path_end eq ""} { return "" }
  return [ps [$path_end data_arrival_time]]
}

# ----------------------------------------------------------------------------
# Model beside flat timing
# ----------------------------------------------------------------------------
# OpenSTA writes the model without the derates, so each arc is held both to
# the block timed without them and to the block as sign-off times it. At the
# top the model instance takes the 5% cell derate like any cell, which scales
# its clock-to-output; its setup and hold are checks, which no cell derate
# reaches.
proc flat_figure {pin type edge} {
  switch -- $type {
    setup_rising { return [flat_input $pin setup $edge] }
    hold_rising  { return [flat_input $pin hold $edge] }
    rising_edge  { return [flat_output $pin max $edge] }
  }
  return ""
}

set timed {}
dict for {key value} $model {
  if {[lindex $key 2] in {setup_rising hold_rising rising_edge}} { lappend timed $key }
}
set signoff [dict create]
set earliest [dict create]
foreach key $timed {
  lassign $key pin clock type edge
  dict set signoff $key [flat_figure $pin $type $edge]
  if {$type eq "rising_edge"} { dict set earliest $key [flat_output $pin min $edge] }
}

# Every port the routed block times in mission mode has its arc
set failed 0
foreach port [concat $smp_inputs $ch_inputs] {
  set name [get_full_name $port]
  set clock [expr {$name in $ch_names ? "clk_ch" : "clk_smp"}]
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
  set clock [expr {$name in $ch_names ? "clk_ch" : "clk_smp"}]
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
  set derated [expr {$type eq "rising_edge" ? $value * 1.05 : $value}]
  set plain [dict get $nominal $key]
  set flat [dict get $signoff $key]
  if {$plain eq "" || $flat eq ""} {
    puts "FAIL $pin $check $edge: the model has an arc from $clock that the routed block lacks"
    set failed 1
    continue
  }
  set against_nominal [expr {$value - $plain}]
  set against_signoff [expr {$derated - $flat}]
  foreach {difference reference} [list $against_nominal nominal $against_signoff sign-off] {
    if {abs($difference) > $tolerance} {
      puts [format "FAIL %s %s %s against %s timing: %+.1f ps beyond %.1f ps" \
        $pin $check $edge $reference $difference $tolerance]
      set failed 1
    }
  }
  set early [expr {$type eq "rising_edge" ? [dict get $earliest $key] : ""}]
  lappend rows [list $pin $clock $check $edge $value $plain $derated $flat $early]

  set group [lindex [split $pin {_[}] 0]
  foreach index {0 1} difference [list $against_nominal $against_signoff] {
    set slot [list $group $check $index]
    if {![dict exists $worst $slot] || abs($difference) > abs([dict get $worst $slot])} {
      dict set worst $slot $difference
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Figures in ps. The derated model scales clock-to-output by 1.05, and the
# earliest change is the block's own, which the model does not carry.
puts ""
puts [format "%-18s %-8s %-16s %-5s %8s %8s %9s %9s %9s" \
  port clock check edge model nominal "model+5%" sign-off earliest]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row pin clock check edge value plain derated flat early
  puts [format "%-18s %-8s %-16s %-5s %8.1f %8.1f %9.1f %9.1f %9s" $pin $clock $check $edge \
    $value $plain $derated $flat [expr {$early eq "" ? "" : [format %.1f $early]}]]
}

puts ""
puts [format "%-10s %-16s %18s %18s" group check "against nominal" "against sign-off"]
foreach slot [lsort -unique [lmap slot [dict keys $worst] {lrange $slot 0 1}]] {
  puts [format "%-10s %-16s %+18.1f %+18.1f" {*}$slot \
    [dict get $worst [list {*}$slot 0]] [dict get $worst [list {*}$slot 1]]]
}
puts ""
puts [format "compare_views %s: %d model arcs against the routed block, tolerance %.1f ps" \
  $corner [llength $timed] $tolerance]

if {$failed} {
  puts "COMPARE VIEWS FAIL"
  exit 1
}
puts "COMPARE VIEWS PASS"
