# ============================================================================
# shift.sdc : scan load and unload at 10 ns
# ============================================================================

# The functional clocks still run the clock controllers' own flops
source constraints/clocks.sdc
source constraints/scan_clock.sdc

# Shift mode clocks every chain from scan_clk and selects the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl

# Scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Every flop that samples the channelizer bus is a scan flop, which takes
# its scan input in shift, so the bus has no timed path here. It is held at
# 0 so that it needs no budget.
set_case_analysis 0 [get_ports {ch_valid ch_chan[*] ch_i[*] ch_q[*]}]

# The timing-recovery outputs toggle with the shift and the partition that
# receives them ignores them while test_mode is high. They are bounded to
# one scan_clk period, and their hold check has no meaning.
set_output_delay {*}$outside -max 2000 [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]
set_output_delay {*}$outside -min 0    [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]
set_max_delay 10000.0 -to [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]
set_false_path -hold -to [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]

source constraints/register_port.sdc
source constraints/resets.sdc
