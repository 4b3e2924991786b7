# ==============================================================================
# eco_route.tcl : detailed routing of the nets that the ECO stage changed
# ==============================================================================

# Reads the repaired database of flow/eco.tcl, in which every changed net has
# lost its wires and kept its global route, and routes it. The router can
# stop on a pin without access point (DRT-1231) on a net that the repair did
# not touch: on flow run 17's database it did so twice, the second time on a
# new pin once the nets of the first were cleared. flow/eco.sh then runs
# this script again with PEC_ECO_FULL set, and every wire is taken off, so
# that the whole design is routed again from its global routes.

source $::env(SCRIPTS_DIR)/util.tcl

set out_dir $::env(PEC_ECO_OUT)
read_db $out_dir/eco_repaired.odb
set block [ord::get_db_block]

set cleared 0
if {[info exists ::env(PEC_ECO_FULL)] && $::env(PEC_ECO_FULL) eq "1"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 962 "eco route: every wire taken off, $cleared nets to route again"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/5_route.odb
