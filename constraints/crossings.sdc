# ============================================================================
# crossings.sdc : bounds on clk_ch and clk_smp crossings
# ============================================================================

# Every crossing enters the first stage of a two-stage synchronizer. Each
# wire is bounded to 1000 ps, under one period of either clock, so that the
# bits of a Gray pointer reach their synchronizer within one cycle of each
# other and the first stage has the rest of its cycle to settle. Hold across
# the two asynchronous clocks has no meaning.

# clk_ch to clk_smp: write pointer and flush handshake of the crossing buffer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ch] \
  -to [get_pins {buffer.wr_pointer_synchronizer.first_stage*/D buffer.wr_handshake_synchronizer.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_ch] \
  -to [get_pins {buffer.wr_pointer_synchronizer.first_stage*/D buffer.wr_handshake_synchronizer.first_stage*/D}]

# clk_ch to clk_smp: sticky overflow bit
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ch] \
  -to [get_pins {overflow_synchronizer.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_ch] \
  -to [get_pins {overflow_synchronizer.first_stage*/D}]

# clk_smp to clk_ch: read pointer and flush handshake of the crossing buffer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] \
  -to [get_pins {buffer.rd_pointer_synchronizer.first_stage*/D buffer.rd_handshake_synchronizer.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_smp] \
  -to [get_pins {buffer.rd_pointer_synchronizer.first_stage*/D buffer.rd_handshake_synchronizer.first_stage*/D}]
