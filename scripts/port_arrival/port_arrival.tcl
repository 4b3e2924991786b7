# ==============================================================================
# port_arrival.tcl : port-register clock arrivals against the mean, one corner
# ==============================================================================

set corner  $::env(PEC_CORNER)
set target  30.0
set report  [open $::env(PEC_REPORT) w]

# ==============================================================================
# Design
# ==============================================================================

set lib_names [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_names) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PEC_DB)
read_spef $::env(PEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/constraints/pec_engine_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================================
# Arrivals
# ==============================================================================

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The arrival of a register is taken midway between the early and the late
# arrival of the rising edge at its clock pin, since OCV derates the two apart.
# SRAM clock pins and clock gates are not registers here.
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([$late arrival] + [$early arrival]) / 2.0 * 1e12}]
}

# Port registers: the whole fan-out of the input ports and the whole fan-in
# of the output ports, in each clock's domain, scan ports included.
set port_sets {
  clk  {{cov_valid cov_last cov_data[*] dose_ready scan_en scan_mode scan_in[*]}
        {cov_ready dose_valid dose_last dose_data[*] scan_out[*]}}
  pclk {{apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[31]}
        {apb_prdata[*] apb_pready apb_pslverr scan_out[31]}}
}
set port_regs [dict create]
dict for {clock ports} $port_sets {
  lassign $ports inputs outputs
  foreach pin [concat \
      [get_fanout -flat -endpoints_only -from [get_ports $inputs]] \
      [get_fanin -flat -startpoints_only -to [get_ports $outputs]]] {
    if {![get_property $pin is_port]} {
      dict set port_regs [instance_of $pin] 1
    }
  }
}

set failed 0
foreach clock {clk pclk} {
  set times [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells [instance_of $pin]] ref_name]
    if {[string match fakeram_* $cell] || [string match ICG* $cell]} {
      continue
    }
    set time [arrival_ps $pin]
    if {$time eq ""} {
      puts $report "ERROR no arrival of $clock at [get_full_name $pin]"
      incr failed
      continue
    }
    dict set times [instance_of $pin] $time
  }
  if {[dict size $times] == 0} {
    puts $report "ERROR no register of $clock"
    incr failed
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  set rows {}
  dict for {inst time} $times {
    if {[dict exists $port_regs $inst]} {
      lappend rows [list [expr {$time - $mean}] $inst]
    }
  }
  if {[llength $rows] == 0} {
    puts $report "ERROR no port register of $clock"
    incr failed
    continue
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows 0] early_offset early_inst
  lassign [lindex $rows end] late_offset late_inst
  set over 0
  foreach row $rows {
    if {abs([lindex $row 0]) > $target} {
      incr over
    }
  }
  if {abs($early_offset) > abs($late_offset)} {
    set worst $early_offset
    set worst_inst $early_inst
  } else {
    set worst $late_offset
    set worst_inst $late_inst
  }
  set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
  if {$over > 0} {
    incr failed
  }
  puts $report [format "%-4s %s: %d registers, mean arrival %.1f ps; %d port registers from %+.1f ps (%s) to %+.1f ps (%s)" \
    $clock $corner [dict size $times] $mean [llength $rows] $early_offset $early_inst $late_offset $late_inst]
  puts $report [format "%-4s %s: worst %+.1f ps at %s, %d over %.0f ps: %s" \
    $clock $corner $worst $worst_inst $over $target $verdict]
  foreach row $rows {
    if {abs([lindex $row 0]) > $target - 5.0} {
      puts $report [format "  %+7.1f  %s" {*}$row]
    }
  }
}
puts $report [format "CORNER %s %s" $corner [expr {$failed == 0 ? "PASS" : "FAIL"}]]
close $report
