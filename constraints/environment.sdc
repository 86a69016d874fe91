# ============================================================================
# environment.sdc : port drivers, loads and OCV derates
# ============================================================================

# Drivers and loads. The session that writes the block's timing view sets
# ::timing_view and leaves the driver out, since the model would count its
# delay into every arc from an input.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros and the register file have a typical view only, so they
# carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
