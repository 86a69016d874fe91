# ============================================================================
# port_timing.tcl : mission-mode timing at the block's ports
# ============================================================================
# Needs the database, one corner's libraries and its parasitics loaded, and
# ::timing_view set. Every port is timed from its own clock's pin edge with
# zero external delay and no uncertainty, which the top level adds.

set ::clock_tree_built 1
source constraints/clocks.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
source constraints/environment.sdc
set_propagated_clock [all_clocks]

# Ports by clock
set smp_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_smp_n}]
set ch_inputs   [get_ports {ch_valid ch_chan[*] ch_i[*] ch_q[*] rst_ch_n}]
set smp_outputs [get_ports {tr_* reg_rdata[*] reg_ack scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ch_outputs  [get_ports {scan_out[7]}]
set ch_names {}
foreach port [concat $ch_inputs $ch_outputs] { lappend ch_names [get_full_name $port] }
set_input_delay 0 -clock clk_smp $smp_inputs
set_input_delay 0 -clock clk_ch $ch_inputs
set_output_delay 0 -clock clk_smp $smp_outputs
set_output_delay 0 -clock clk_ch $ch_outputs

# The register port and the resets have no hold check in mission mode
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_smp_n rst_ch_n}]

proc port_clock {name} {
  return [expr {$name in $::ch_names ? "clk_ch" : "clk_smp"}]
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} { return "" }
  return [lindex $ends 0]
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# Setup and hold at an input, as a model states them: the data's delay
# and the register's check against the clock's delay from its pin
proc flat_input {port check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set path_end [worst_end -${edge}_from [get_ports $port] -path_delay $delay]
  if {$path_end eq ""} { return "" }
  set data [ps [$path_end data_arrival_time]]
  set clock [ps [$path_end target_clk_delay]]
  set margin [ps [$path_end margin]]
  return [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
}

# Clock-to-output from the clock's edge at its pin
proc flat_output {port delay edge} {
  set path_end [worst_end -${edge}_to [get_ports $port] -path_delay $delay -unconstrained]
  if {$path_end eq ""} { return "" }
  return [ps [$path_end data_arrival_time]]
}
