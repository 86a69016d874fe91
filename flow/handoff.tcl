# ============================================================================
# handoff.tcl : hand-off views of the routed block, one view a session
# ============================================================================
# VIEW = lib (with CORNER = slow or fast), sdc (with MODE) or layout. Each
# timing view is written in a session of its own with only its corner
# loaded: with both loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top. Each mode's constraints
# likewise, since a session cannot drop a mode's case analysis again.

set view $::env(VIEW)
set out  $::env(VIEWS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set ::env(CORNER) $corner

read_db $::env(WORK)/final.odb

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/gismondine_cr.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/gismondine_cr.v
  file copy -force $::env(RESULTS)/6_final.spef $out/gismondine_cr.spef
  file copy -force $::env(RESULTS)/6_final.gds $out/gismondine_cr.gds
  utl::info FLW 950 "views: abstract, netlist, parasitics and GDS written"
  exit
}

source flow/views.tcl

# The flow extracts one set of parasitics, with the kit's only rule file;
# it stands for both corners.
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1

if {$view eq "sdc"} {
  # The mode's constraints as one file, with the tree built
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/gismondine_cr_$mode.sdc
  utl::info FLW 951 "views: $mode constraints written"
  exit
}

# Timing view in mission mode. The ports' driving cell is left out
# (environment.sdc reads ::timing_view), or the model would count its delay
# into every arc from an input.
set ::timing_view 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name gismondine_cr_$corner -cell_name gismondine_cr $out/gismondine_cr_$corner.lib
utl::info FLW 952 "views: timing model at the $corner corner written"
