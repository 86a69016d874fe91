# ============================================================================
# regfile_read_always.sby : register file read enable stuck at 1
# ============================================================================

[tasks]
prove
no_in_flight

[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang synchronizer.sv buffer_shadow.sv --top crossing_buffer_shadow
no_in_flight: read_slang synchronizer.sv buffer_shadow.sv --top crossing_buffer_shadow -D NO_IN_FLIGHT
prep -top crossing_buffer_shadow

[files]
../../../rtl/synchronizer.sv
buffer_shadow.sv
