# ============================================================================
# energy_step_early.sby : energy420_step loaded with change_load inverted
# ============================================================================

[tasks]
prove
load_at_sum

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
prove: read_slang history_store_cut.sv autocorrelator_shadow.sv top_shadow.sv --top top_shadow
load_at_sum: read_slang history_store_cut.sv autocorrelator_shadow.sv top_shadow.sv --top top_shadow -D LOAD_AT_SUM
prep -top top_shadow

[files]
history_store_cut.sv
autocorrelator_shadow.sv
top_shadow.sv
