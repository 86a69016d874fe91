# ============================================================================
# register_port.sdc : asynchronous four-phase register port
# ============================================================================

# Nominal port timing, referred to clk_smp
set_input_delay 0 -clock clk_smp [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay 0 -clock clk_smp [get_ports {reg_rdata[*] reg_ack}]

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
# stages can act on it. The master samples them by the handshake, so hold is
# not checked.
set_max_delay 1033.4 -ignore_clock_latency -to [get_ports {reg_rdata[*] reg_ack}]
set_false_path -hold -to [get_ports {reg_rdata[*] reg_ack}]
