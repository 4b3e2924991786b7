# ==============================================================================
# report_new.tcl : worst new paths and the picture, before repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PEC_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set reports $::env(PEC_REPORTS)
file mkdir $reports

source [file join [file dirname [info script]] records.tcl]
set record [read_record $::env(PEC_TRANSPLANT_JSON)]
set stitch [read_record $::env(PEC_STITCH_JSON)]
set new_flops [dict keys [dict get $record new_flops]]
set replaced  [dict get $record replaced_registers]

# ==============================================================================
# Timing on placement estimates
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc
estimate_parasitics -placement

proc endpoints {names} {
  set pins {}
  foreach name $names {
    lappend pins [get_pins "$name/D"]
  }
  return $pins
}
set replaced_cells {}
foreach name $replaced {
  foreach inst [$block getInsts] {
    if {[string first "$name\$_" [$inst getName]] == 0} {
      lappend replaced_cells [$inst getName]
    }
  }
}
set targets [endpoints [concat $new_flops $replaced_cells]]

set channel [open $reports/eco_new_paths.rpt w]
puts $channel [format "setup worst %.1f ps, hold worst %.1f ps over the design" [worst_slack -max] [worst_slack -min]]
close $channel
report_checks -path_delay max -to $targets -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  >> $reports/eco_new_paths.rpt
report_checks -path_delay min -to $targets -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end \
  >> $reports/eco_new_paths.rpt
report_checks -path_delay max -to $targets -digits 1 -fields {cap slew fanout} >> $reports/eco_new_paths.rpt
set sources {}
foreach name $new_flops {
  lappend sources [get_pins "$name/CLK"]
}
if {[llength $sources] > 0} {
  report_checks -path_delay max -from $sources -digits 1 -fields {cap slew fanout} >> $reports/eco_new_paths.rpt
}
report_checks -path_delay min -to $targets -digits 1 -fields {cap slew fanout} >> $reports/eco_new_paths.rpt
utl::info FLW 972 [format "report: setup worst %.1f ps, hold worst %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# ==============================================================================
# Picture
# ==============================================================================

# The picture shows the macros and the new cells alone, so this session's
# copy loses every wire and every other standard cell.
set keep [dict create]
foreach name [concat [dict get $record new_gates] $new_flops [dict get $stitch clock_buffers]] {
  dict set keep $name 1
}
foreach net [$block getNets] {
  $net destroySWires
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.25 $reports/eco_new_cells.png
