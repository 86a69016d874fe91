# ============================================================================
# scan_fault.tcl : placed database with a shortened scan chain
# ============================================================================

# Follows chain 3 from scan_in[3] for 500 flops and feeds the next flop's SI
# from scan_in[3] again, so the chain loses its first 500 flops.
read_db $::env(ODB)
set block [ord::get_db_block]
set head_net [[$block findBTerm scan_in\[3\]] getNet]

set net $head_net
for {set hop 0} {$hop < 500} {incr hop} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next [[$iterm getInst] findITerm QN]
      break
    }
  }
  if {$next eq ""} { error "chain 3 ends after $hop flops" }
  set net [$next getNet]
}

foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $head_net
    break
  }
}

write_db $::env(FAULTY)
