# ============================================================================
# register_port.sdc : asynchronous four-phase register port
# ============================================================================

# Nominal port timing, referred to clk_smp
set_input_delay 0 -clock clk_smp [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock clk_smp [get_ports {reg_rdata[*]}]
set_output_delay 0 -clock clk_smp -max [get_ports reg_ack]

# reg_req is asynchronous and enters a two-stage synchronizer. Its wire to
# the first stage is held within one clk_smp period so that the stage sees
# a clean edge, and its hold check has no meaning.
set_max_delay 1033.4 -ignore_clock_latency -from [get_ports reg_req]
set_false_path -hold -from [get_ports reg_req]

# Address, write flag and write data are stable from 2 ns before reg_req
# rises until reg_ack falls, and are used only after the synchronized
# request. Any path under 2 ns has settled before it is sampled, and no
# hold check applies.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set_false_path -hold -from [get_ports {reg_write reg_addr[*] reg_wdata[*]}]

# reg_rdata and reg_ack leave registers on the same clk_smp edge. Both wires
# are bounded to one period, so the data has settled within one clk_smp
# period of the acknowledge, before a master that synchronizes reg_ack in two
# stages can act on it. The master samples reg_rdata by the handshake, so its
# hold is not checked.
set_max_delay 1033.4 -ignore_clock_latency -to [get_ports {reg_rdata[*] reg_ack}]
set_false_path -hold -to [get_ports {reg_rdata[*]}]

# A master may also take reg_rdata when it sees reg_ack rise (interface
# specification, section 4.1), so reg_ack must rise at its pin after every
# data bit has settled. A data check takes its hold against the next edge,
# and a margin of one clk_smp period brings it back to the launching edge.
# On the 10 ns scan clock of shift mode the check holds by itself. reg_ack
# has no output hold bound, so hold repair delays it rather than the data.
foreach data [get_ports {reg_rdata[*]}] {
  set_data_check -from $data -rise_to [get_ports reg_ack] -hold 1033.4
}
