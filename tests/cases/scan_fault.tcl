# ============================================================================
# scan_fault.tcl : placed database with a shortened scan chain
# ============================================================================

# Follows chain 3 from scan_in[3] for 500 flops and feeds the next flop's SI
# from scan_in[3] again, so the chain loses its first 500 flops.
read_db $::env(ODB)
set block [ord::get_db_block]

# The scan input pin that a net reaches, directly or through buffers (the
# port buffer, repair buffers on a long hop)
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set found [scan_input [[$inst findITerm Y] getNet]]
    if {$found ne ""} { return $found }
  }
  return ""
}

set first [scan_input [[$block findBTerm scan_in\[3\]] getNet]]
if {$first eq ""} { error "scan_in\[3\] reaches no scan input" }
set head_net [$first getNet]

set net $head_net
for {set hop 0} {$hop < 500} {incr hop} {
  set input [scan_input $net]
  if {$input eq ""} { error "chain 3 ends after $hop flops" }
  set net [[[$input getInst] findITerm QN] getNet]
}

set input [scan_input $net]
if {$input eq ""} { error "chain 3 ends after 500 flops" }
$input disconnect
$input connect $head_net

write_db $::env(FAULTY)
