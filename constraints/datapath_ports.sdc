# ============================================================================
# datapath_ports.sdc : channelizer input and timing-recovery output budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# Channelizer in, clk_ch
set outside [at_mean_arrival clk_ch]
set_input_delay {*}$outside -max 400 [get_ports {ch_valid ch_chan[*] ch_i[*] ch_q[*]}]
set_input_delay {*}$outside -min 0   [get_ports {ch_valid ch_chan[*] ch_i[*] ch_q[*]}]

# To timing recovery, clk_smp
set outside [at_mean_arrival clk_smp]
set_output_delay {*}$outside -max 470 [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]
set_output_delay {*}$outside -min 0   [get_ports {tr_valid tr_chan[*] tr_i[*] tr_q[*] tr_frame_start tr_header_mode[*] tr_lock}]
