# ==============================================================================
# clock_screen.tcl : clk arrivals of a placed database, one corner, estimated
# ==============================================================================

# A diagnostic, not a check: it judges nothing and always ends in a SCREEN
# line. It reads a database without routing, estimates every net's
# parasitics from placement and prints, as make dosemax-port-arrival does
# on the routed database, the clk port registers' arrivals against the mean
# arrival of the clk registers, and the new flops' arrivals against the same
# mean. The estimate is not sign-off's: it is read only against the same
# screen of release 1.0's final database (PEC_DB of make dosemax-clock-screen).

set corner $::env(PEC_CORNER)
set lib_names [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_names) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PEC_DB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(PEC_ROOT)/constraints/pec_engine_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# As in make dosemax-port-arrival: midway between the early and late arrival.
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e12}]
}

set port_regs [dict create]
foreach pin [concat \
    [get_fanout -flat -endpoints_only -from [get_ports {cov_valid cov_last cov_data[*] dose_ready scan_en scan_mode scan_in[*]}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {cov_ready dose_valid dose_last dose_data[*] scan_out[*]}]]] {
  if {![get_property $pin is_port]} {
    dict set port_regs [instance_of $pin] 1
  }
}

set times [dict create]
set missing 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [instance_of $pin]
  set cell [get_property [get_cells $inst] ref_name]
  if {[string match fakeram_* $cell] || [string match ICG* $cell]} {
    continue
  }
  set time [arrival_ps $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  dict set times $inst $time
}
if {[dict size $times] == 0} {
  error "clock_screen: no clk register has an arrival"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
set ports {}
set new {}
dict for {inst time} $times {
  if {[dict exists $port_regs $inst]} {
    lappend ports [list [expr {$time - $mean}] $inst]
  }
  if {[string match u_dose_max/* $inst]} {
    lappend new [expr {$time - $mean}]
  }
}
set ports [lsort -real -index 0 $ports]
puts [format "SCREEN %s: %d clk registers (%d without an arrival), mean %.1f ps" \
  $corner [dict size $times] $missing $mean]
puts [format "SCREEN %s: port registers from %+.1f ps (%s) to %+.1f ps (%s)" \
  $corner {*}[lindex $ports 0] {*}[lindex $ports end]]
if {[llength $new] > 0} {
  set new [lsort -real $new]
  puts [format "SCREEN %s: %d u_dose_max flops from %+.1f to %+.1f ps" \
    $corner [llength $new] [lindex $new 0] [lindex $new end]]
}
set nets [get_nets -quiet eco_dm_clk*]
if {[llength $nets] > 0} {
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "SCREEN %s: worst slew on the new clock nets %.1f ps at %s" $corner $worst $worst_pin]
}
