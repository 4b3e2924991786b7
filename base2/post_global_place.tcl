# ==============================================================================
# post_global_place.tcl : release hook, then the spare cells
# ==============================================================================

source $::env(PEC_FLOW)/post_global_place.tcl
source $::env(PEC_BASE2)/spares.tcl
