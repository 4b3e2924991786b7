# ==============================================================================
# report_clocks.tcl : clock arrivals at the port registers, and clock slews
# ==============================================================================

# Reads a database with its tree built and reports, for clk at each corner,
# the mean arrival over all registers, the arrival of every register on a
# port path against that mean, and every clock pin whose slew at the slow
# corner exceeds the given figure. Sign-off holds the port registers to 5% of
# the period (44.4 ps) at every corner, and clock-pin slew to 60 ps at the
# typical corner, which the flow does not load.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PEC_DB)
set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/constraints/pec_engine_func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(PEC_PARASITICS)] && $::env(PEC_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(PEC_REPORT) w]

# ==============================================================================
# Port registers
# ==============================================================================

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Registers on port paths: the whole fan-out of the clk input ports and the
# whole fan-in of its output ports, scan ports included.
set port_regs [dict create]
foreach pin [concat \
    [get_fanout -flat -endpoints_only -from [get_ports {cov_valid cov_last cov_data[*] dose_ready scan_in[*]}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {cov_ready dose_valid dose_last dose_data[*] scan_out[*]}]]] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_regs [instance_of $pin] 1
}

lassign [::clock_arrival::measure clk] name pins means
set rows {}
dict for {pin corners} $pins {
  set inst [instance_of $pin]
  if {![dict exists $port_regs $inst]} {
    continue
  }
  set worst 0.0
  set text ""
  dict for {corner time} $corners {
    set off [expr {($time - [dict get $means $corner]) * 1e12}]
    append text [format "  %s %+7.1f" $corner $off]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  lappend rows [list $worst [format "%+7.1f %-60s %s  %s" $worst $inst $text $net]]
}
dict for {corner mean} $means {
  puts $report [format "mean arrival of clk at %s: %.1f ps" $corner [expr {$mean * 1e12}]]
}
puts $report "port registers on clk: [llength $rows] (worst first)"
foreach row [lsort -real -decreasing -index 0 [lmap r $rows {list [expr {abs([lindex $r 0])}] [lindex $r 1]}]] {
  puts $report [lindex $row 1]
}

# ==============================================================================
# Clock pin slew
# ==============================================================================

set slew_floor [expr {[info exists ::env(PEC_SLEW_FLOOR)] ? $::env(PEC_SLEW_FLOOR) : 45.0}]
set slow_rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_floor} {
    lappend slow_rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
}
foreach pin [get_pins -hierarchical */clk] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_floor} {
    lappend slow_rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
}
puts $report "clock pins over $slew_floor ps of slew at the slow corner: [llength $slow_rows]"
foreach row [lsort -real -decreasing -index 0 $slow_rows] {
  puts $report [format "%7.1f %-60s %s" {*}$row]
}
close $report
