# ============================================================================
# eco_hold_vt.tcl : hold repair by threshold voltage on the routed database
# ============================================================================
# Runs on the finished database with its extracted parasitics. Mission
# mode is timed at the fast corner alone, as sign-off times it; its
# functional paths are the same in capture and shift mode. On every path
# that misses hold, the last LVT buffer or inverter takes its RVT twin, which
# has the same footprint and pins, so no wire changes. The database, DEF and
# netlist are written again for the GDS.

set results $::env(RESULTS)
read_db $results/6_final.odb
set ::env(CORNER) fast
source flow/views.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach mode {func} {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set target ""
    foreach point [get_property $path_end points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[regexp {^(BUF|INV)\w*_ASAP7_75t_L$} [get_property $cell ref_name]]} {
        set target [get_full_name $cell]
        set target_cell $cell
      }
    }
    set slack [format %.1f [get_property $path_end slack]]
    if {$target eq ""} {
      utl::warn FLW 971 "eco: hold miss of $slack ps in $mode has no LVT buffer to swap"
      continue
    }
    set inst [sta::sta_to_db_inst $target_cell]
    regsub {_L$} [[$inst getMaster] getName] {_R} twin
    $inst swapMaster [$db findMaster $twin]
    incr swapped
    utl::info FLW 970 "eco: $target to $twin, hold miss of $slack ps in $mode"
  }
}
utl::info FLW 972 "eco: $swapped cells swapped to RVT"
if {$swapped} {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
}
