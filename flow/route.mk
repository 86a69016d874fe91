# ============================================================================
# route.mk : global and detailed routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export OR_SEED               = 42
