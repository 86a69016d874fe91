# ============================================================================
# global_route.tcl : timing and clocks on global-route parasitics
# ============================================================================

# The session holds the flow constraints, with the test controls free
report_design_area
foreach corner {slow fast} {
  puts [format "timing global_route flow %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

