# ============================================================================
# clocks.sdc : functional clocks clk_smp and clk_ch
# ============================================================================

# Units are the Liberty's: ps and fF

# Sample clock, 128 x 7.56 MHz
create_clock -name clk_smp -period 1033.4 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# Channelizer clock, asynchronous to clk_smp
create_clock -name clk_ch -period 1000.0 [get_ports clk_ch]
set_clock_uncertainty -setup 30 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]
