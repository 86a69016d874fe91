# ============================================================================
# clock_roots.tcl : clock controllers and scan clock feed at the pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Fixed cells on free sites
# ----------------------------------------------------------------------------
# Cells fixed here take the orientation of their row, so that their rails
# meet the grid, and the nearest site that no placed cell covers.
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_site {row x width} {
  set box  [$row getBBox]
  set step [[$row getSite] getWidth]
  set y    [$box yMin]
  set x    [expr {[$box xMin] + max(0, min(($x - [$box xMin]) / $step, ([$box xMax] - $width - [$box xMin]) / $step)) * $step}]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set clear 1
      foreach taken $::fixed_boxes {
        lassign $taken x_min y_min x_max y_max
        if {$x_min < $candidate + $width && $x_max > $candidate && $y_min < $y + [[$row getSite] getHeight] && $y_max > $y} {
          set clear 0
          break
        }
      }
      if {$clear} { return $candidate }
    }
  }
  return ""
}

proc place_fixed {inst x y} {
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
  }
  set best ""
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 40] {
    lassign $entry distance row
    if {$best ne "" && $distance >= [lindex $best 0]} break
    set site_x [free_site $row $x $width]
    if {$site_x eq ""} continue
    set cost [expr {$distance + abs($site_x - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $site_x] }
  }
  if {$best eq ""} { utl::error FLW 906 "no free site near [$inst getName]" }
  lassign $best cost row site_x
  set site_y [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + [[$inst getMaster] getHeight]}]]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------
# Every controller cell on a clock path, from the port to the tree's root
# net, stands in the second row below its clock pin. The controller's own
# flops are left to the placer.
proc clock_path_cells {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match *clock_controller.* [$inst getName]] || $inst in $found} continue
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

set controller_y [expr {[$core yMax] - 2 * $row_height}]
set controller_cells {}
foreach clock {clk_smp clk_ch} {
  set cells [clock_path_cells $clock]
  if {![llength $cells]} { utl::error FLW 905 "no clock controller cell behind $clock" }
  lassign [pin_centre $clock] pin_x
  foreach inst $cells {
    place_fixed $inst $pin_x $controller_y
    lappend controller_cells $inst
  }
  utl::info FLW 907 "clock: [llength $cells] controller cells fixed below $clock"
}

# ----------------------------------------------------------------------------
# Scan clock feed
# ----------------------------------------------------------------------------
# scan_clk enters on the west edge and drives the controllers' scan selects
# at the north centre, about 200 um away. Its slew limit binds in shift, so
# the net is cut into stretches of about 50 um by fixed buffers.
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set feed_net    [[$block findBTerm scan_clk] getNet]
set loads {}
foreach iterm [$feed_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {![llength $loads]} { utl::error FLW 908 "scan_clk drives nothing" }

set target_x 0
set target_y 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set target_x [expr {$target_x + $x / [llength $loads]}]
  set target_y [expr {$target_y + $y / [llength $loads]}]
}
lassign [pin_centre scan_clk] start_x start_y
set length [expr {abs($target_x - $start_x) + abs($target_y - $start_y)}]
set stretches [expr {max(1, int(ceil($length / (50.0 * $dbu))))}]

foreach iterm $loads { $iterm disconnect }
for {set stage 0} {$stage < $stretches} {incr stage} {
  set fraction [expr {$stage == 0 ? 0.02 : double($stage) / $stretches}]
  set buffer [odb::dbInst_create $block $feed_master scan_clk_feed_buffer_$stage]
  [$buffer findITerm A] connect $feed_net
  set feed_net [odb::dbNet_create $block scan_clk_feed_$stage]
  [$buffer findITerm Y] connect $feed_net
  place_fixed $buffer [expr {round($start_x + $fraction * ($target_x - $start_x))}] \
    [expr {round($start_y + $fraction * ($target_y - $start_y))}]
}
foreach iterm $loads { $iterm connect $feed_net }
utl::info FLW 909 "clock: scan_clk fed over $stretches buffers for [format %.0f [expr {$length / double($dbu)}]] um"

global_connect
