# ============================================================================
# grid_drop.tcl : static drop of a power grid attempt
# ============================================================================
# Usage: ODB=DATABASE POWER=instances.tsv OUT=FOLDER [GRID=flow/pdn.tcl] [IDEAL=LAYERS]
#        openroad -no_splash -no_init -exit scripts/grid_drop.tcl
# With GRID, the database's grid is ripped up and built again from that
# script, so that a grid can be judged on an existing placement. POWER holds
# each instance's power in watts (fifth column), as sign-off's power report
# writes it; the macros get the specification's assumed power on top.

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

if {[info exists ::env(GRID)]} {
  source $::env(GRID)
  pdngen -ripup
  source $::env(GRID)
  pdngen
}

# Kit resistance per square and per cut
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# IDEAL lists layers and cuts taken as lossless, to split the drop by layer
if {[info exists ::env(IDEAL)]} {
  foreach layer $::env(IDEAL) { [$tech findLayer $layer] setResistance 1e-6 }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set file [open $::env(POWER)]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set watts([lindex $fields 0]) [lindex $fields 5]
}
close $file

set assumed {fakeram_256x64 3e-3 fakeregfile_64x64 3e-3 fakeram_256x128 5e-3 fakeram7_64x256 5e-3}
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[info exists watts($name)]} {
    set power $watts($name)
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 940 "no power figure for macro $name"
  } else {
    set power 0.0
    incr missing
  }
  if {[dict exists $assumed $master]} { set power [expr {$power + [dict get $assumed $master]}] }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
puts [format "grid_drop: %.2f mW over the instances, %d without a figure" [expr {$total * 1e3}] $missing]

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------
# Bump (i, j) stands at x = 25 + 50 i, y = 25 + 50 j on the chip's lattice,
# VDD where i + j is even. Every vertical M9 strap of its rail whose centre
# lies under the 16 um pad is fed at the pad's centre and 6 um above and below.
proc pad_feeds {net_name} {
  set block [ord::get_db_block]
  set found {}
  for {set i 0} {$i < 5} {incr i} {
    for {set j 0} {$j < 3} {incr j} {
      if {(($i + $j) % 2 ? "VSS" : "VDD") ne $net_name} continue
      set bump_x [expr {25.0 + 50 * $i}]
      set bump_y [expr {25.0 + 50 * $j}]
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} continue
          set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
          if {abs($centre - $bump_x) > 8.0} continue
          foreach offset {-6 0 6} { lappend found [list $centre [expr {$bump_y + $offset}]] }
        }
      }
    }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
}

# The solver feeds a net over its block pins, so the pins give way to the feeds
set failed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set feeds [pad_feeds $net_name]
  if {![llength $feeds]} { utl::error FLW 941 "no M9 strap of $net_name under any of its pads" }
  foreach feed $feeds {
    lassign $feed x y
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * 1000)}] [expr {round(($y - 0.8) * 1000)}] \
      [expr {round(($x + 0.8) * 1000)}] [expr {round(($y + 0.8) * 1000)}]
  }
  $pin setPlacementStatus FIRM
  puts "grid_drop: $net_name fed at [llength $feeds] points"
  analyze_power_grid -net $net_name -voltage_file $::env(OUT)/$net_name.voltage.csv
}
