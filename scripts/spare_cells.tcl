# ============================================================================
# spare_cells.tcl : spare-cell clusters, their reach and completeness
# ============================================================================
# Usage: ODB=DATABASE [OUT=DIRECTORY]
#        openroad -no_splash -no_init -threads 2 -exit scripts/spare_cells.tcl

# 20 um from the grid, 3 um for half a cluster row, 1 um for legalization
set limit_distance 24.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dbu2 [expr {double($dbu) ** 2}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Spares, registers and cell totals
# ----------------------------------------------------------------------------
# Cells and area are counted as in flow/report_timing.tcl: macros in, taps,
# fill and decap out.
set cells 0
set area 0.0
set failed 0
set registers {}
set spares [dict create]
set types {nand2 nor2 inv ao21 oa21 xor2 buf_2 buf_4 dff tie}
foreach type $types {
  dict set type_count $type 0
  dict set type_area $type 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  incr cells
  set cell_area [expr {[$master getWidth] * double([$master getHeight])}]
  set area [expr {$area + $cell_area}]
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(.+)$} $name -> cluster kind]} {
    dict set spares $cluster $kind $inst
    regsub {_[01]$} $kind {} type
    if {$type ni $types} {
      puts "FAIL $name: unknown spare kind $kind"
      set failed 1
      continue
    }
    dict incr type_count $type
    dict set type_area $type [expr {[dict get $type_area $type] + $cell_area}]
    lappend type_points($type) [concat [centre $inst] [list $name]]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    lappend registers [concat [centre $inst] [list $name]]
  }
}

set spare_cells 0
set spare_area 0.0
puts "spare type   cells   area um2"
foreach type $types {
  set count [dict get $type_count $type]
  incr spare_cells $count
  set spare_area [expr {$spare_area + [dict get $type_area $type]}]
  puts [format "  %-7s %8d %10.2f" $type $count [expr {[dict get $type_area $type] / $dbu2}]]
}
puts [format "  %-7s %8d %10.2f" all $spare_cells [expr {$spare_area / $dbu2}]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "spares are %.2f%% of %d cells and %.2f%% of %.0f um2 cell area" \
  [expr {100.0 * $spare_cells / $cells}] $cells [expr {100.0 * $spare_area / $area}] [expr {$area / $dbu2}]]
puts [format "utilization %.1f%% with spares, %.1f%% without" \
  [expr {100.0 * $area / $core_area}] [expr {100.0 * ($area - $spare_area) / $core_area}]]

if {$spare_cells == 0} {
  puts "FAIL no spare cells in $::env(ODB)"
  puts "SPARE CELLS FAIL"
  exit 1
}
if {[llength $registers] == 0} {
  puts "FAIL no registers in $::env(ODB)"
  puts "SPARE CELLS FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Cluster completeness
# ----------------------------------------------------------------------------
set spare_kinds {
  tie     TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  ao21    AO21x1_ASAP7_75t_R
  oa21    OA21x2_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  buf_2   BUFx2_ASAP7_75t_R
  buf_4   BUFx4_ASAP7_75t_R
  dff     DFFHQNx1_ASAP7_75t_R
}
set incomplete 0
foreach cluster [lsort -integer [dict keys $spares]] {
  set members [dict get $spares $cluster]
  set tie_net [$block findNet spare_${cluster}_tie_lo]
  set faults {}
  if {$tie_net eq "NULL"} {
    lappend faults "no net spare_${cluster}_tie_lo"
  } elseif {[dict exists $members tie] && [[[dict get $members tie] findITerm L] getNet] ne $tie_net} {
    lappend faults "spare_${cluster}_tie does not drive spare_${cluster}_tie_lo"
  }
  foreach {kind master_name} $spare_kinds {
    if {![dict exists $members $kind]} {
      lappend faults "spare_${cluster}_$kind missing"
      continue
    }
    set inst [dict get $members $kind]
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend faults "spare_${cluster}_$kind is [[$inst getMaster] getName], not $master_name"
    }
    if {$kind eq "tie" || $tie_net eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[$iterm getNet] ne $tie_net} { lappend faults "spare_${cluster}_$kind/[$mterm getName] not tied" }
    }
  }
  if {[llength $faults]} {
    puts "FAIL cluster $cluster incomplete: [join $faults {; }]"
    incr incomplete
    set failed 1
  }
}
# The flow numbers clusters from 0 without gaps, so a gap is a lost cluster.
# The reach alone misses one lost from the middle of the grid, whose four
# neighbours still cover its registers.
set clusters [dict size $spares]
set numbers [lsort -integer [dict keys $spares]]
set unused {}
for {set cluster 0} {$cluster < [lindex $numbers end]} {incr cluster} {
  if {![dict exists $spares $cluster]} { lappend unused $cluster }
}
puts "clusters $clusters, complete [expr {$clusters - $incomplete}], incomplete $incomplete,\
  numbers unused [expr {[llength $unused] ? [join $unused { }] : {none}}]"
if {[llength $unused]} {
  puts "FAIL clusters missing from the grid: [join $unused { }]"
  set failed 1
}

# ----------------------------------------------------------------------------
# Nearest point search
# ----------------------------------------------------------------------------
# Points go into square buckets, and the search walks rings of buckets
# outward until no farther ring can hold a closer point.
set bucket [expr {20 * $dbu}]
set rings [expr {max([$core dx], [$core dy]) / $bucket + 2}]

proc bucketed {points} {
  global bucket
  set buckets [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr {$x / $bucket}] [expr {$y / $bucket}]" $point
  }
  return $buckets
}

proc nearest {buckets x y} {
  global bucket rings
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  set best ""
  set best_distance inf
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set edge [expr {abs($i - $column) == $ring}]
      set step [expr {$edge ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![dict exists $buckets "$i $j"]} continue
        foreach point [dict get $buckets "$i $j"] {
          lassign $point px py name
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
          }
        }
      }
    }
    if {$best_distance <= $ring * $bucket} break
  }
  return [list $best_distance $best]
}

# ----------------------------------------------------------------------------
# Farthest register from each spare type
# ----------------------------------------------------------------------------
set started [clock milliseconds]
set csv {}
foreach type $types {
  if {![info exists type_points($type)]} {
    puts "FAIL $type: no spare of this type"
    set failed 1
    continue
  }
  set buckets [bucketed $type_points($type)]
  set worst -1
  foreach register $registers {
    lassign $register x y name
    lassign [nearest $buckets $x $y] distance spare
    if {$distance > $worst} {
      set worst $distance
      set worst_register $name
      set worst_spare $spare
    }
  }
  set worst [expr {double($worst) / $dbu}]
  puts [format "reach %-6s %6.1f um from %s to %s" $type $worst $worst_register $worst_spare]
  if {$worst > $limit_distance} {
    puts [format "FAIL %s: register %s is %.1f um from the nearest %s, over %.0f um" \
      $type $worst_register $worst $type $limit_distance]
    set failed 1
  }
  lappend csv [list $type [dict get $type_count $type] [format %.2f [expr {[dict get $type_area $type] / $dbu2}]] \
    [format %.1f $worst] $worst_register $worst_spare]
}
puts [format "reach of %d registers measured in %.1f s" [llength $registers] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

# ----------------------------------------------------------------------------
# Clusters per unit
# ----------------------------------------------------------------------------
# A register's unit is the scope of its name, one level deep, or two for
# the pipeline and the correlator bank. Bit indices are dropped.
set split_units {pipeline bank}

proc unit_of {name} {
  global split_units
  regsub {\$.*$} $name {} scope
  regsub -all {\\\[[0-9]+\\\]} $scope {} scope
  set parts [split $scope .]
  if {[llength $parts] < 2} { return top }
  set depth [expr {[lindex $parts 0] in $split_units && [llength $parts] > 2 ? 2 : 1}]
  return [join [lrange $parts 0 $depth-1] .]
}

foreach register $registers {
  dict incr unit_registers [unit_of [lindex $register 2]]
}
set register_buckets [bucketed $registers]
foreach cluster [dict keys $spares] {
  set sum_x 0
  set sum_y 0
  set members [dict values [dict get $spares $cluster]]
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lassign [nearest $register_buckets [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance register
  dict incr unit_clusters [unit_of $register]
}
puts "unit                        registers  clusters"
foreach unit [lsort [dict keys $unit_registers]] {
  set count [expr {[dict exists $unit_clusters $unit] ? [dict get $unit_clusters $unit] : 0}]
  puts [format "  %-26s %9d %9d" $unit [dict get $unit_registers $unit] $count]
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
if {[info exists ::env(OUT)]} {
  file mkdir $::env(OUT)
  set file [open $::env(OUT)/spare_cells.csv w]
  puts $file "type,cells,area_um2,largest_distance_um,register,nearest_spare,limit_um"
  foreach line $csv { puts $file [join [concat $line $limit_distance] ,] }
  close $file
}

if {$failed} {
  puts "SPARE CELLS FAIL"
  exit 1
}
puts "SPARE CELLS PASS"
