# ============================================================================
# cts.mk : clock trees and timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = flow/clock.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers: the tree in LVT gave 407 ps of insertion at SS on clk_smp
# against 350 (run 07).
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100
