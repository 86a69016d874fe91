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
