# ============================================================================
# pre_global_route.tcl : repair margin of the global-route stage
# ============================================================================

# Global-route parasitics read routed slews about 10% fast (run 14's trial:
# place6379's loads 317 ps estimated, 350 ps routed, against the cells'
# 320 ps). The stage's repair_design keeps 15% under each limit, and only
# this stage, since placement's estimates are repaired again here.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN)  15
