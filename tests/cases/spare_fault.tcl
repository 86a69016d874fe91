# ============================================================================
# spare_fault.tcl : database with one spare-cell cluster removed
# ============================================================================

# The cluster taken out is the one whose loss leaves some register farthest
# from a spare: for each register the nearest and second nearest tie cells
# are found, and the cluster of the nearest loses its registers to the
# second. Interior clusters would not do, since their four neighbours 20 um
# away still reach their whole square; the worst ones stand by the core edge
# or a macro.
read_db $::env(ODB)
set block [ord::get_db_block]

set ties {}
set registers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    lappend ties [concat $point $cluster]
  } elseif {![string match spare_* [$inst getName]] && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    lappend registers $point
  }
}
if {[llength $ties] < 2} { error "fewer than two spare clusters" }

set loss [dict create]
foreach register $registers {
  lassign $register x y
  set best inf
  set second inf
  foreach tie $ties {
    lassign $tie tx ty cluster
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best} {
      set second $best
      set best $distance
      set nearest $cluster
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $loss $nearest] || $second > [dict get $loss $nearest]} { dict set loss $nearest $second }
}
set victim [lindex [lsort -stride 2 -index 1 -real -decreasing $loss] 0]

# Cluster and its tie net. The flow marks them dont_touch, which odb will
# not destroy, so the mark is cleared first.
set tie_net [$block findNet spare_${victim}_tie_lo]
$tie_net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${victim}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $tie_net
puts [format "spare_fault: cluster %d removed, %d cells, its registers %.1f um from the next tie" \
  $victim $removed [expr {[dict get $loss $victim] / double([$block getDbUnitsPerMicron])}]]
write_db $::env(FAULTY)
