# ============================================================================
# floorplan.mk : outline, macros, pins and power grid
# ============================================================================

export CORE_UTILIZATION    = 52
export CORE_ASPECT_RATIO   = 0.5
export CORE_MARGIN         = 2
export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/pdn.tcl
