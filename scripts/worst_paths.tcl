# ============================================================================
# worst_paths.tcl : worst setup and hold path of one mode and corner
# ============================================================================
# Usage: ODB=DATABASE SPEF=FILE MODE=func|shift|capture CORNER=slow|fast
#        openroad -no_splash -no_init -exit scripts/worst_paths.tcl

read_db $::env(ODB)
source flow/views.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The single worst path of each kind, whatever its group
foreach {kind check} {setup max hold min} {
  set worst [sta::worst_slack -$check]
  puts [format "worst %s %s %s: %.1f ps" $kind $::env(MODE) $::env(CORNER) $worst]
  report_checks -path_delay $check -slack_max [expr {$worst + 0.05}] -group_path_count 1 \
    -endpoint_path_count 1 -fields {slew cap} -digits 1
}
