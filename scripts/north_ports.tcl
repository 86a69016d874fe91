# ============================================================================
# north_ports.tcl : clock arrival and port slack of north port registers
# ============================================================================
# Usage: ODB=DATABASE [SPEF=FILE] CORNER=slow|fast MODE=func|capture OUT=FOLDER
#        openroad -no_splash -no_init -exit scripts/north_ports.tcl
# Without SPEF the wires are estimated from placement.

set limit_offset 80.0

read_db $::env(ODB)
source flow/views.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)
file mkdir $out

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set failed 0

proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

proc location {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc worst_slack {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# Clock arrival per register and domain mean
# ----------------------------------------------------------------------------
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival {}
set mean {}
foreach clock {clk_smp clk_ch} {
  if {![dict exists $latencies $clock]} {
    fail "$clock: no register reached"
    continue
  }
  set sum 0.0
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[dict get $corners $corner] * 1e12}]
    dict set arrival [get_full_name [$pin instance]] $time
    set sum [expr {$sum + $time}]
  }
  dict set mean $clock [expr {$sum / [dict size [dict get $latencies $clock]]}]
  puts [format "mean arrival %s %s %s: %.1f ps over %d registers" $mode $clock $corner \
    [dict get $mean $clock] [dict size [dict get $latencies $clock]]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# tr_valid is also gated by the clk_smp reset synchronizer, so that register
# has a row of its own.
set rows {}
foreach port [lsort -dictionary [lmap object [get_ports {ch_* tr_*}] { get_full_name $object }]] {
  set object [get_ports $port]
  if {[string match ch_* $port]} {
    set clock clk_ch
    set registers [get_cells -quiet -of_objects [get_fanout -from $object -endpoints_only -flat]]
  } else {
    set clock clk_smp
    set registers [get_cells -quiet -of_objects [get_fanin -to $object -startpoints_only -flat]]
  }
  if {![llength $registers]} {
    fail "$port: no port register found"
    continue
  }
  foreach register $registers {
    set name [get_full_name $register]
    if {![dict exists $arrival $name]} {
      fail "$port: $name has no $clock arrival"
      continue
    }
    lassign [location $register] x y
    set offset [expr {[dict get $arrival $name] - [dict get $mean $clock]}]
    if {[string match ch_* $port]} {
      set setup [worst_slack $object $register max]
      set hold  [worst_slack $object $register min]
    } else {
      set setup [worst_slack $register $object max]
      set hold  [worst_slack $register $object min]
    }
    if {$setup eq "" || $hold eq ""} {
      fail "$port: no timed path through $name"
      continue
    }
    set role [expr {[string match smp_reset_synchronizer.* $name] ? "reset gate" : "port register"}]
    lappend rows [list $port $name $clock $role $x $y [dict get $arrival $name] $offset $setup $hold]

    if {$setup < 0 || $hold < 0} {
      fail [format "%s: port slack %.1f ps setup, %.1f ps hold at %s" $port $setup $hold $name]
    }
    if {abs($offset) > $limit_offset} {
      fail [format "%s: %s arrives %.1f ps from the %s mean, over %.0f ps" $port $name $offset $clock $limit_offset]
    }
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set file [open $out/north_ports_${mode}_$corner.csv w]
puts $file "port,register,clock,role,x_um,y_um,arrival_ps,offset_ps,setup_slack_ps,hold_slack_ps"
foreach row $rows {
  lassign $row port name clock role x y time offset setup hold
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%.1f,%.1f,%.1f,%.1f" $port $name $clock $role $x $y $time $offset $setup $hold]
}
close $file

# ----------------------------------------------------------------------------
# Leaf buffers of both trees in the north band
# ----------------------------------------------------------------------------
# The band is drawn 40 um deep: the port registers reach about 32 um below
# the core top, under the 14 um kept clear above the crossing buffer.
set band_depth 40.0
set leaves {}
foreach clock {clk_smp clk_ch} {
  if {![dict exists $latencies $clock]} continue
  dict for {pin corners} [dict get $latencies $clock] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
      dict set leaves [get_full_name $cell] [list $clock $cell]
    }
  }
}
set file [open $out/north_band_${mode}_$corner.csv w]
puts $file "kind,name,clock,x_um,y_um"
dict for {name leaf} $leaves {
  lassign $leaf clock cell
  lassign [location $cell] x y
  if {$y >= $core_top - $band_depth} { puts $file [format "leaf buffer,%s,%s,%.3f,%.3f" $name $clock $x $y] }
}
foreach row $rows {
  lassign $row port name clock role x y
  puts $file [format "%s,%s,%s,%.3f,%.3f" $role $name $clock $x $y]
}
foreach port [get_ports {ch_* tr_* clk_smp clk_ch}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  puts $file [format "port,%s,,%.3f,%.3f" [get_full_name $port] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts $file [format "core,top,,%.3f,%.3f" [expr {[[$block getCoreArea] xMax] / double($dbu)}] $core_top]
close $file

set worst [lindex [lsort -real -index 8 $rows] 0]
puts [format "north ports %s %s: %d registers, worst setup slack %.1f ps at %s, worst hold slack %.1f ps, largest offset %.1f ps" \
  $mode $corner [llength $rows] [lindex $worst 8] [lindex $worst 0] [lindex [lsort -real -index 9 $rows] 0 9] \
  [tcl::mathfunc::max {*}[lmap row $rows { expr {abs([lindex $row 7])} }]]]

if {$failed} {
  puts "NORTH PORTS FAIL"
  exit 1
}
puts "NORTH PORTS PASS"
