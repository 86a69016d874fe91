# ============================================================================
# scan_clock.sdc : tester shift clock and scan ports
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
