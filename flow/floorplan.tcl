# ============================================================================
# floorplan.tcl : macro placement, channels and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set history [macros_of fakeram_256x64]
set header  [macros_of fakeram_256x128]
set state   [macros_of fakeram7_64x256]
set buffer  [macros_of fakeregfile_64x64]
if {[llength $history] != 8 || [llength $header] != 2 || [llength $state] != 1 || [llength $buffer] != 1} {
  utl::error FLW 901 "expected 8 history, 2 header, 1 state and 1 buffer macro, found [llength $history], [llength $header], [llength $state], [llength $buffer]"
}

# Macro origins step by a site in x and by 2.16 um in y, which is eight rows
# and 45 M4 tracks, so that each macro sits on the row grid with its M4 pins
# on tracks. A macro flush with the east edge rounds down, all others up.
proc place_on_grid {name x y orientation {rounding ceil}} {
  upvar core_left core_left core_bottom core_bottom site_width site_width row_height row_height
  set y_step [expr {8 * $row_height}]
  set x [expr {$core_left + [tcl::mathfunc::$rounding [expr {($x - $core_left) / $site_width - 1e-6}]] * $site_width}]
  set y [expr {$core_bottom + ceil(($y - $core_bottom) / $y_step - 1e-6) * $y_step}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

proc channel {x1 y1 x2 y2 density} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $density
}

# Sizes and channels (um)
set history_width  16.72
set history_height 42.0
set header_width   16.72
set header_height  84.0
set state_width    33.25
set state_height   46.8
set buffer_height  28.0
set pair_channel   20.0
set header_channel 20.0
set state_channel  30.0
set north_band     14.0
set min_row        14.0
set channel_density 50.0

# ----------------------------------------------------------------------------
# Symbol history, south-west
# ----------------------------------------------------------------------------
# Four mirrored pairs, two by two, flush with the south and west core edges.
# Each pair turns its pins towards a shared channel for its merge and tap
# logic, and neighbouring pairs stand back to back.
set pair_width [expr {2 * $history_width + $pair_channel}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_left + ($pair % 2) * $pair_width}]
  set y [expr {$core_bottom + ($pair / 2) * $history_height}]
  place_on_grid [lindex $history [expr {2 * $pair}]] $x $y MY
  place_on_grid [lindex $history [expr {2 * $pair + 1}]] [expr {$x + $history_width + $pair_channel}] $y R0
}
set history_right [expr {$core_left + 2 * $pair_width}]
set history_top   [expr {$core_bottom + 2 * $history_height}]
for {set column 0} {$column < 2} {incr column} {
  set x [expr {$core_left + $column * $pair_width + $history_width}]
  channel $x $core_bottom [expr {$x + $pair_channel}] $history_top $channel_density
}

# ----------------------------------------------------------------------------
# Header store, east
# ----------------------------------------------------------------------------
# Mirrored about a shared pin channel, flush with the east and south edges
set header_left [expr {$core_right - 2 * $header_width - $header_channel}]
place_on_grid [lindex $header 0] $header_left $core_bottom MY
place_on_grid [lindex $header 1] [expr {$core_right - $header_width}] $core_bottom R0 floor
channel [expr {$header_left + $header_width}] $core_bottom \
  [expr {$core_right - $header_width}] [expr {$core_bottom + $header_height}] $channel_density

# ----------------------------------------------------------------------------
# Crossing buffer, north centre
# ----------------------------------------------------------------------------
# Just east of the clock pins, with its pins towards input capture and
# pairing, below the band of port registers
set centre     [expr {($core_left + $core_right) / 2.0}]
set buffer_y   [expr {$core_top - $north_band - $buffer_height}]
place_on_grid [lindex $buffer 0] [expr {$centre + 4.0}] $buffer_y R0

# ----------------------------------------------------------------------------
# Channel state, centre
# ----------------------------------------------------------------------------
# Its 521 pins face a wide channel towards the history macros
set state_left   [expr {$history_right + $state_channel}]
set state_bottom [expr {min(($core_bottom + $core_top - $state_height) / 2.0, $buffer_y - 8.0 - $state_height)}]
place_on_grid [lindex $state 0] $state_left $state_bottom R0
channel $history_right $state_bottom $state_left [expr {$state_bottom + $state_height}] $channel_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Rows between macros, or between a macro and the core edge, must be long
# enough to hold taps.
set state_right [expr {$state_left + $state_width}]
if {$header_left - $state_right < $min_row} {
  utl::error FLW 902 "core too narrow: [format %.2f [expr {$header_left - $state_right}]] um between the state RAM and the header store"
}
if {$buffer_y < $history_top || $state_bottom < $core_bottom + $min_row} {
  utl::error FLW 903 "core too low for the crossing buffer and the state RAM"
}

