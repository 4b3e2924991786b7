# ==============================================================================
# pre_global_route.tcl : port budgets on the global-route clock arrival
# ==============================================================================

source $::env(PEC_FLOW)/legalize_reach.tcl

# The SDC that the tree stage wrote anchors the port budgets on the register
# that was nearest the mean clock arrival then. With global-route parasitics
# that register arrived 33 ps after the new mean at the slow corner (flow run
# 17), so the repair of this stage worked on budgets 33 ps off sign-off's.
# The flow SDC is read again ahead of that repair, once the stage has
# estimated the global-route parasitics, so the anchor is taken afresh.
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc
    utl::info FLW 941 "global route: the flow SDC read again on global-route parasitics"
    ::stock_repair_timing_helper {*}$args
  }
}
