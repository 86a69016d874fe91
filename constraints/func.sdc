# ============================================================================
# func.sdc : mission mode
# ============================================================================

source constraints/clocks.sdc

# Mission mode selects the functional clocks and keeps the scan muxes on
# their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/datapath_ports.sdc
source constraints/register_port.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/test_ports.sdc
