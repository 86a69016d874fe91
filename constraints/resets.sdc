# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

set_input_delay 0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0 -clock clk_ch  [get_ports rst_ch_n]

# Each reset asserts asynchronously and is released through a two-stage
# synchronizer in its own domain. The wire from the pin is bounded to one
# period of that domain, and removal from the pin has no meaning.
set_max_delay 1033.4 -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_ch_n]
set_false_path -hold -from [get_ports rst_ch_n]
