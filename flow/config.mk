# ============================================================================
# config.mk : ORFS settings for gismondine_cr on asap7
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = gismondine_cr
export DESIGN_NICKNAME     = gismondine_cr
export PLATFORM            = asap7

RTL_FILES                 ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES       = $(RTL_FILES)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/flow.sdc
export PROJECT_SDC         = constraints/flow.sdc

# ----------------------------------------------------------------------------
# Macros (typical view only, used at both corners)
# ----------------------------------------------------------------------------
MACRO_NAMES                = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS                 = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------
# The stock metrics report times paths from the clock ports, which the clock
# controllers' selects make endless. Each stage is reported by
# flow/report_timing.tcl instead.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage's settings stand in a file of their own, so that the build
# reruns a stage only when its own settings change.
include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/final.mk
