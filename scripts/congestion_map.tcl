# ============================================================================
# congestion_map.tcl : routing heat map of a global-route database
# ============================================================================

# Heat maps fill only in a session with the GUI, so this runs under -gui
# with QT_QPA_PLATFORM=offscreen; a failed step must end the session itself
# or the window would wait. A database keeps no global routes, so the router
# runs again with the flow's layers and adjustment. Any liberty file sets
# the units that the platform's layer resistances need.
if {[catch {
  read_db $::env(ODB)
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_DFFHQNV2X_RVT_TT_nldm_FAKE.lib
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Flow's routing layers
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  set ::env(MIN_CLK_ROUTING_LAYER) M4
  source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

  gui::dump_heatmap Routing $::env(CSV)
} message]} {
  puts "congestion_map: FAIL $message"
  exit 1
}

if {![file exists $::env(CSV)] || [file size $::env(CSV)] == 0} {
  puts "congestion_map: FAIL no congestion map in $::env(CSV)"
  exit 1
}
puts "congestion_map: $::env(CSV) from $::env(ODB)"
exit
