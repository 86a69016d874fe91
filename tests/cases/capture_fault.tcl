# ============================================================================
# capture_fault.tcl : placed database with a capture gate held open
# ============================================================================

# The clk_smp controller's gate takes the capture select as its enable, so it
# passes every clock edge for as long as scan_en is low.
read_db $::env(ODB)
set block [ord::get_db_block]
set gate [$block findInst smp_clock_controller.capture_gate.gate]
set select [[[$block findInst smp_clock_controller.clock_select] findITerm B2] getNet]
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect $select
write_db $::env(FAULTY)
