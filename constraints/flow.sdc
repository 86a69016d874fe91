# ============================================================================
# flow.sdc : implementation constraints with test controls left free
# ============================================================================

source constraints/clocks.sdc
source constraints/scan_clock.sdc

# scan_clk reaches the registers only through the clock controllers' muxes,
# where it replaces clk_smp or clk_ch, so it never times against them.
set_clock_groups -logically_exclusive -group {scan_clk} -group {clk_smp clk_ch}

source constraints/environment.sdc
source constraints/datapath_ports.sdc
source constraints/register_port.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

source /opt/signoff/sdc.tcl

# Output transition. Repair reads no limit at a port, and the top's receivers
# see the block's own drive, so every output is held to the mission ports'
# worst of release 1.0.2 (159 ps at SS).
set_max_transition 160 [all_outputs]

# Test controls and scan ports, at the tester's budget
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0    [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
