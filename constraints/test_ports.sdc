# ============================================================================
# test_ports.sdc : idle scan ports in func and capture
# ============================================================================

# The tester holds scan_clk and the scan inputs low outside shift. Every
# chain head takes its scan input only while scan_en is high, so these pins
# have no timed path here and need no budget.
set_case_analysis 0 [get_ports {scan_in[*] scan_clk}]

source /opt/signoff/sdc.tcl

# Scan outputs, each in the domain of its chain
set outside [at_mean_arrival clk_smp]
set_output_delay {*}$outside 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk_ch]
set_output_delay {*}$outside 0 [get_ports {scan_out[7]}]

# Nothing observes the scan outputs outside shift. Each is bounded to one
# clk_ch period so that the last flop of its chain stays near its pin, and
# its hold check has no meaning.
set_max_delay 1000.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
