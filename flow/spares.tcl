# ============================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ============================================================================

# Clusters stand on a regular grid over the standard-cell area, each in one
# row beside its own tie cell. Every input is tied low and every output is
# left open. The gates are dont_touch, so repair and resizing leave them;
# the flop is not, since a dont_touch flop stops the tree builder, and with
# its clock tied low no repair ever reaches it.
set spare_pitch   20.0
set spare_cells {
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

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro keeps its 2 um halo and 2 um more for its pins' access. The
# soft-blocked channels between macros may hold clusters on the strip that
# this leaves in their middle.
set keepout [expr {round(4.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                         [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

set cluster_width $site_width
foreach {kind master_name} $spare_cells {
  incr cluster_width [[$db findMaster $master_name] getWidth]
  incr cluster_width $site_width
}
incr cluster_width [$tie_master getWidth]

proc clear_of {x1 y1 x2 y2 keepouts} {
  foreach box $keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# A cluster stands at its grid point, or at the nearest clear place within
# half a pitch along its row.
set pitch [expr {round($spare_pitch * $dbu)}]
set cluster 0
set skipped 0
set untouched {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set start [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set left ""
    for {set shift 0} {$shift <= $pitch / 2} {incr shift $site_width} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {$candidate < [$core xMin] || $candidate + $cluster_width > [$core xMax]} continue
        if {[clear_of $candidate $row_y [expr {$candidate + $cluster_width}] [expr {$row_y + $row_height}] $keepouts]} {
          set left $candidate
          break
        }
      }
      if {$left ne ""} break
    }
    if {$left eq ""} {
      incr skipped
      continue
    }

    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $left $row_y
    $tie setPlacementStatus PLACED
    lappend untouched $tie
    set cursor [expr {$left + [$tie_master getWidth] + $site_width}]

    foreach {kind master_name} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      if {$kind ne "dff"} { lappend untouched $inst }
      set cursor [expr {$cursor + [$master getWidth] + $site_width}]
    }
    lappend untouched $tie_net
    incr cluster
  }
}
if {$cluster == 0} { utl::error FLW 976 "spares: no grid point clear of the macros" }
utl::info FLW 977 "spares: $cluster clusters of [expr {[llength $spare_cells] / 2}] cells at [format %.0f $spare_pitch] um pitch, $skipped grid points in keep-outs"

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $untouched { $object setDoNotTouch 1 }
