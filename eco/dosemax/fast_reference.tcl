# ==============================================================================
# fast_reference.tcl : sign-off's reference register at the fast corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PEC_DB_IN)
read_spef $::env(PEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc

# With the fast corner alone, the budgets count from the register nearest the
# fast corner's mean arrival, as in sign-off's session of that corner.
set words [at_mean_arrival clk]
set pin [get_full_name [lindex $words 3]]
set channel [open $::env(PEC_FAST_REFERENCE) w]
puts $channel $pin
close $channel
utl::info FLW 986 [format "fast reference: %s, mean clk arrival %.1f ps" $pin [mean_clock_arrival clk]]

set clk_inputs [get_ports {cov_valid cov_last cov_data[*] dose_ready}]
report_checks -path_delay min -from $clk_inputs -group_path_count 5 -digits 1 -format end
utl::info FLW 987 [format "fast reference: worst hold from the clk inputs %.1f ps" \
  [get_property [lindex [find_timing_paths -path_delay min -from $clk_inputs] 0] slack]]
