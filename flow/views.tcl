# ==============================================================================
# views.tcl : timing and physical abstract of the final database, one corner
# ==============================================================================

# Run once for each corner, in a session of its own (CORNERS holds one name):
# with several corners loaded, the fast view gets the slow corner's
# clock-to-output, which would hide hold misses at the top (signoff help
# closing). The SDC is the final one without set_driving_cell, since
# write_timing_model counts the input driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
set out_dir $::env(PEC_VIEWS)
file mkdir $out_dir
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc [open $::env(RESULTS_DIR)/6_final_views.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  utl::error FLW 971 "views: the final SDC has no set_driving_cell to leave out"
}
read_sdc $::env(RESULTS_DIR)/6_final_views.sdc
set_propagated_clock [all_clocks]
# The model includes the source latency, which is the top's to add.
set_clock_latency -source 0 [all_clocks]

set name [dict get {slow ss fast ff} $corner]

write_timing_model -scene $corner $out_dir/pec_engine_$name.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/pec_engine.lef
}

# Clock insertion delay from each clock pin to its registers, for the
# integration notes: the mean of the registers' arrivals (each midway between
# early and late), the earliest early and the latest late arrival, without
# SRAM clock pins and clock gates. It is measured after the model is written,
# because a model written after a timing update took the OCV derates into its
# clock-to-output arcs (5 to 29 ps later at SS).
report_worst_slack -max -digits 1
set rows [open $out_dir/pec_engine_clocks_$name.csv w]
foreach clock {clk pclk} {
  set sum 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $cell] || [string match ICG* $cell]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
  }
  if {$count == 0} {
    utl::error FLW 975 "views: no register of $clock"
  }
  puts $rows [format "%s,%s,%.1f,%.1f,%.1f,%d" $name $clock \
    [expr {$sum / $count * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] $count]
}
close $rows
utl::info FLW 972 "views: pec_engine_$name.lib written to $out_dir"
