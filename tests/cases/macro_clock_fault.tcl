# ============================================================================
# macro_clock_fault.tcl : database with one macro clocked early
# ============================================================================
# The first header-store macro's own clock buffer is hung three tree levels
# higher than the flow put it. The macro then sees the clock well ahead of
# every register, while the registers' own spread stays about as it was.
read_db $::env(ODB)
set block  [ord::get_db_block]
set macro  [$block findInst {bank.u_store.g_macro\[0\].u_sram.macro}]
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
}

set tap [[$buffer findITerm A] getNet]
for {set level 0} {$level < 3} {incr level} {
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set tap [[$driver findITerm A] getNet]
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $tap
write_db $::env(FAULTY)
