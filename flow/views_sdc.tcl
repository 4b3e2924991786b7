# ==============================================================================
# views_sdc.tcl : constraints of one mode, resolved on the final database
# ==============================================================================

# The mode's constraints are read on the final database with its extracted
# parasitics, so that the port budgets stand on the register nearest the
# mean clock arrival at both corners, and are written out flat. The written
# file sources nothing, and reads on the final netlist alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode    $::env(PEC_MODE)
set out_dir $::env(PEC_VIEWS)
file mkdir $out_dir
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The first session writes the constraints with the slack they give, and the
# second reads only the written file, which must time the block the same.
set slack_file $out_dir/pec_engine_$mode.slack
if {$::env(PEC_STEP) eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(PEC_ROOT)/constraints/pec_engine_$mode.sdc
  write_sdc -no_timestamp -digits 4 $out_dir/pec_engine_$mode.sdc
  set file [open $slack_file w]
  puts $file [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
  close $file
  exit
}

read_sdc $out_dir/pec_engine_$mode.sdc
set file [open $slack_file]
lassign [read $file] setup hold total
close $file
set setup_again [worst_slack -max]
set hold_again  [worst_slack -min]
set total_again [total_negative_slack -max]
utl::info FLW 973 [format "views: %s constraints, setup %.2f / %.2f ps, hold %.2f / %.2f ps, setup total %.2f / %.2f ps (source / written)" \
  $mode $setup $setup_again $hold $hold_again $total $total_again]
if {abs($setup - $setup_again) > 0.05 || abs($hold - $hold_again) > 0.05 || abs($total - $total_again) > 0.05} {
  utl::error FLW 974 "views: the written $mode constraints time the block apart from the source ones"
}
file delete $slack_file
