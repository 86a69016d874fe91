# ============================================================================
# place.mk : global and detailed placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = flow/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
