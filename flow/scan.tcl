# ============================================================================
# scan.tcl : scan flop replacement and chain stitching by location
# ============================================================================

# scan_replace crashes on asap7, so this works on the database directly. It
# runs twice: before placement it swaps the flops, and after global placement
# it stitches the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

# Flops that stay out of the chains: both stages of the reset synchronizers
# (they have no scan twin), the first stage of every synchronizer, and the
# clock controllers' own flops, which run on the free functional clock.
set ::unscanned_patterns {*.first_stage* *_clock_controller.*}

proc unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 910 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set placed [expr {[llength $flops] > 0 && [[lindex $flops 0] isPlaced]}]

if {!$placed} {
  # ==========================================================================
  # Scan flop replacement
  # ==========================================================================
  # DFFHQNxN becomes SDFHxN of the same threshold voltage. The twin has extra
  # pins, so each flop is rebuilt under its own name.
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    if {[unscanned $name]} continue
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { utl::error FLW 911 "no scan twin for $master_name" }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 912 "scan: $swapped flops replaced by scan flops"

} else {
  # ==========================================================================
  # Chain stitching
  # ==========================================================================
  # Chains 0 to 6 hold the clk_smp flops in seven horizontal bands of equal
  # count, chain 7 the clk_ch flops. Each chain runs east along the lower half
  # of its band and back west along the upper half, so both of its ends lie
  # near the scan pins on the west edge.
  set chain_count 8
  set domains {}
  foreach clock {clk_smp clk_ch} {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domains [sta::sta_to_db_inst $cell] $clock
    }
  }

  set members {clk_smp {} clk_ch {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domains $inst]} { utl::error FLW 913 "scan flop [$inst getName] has no functional clock" }
    lassign [$inst getLocation] x y
    dict lappend members [dict get $domains $inst] [list $inst $x $y]
  }

  proc snake {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    return [concat $outward $homeward]
  }

  set chains {}
  set smp_flops [lsort -integer -index 2 [dict get $members clk_smp]]
  set band_size [expr {int(ceil([llength $smp_flops] / 7.0))}]
  for {set chain 0} {$chain < 7} {incr chain} {
    set band [lrange $smp_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    lappend chains $chain clk_smp [snake $band]
  }
  lappend chains 7 clk_ch [snake [dict get $members clk_ch]]

  # Connections, head from scan_in and tail to scan_out. Every hop passes QN
  # to SI, so a chain inverts the data once per flop.
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  # Every scan port gets a buffer of its own, as every port that switches,
  # put on its chain's end flop for legalization to move.
  set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  proc port_buffer {master name input flop} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    return $output
  }

  foreach {chain clock flops} $chains {
    set previous [port_buffer $port_master scan_in_buffer_$chain [port_net scan_in\[$chain\]] [lindex $flops 0 0]]
    foreach entry $flops {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    # scan_out is tied low in the RTL, and its tie cell goes once unused
    set tail [$block findBTerm scan_out\[$chain\]]
    set tie_net [$tail getNet]
    $tail disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    set buffered [port_buffer $port_master scan_out_buffer_$chain $previous [lindex $flops end 0]]
    $tail connect $buffered

    puts $report "chain $chain $clock length [llength $flops] inversions [llength $flops]"
    foreach entry $flops { puts $report "  [[lindex $entry 0] getName]" }
    utl::info FLW 914 "scan: chain $chain in $clock, [llength $flops] flops"
  }
  close $report

  # Port buffers from this stage need their supplies too
  global_connect
}
