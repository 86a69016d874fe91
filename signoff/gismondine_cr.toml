# ============================================================================
# gismondine_cr.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/gismondine_cr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/gismondine_cr/results/asap7/gismondine_cr/base/1_synth.v"
odb   = "build/gismondine_cr/results/asap7/gismondine_cr/base/6_final.odb"
gds   = "build/gismondine_cr/results/asap7/gismondine_cr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched by location after placement"
