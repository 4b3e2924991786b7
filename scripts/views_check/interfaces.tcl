# ==============================================================================
# interfaces.tcl : port groups of pec_engine, by interface
# ==============================================================================

# name, side of the path the ports are on, block ports
set interfaces {
  cov_in     from {cov_valid cov_data[*] cov_last}
  cov_ready  to   {cov_ready}
  dose_out   to   {dose_valid dose_data[*] dose_last}
  dose_ready from {dose_ready}
  apb_in     from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out    to   {apb_prdata[*] apb_pready apb_pslverr}
}

# Chain 31 is clocked by pclk and chains 0 to 30 by clk. Derated views are
# held row by row to the offset of one clock's reference register, so the
# pclk chain gets rows of its own there. With both clocks in one group, the
# top's worst scan_in hold path is on chain 31 and the block's on a clk
# chain.
if {[info exists ::env(VIEWS_DERATED)] && $::env(VIEWS_DERATED) eq "1"} {
  set clk_scan_in  {}
  set clk_scan_out {}
  for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  }
  lappend interfaces \
    scan_in       from $clk_scan_in \
    scan_in_pclk  from {scan_in[31]} \
    scan_out      to   $clk_scan_out \
    scan_out_pclk to   {scan_out[31]}
} else {
  lappend interfaces \
    scan_in    from {scan_in[*]} \
    scan_out   to   {scan_out[*]}
}

# At the top the eight copies share the APB inputs. Every other port has a
# top port of its own for each stripe.
set shared_inputs {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}

proc top_ports {patterns} {
  global shared_inputs
  set names {}
  foreach pattern $patterns {
    regsub {\[.*$} $pattern {} base
    lappend names [expr {$base in $shared_inputs ? $pattern : "stripe*_$pattern"}]
  }
  return [get_ports $names]
}

# Path groups
proc group_interfaces {ports_proc} {
  global interfaces
  foreach {name side patterns} $interfaces {
    group_path -name $name -$side [$ports_proc $patterns]
  }
}

proc block_ports {patterns} {
  return [get_ports $patterns]
}

# Slack and worst path of each group, setup and hold
proc report_interfaces {label slack_file path_file} {
  global interfaces
  foreach {name side patterns} $interfaces {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach file [list $slack_file $path_file] {
        set handle [open $file a]
        puts $handle "== $label $name $check"
        close $handle
      }
      report_checks -path_group $name -path_delay $delay -format slack_only -digits 2 >> $slack_file
      report_checks -path_group $name -path_delay $delay -fields {slew cap} -digits 2 >> $path_file
    }

    # The views hold one clock-to-output delay, the latest. The latest
    # arrival at the port of the worst hold path shows what that costs.
    if {$side eq "to"} {
      set path_end [lindex [find_timing_paths -path_group $name -path_delay min] 0]
      set handle [open $path_file a]
      puts $handle "== $label $name latest"
      close $handle
      if {$path_end ne ""} {
        report_checks -to [get_property $path_end endpoint] -path_delay max -format end -digits 2 >> $path_file
      }
    }
  }
}
