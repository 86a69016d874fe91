# ============================================================================
# floorplan.mk : outline, macros, pins and power grid
# ============================================================================

# Outline fixed at the first full layout's figures, so that it no longer
# moves with the netlist. The frozen RTL's 18,686 um2 of cells and macros
# fill 51.6% of this core.
export DIE_AREA            = 0 0 273.463 138.732
export CORE_AREA           = 2.052 2.16 271.458 136.62
export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/pdn.tcl
