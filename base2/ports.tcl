# ==============================================================================
# ports.tcl : late port registers moved again on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out_dir $::env(PEC_PORTS_OUT)
file mkdir $out_dir
read_db $::env(PEC_PORTS_IN)
source $::env(LAYER_PARASITICS_FILE)

# Extraction in a session of its own, as in the ECO stage
set ::env(PEC_EXTRACT_DB) $::env(PEC_PORTS_IN)
set ::env(PEC_EXTRACT_SPEF) $out_dir/ports_before.spef
exec openroad -no_init -no_splash -exit $::env(PEC_ROOT)/flow/extract_spef.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out_dir/ports_before.spef
read_spef -corner fast $out_dir/ports_before.spef

set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc
source $::env(PEC_FLOW)/eco_ports.tcl

# ==============================================================================
# Moves
# ==============================================================================

# The ECO stage moved port registers to leaves until its estimate met 26 ps,
# and the routed leaves then read up to 7 ps later with their new loads
# (release run 32). Here the goal is 22 ps and the reach 40 um, and every net
# whose pins change loses its wires, which this script counts itself.
set block [ord::get_db_block]
remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {
    string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]]
}

global_route -start_incremental
set moved [eco_balance_ports 22.0 40.0 40]

set changed {}
foreach net [$block getNets] {
  set pins [lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]]
  if {[dict get $pins_before [$net getName]] ne $pins} {
    lappend changed [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 981 "ports: $moved port registers moved, [llength $changed] clock nets to route again"
global_route -end_incremental

# ==============================================================================
# Route
# ==============================================================================

if {[llength $changed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/ports_route_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_sdc -no_timestamp $out_dir/5_route.sdc
write_db $out_dir/5_route.odb
