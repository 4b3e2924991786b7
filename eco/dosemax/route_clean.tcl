# ==============================================================================
# route_clean.tcl : a second route around the router's last markers
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(PEC_DB_IN)
set block [ord::get_db_block]

# ==============================================================================
# Markers of the last route
# ==============================================================================

set windows {}
set named {}
set channel [open $::env(PEC_DRC_REPORT)]
foreach line [split [read $channel] "\n"] {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    lappend named $name
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend windows [list $x1 $y1 $x2 $y2]
  }
}
close $channel
if {[llength $windows] == 0} {
  utl::info FLW 993 "route clean: no marker, database kept"
  write_db $::env(PEC_DB_OUT)
  exit
}

# ==============================================================================
# Nets to route again
# ==============================================================================

# The router kept one spacing marker to an SRAM's edge through some 40 of its
# own passes, in which the neighbours' wires stay. Each signal net that a
# marker names is taken off and routed globally and in detail again. Taking
# off every net within 4 um of the marker as well (401 nets) stopped the
# router on a pin without access point (DRT-1231).
set cleared {}
foreach name [lsort -unique $named] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend cleared $net
  }
}
if {[llength $cleared] == 0} {
  utl::warn FLW 995 "route clean: [llength $windows] markers name no routed signal net, database kept"
  write_db $::env(PEC_DB_OUT)
  exit
}
foreach net $cleared {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 994 "route clean: [llength $windows] markers, [llength $cleared] nets taken off"

# ==============================================================================
# Global and detailed route
# ==============================================================================

# Every net is routed globally, as in repair.tcl, and keeps its wires
source $::env(FASTROUTE_TCL)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_clean_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $::env(PEC_DB_OUT)
