# ==============================================================================
# eco_route.tcl : detailed routing of the nets that the ECO stage changed
# ==============================================================================

# Reads the repaired database of flow/eco.tcl, in which every changed net has
# lost its wires and kept its global route. The router can stop on a pin
# without access point (DRT-1231) on a net that the repair did not touch
# (second ECO run of flow run 17). flow/eco.sh then lists the pins that it
# named, and this script, run again, takes the wires off every signal net of
# those pins' instances before it routes.

source $::env(SCRIPTS_DIR)/util.tcl

set out_dir $::env(PEC_ECO_OUT)
read_db $out_dir/eco_repaired.odb
set block [ord::get_db_block]

set cleared 0
if {[file exists $out_dir/eco_blocked_pins.txt]} {
  set file [open $out_dir/eco_blocked_pins.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "eco route: no instance for the blocked pin $name"
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::info FLW 962 "eco route: [llength $names] blocked pins named, $cleared nets on their instances cleared"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/5_route.odb
