# ============================================================================
# clock.tcl : clock tree preparation ahead of tree synthesis
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, the trees route on M5 at
# about 19.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, clocked
# well ahead of the flops. Take them off before the tree is built and hang
# them on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "clock: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# ----------------------------------------------------------------------------
# Sample clock root
# ----------------------------------------------------------------------------
# The sample clock's AO222 select stands at the pin, some 65 um from the
# tree's centre, and is too weak for that trunk. A BUFx16f beside it takes
# over the root net.
set block       [ord::get_db_block]
set select      [$block findInst smp_clock_controller.clock_select]
set select_out  [$select findITerm Y]
set root_net    [$select_out getNet]
set select_net  [odb::dbNet_create $block smp_clock_select]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] smp_clock_root_buffer]
$select_out disconnect
$select_out connect $select_net
[$root_buffer findITerm A] connect $select_net
[$root_buffer findITerm Y] connect $root_net
$select_net setSigType CLOCK
lassign [$select getLocation] select_x select_y
$root_buffer setLocation $select_x [expr {$select_y - [[$select getMaster] getHeight]}]
$root_buffer setPlacementStatus PLACED
utl::info FLW 924 "clock: [$root_buffer getName] drives [$root_net getName]"

# ----------------------------------------------------------------------------
# Threshold voltage of the clock path
# ----------------------------------------------------------------------------
# The controllers' clock selects and every clock gate are kit cells
# instantiated in RVT. On the clock path they take their SLVT twins, of the
# same footprint and function, as do the tree's buffers (cts.mk).
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx1|AO222x2)_ASAP7_75t_R$} $master -> base]} continue
  if {$base eq "AO222x2" && ![string match *clock_select [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  incr swapped
}
utl::info FLW 925 "clock: $swapped clock selects and gates in SLVT"
