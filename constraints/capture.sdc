# ============================================================================
# capture.sdc : at-speed launch and capture through the clock controllers
# ============================================================================

source constraints/clocks.sdc

# Capture mode passes each controller's two gated pulses of its own
# functional clock and keeps the scan muxes on their data inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/datapath_ports.sdc
source constraints/register_port.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/test_ports.sdc
