# ==============================================================================
# model_probe.tcl : timing model written after a derated timing update
# ==============================================================================

# A diagnostic of write_timing_model: the model is written once the timing
# has been updated with the derates loaded, for comparison with the nominal
# model that views.tcl writes from the same constraints.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set name   [dict get {slow ss fast ff} $corner]
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(PEC_VIEWS_WORK)/pec_engine_func_${name}_model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 2
write_timing_model -scene $corner -library_name pec_engine_$name $::env(PEC_VIEWS_WORK)/pec_engine_${name}_updated.lib
utl::info FLW 986 "views: pec_engine_${name}_updated.lib written after a derated timing update"
