# ============================================================================
# post_global_place.tcl : scan chains and spare cells after global placement
# ============================================================================

source flow/scan.tcl
source flow/spares.tcl
