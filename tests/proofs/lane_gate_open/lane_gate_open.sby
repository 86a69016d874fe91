# ============================================================================
# lane_gate_open.sby : lane 3 gate test enable stuck at 1
# ============================================================================

[tasks]
prove
no_drain
no_load
no_load_target
no_load_walk

[options]
prove: mode prove
prove: depth 20
no_drain: mode prove
no_drain: depth 20
no_load: mode bmc
no_load: depth 40
no_load_target: mode bmc
no_load_target: depth 40
no_load_walk: mode bmc
no_load_walk: depth 300

[engines]
smtbmc yices

[script]
prove: read_slang stubs.sv correlator_bank.sv lane_difference.sv bank_top.sv --top bank_top
no_drain: read_slang stubs.sv correlator_bank.sv lane_difference.sv bank_top.sv --top bank_top -D NO_DRAIN
no_load: read_slang stubs.sv correlator_bank.sv lane_difference.sv bank_top.sv --top bank_top -D NO_LOAD
no_load_target: read_slang stubs.sv correlator_bank.sv lane_difference.sv bank_top.sv --top bank_top -D NO_LOAD -D TARGET_ONLY
no_load_walk: read_slang stubs.sv correlator_bank.sv lane_difference.sv bank_top.sv --top bank_top -D NO_LOAD -D TARGET_ONLY -D WALK_ONLY
prep -top bank_top

[files]
../../../rtl/correlator_bank.sv
stubs.sv
lane_difference.sv
bank_top.sv
