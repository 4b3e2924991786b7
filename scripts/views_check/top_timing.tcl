# ==============================================================================
# top_timing.tcl : eight-stripe top on the Liberty view of one corner
# ==============================================================================

set views    $::env(VIEWS_DIR)
set work     $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set pass     $::env(CHECK_PASS)
set derated  [expr {[info exists ::env(VIEWS_DERATED)] && $::env(VIEWS_DERATED) eq "1"}]
source [file join [file dirname [info script]] interfaces.tcl]

proc fail {step message} {
  puts "VIEWS_CHECK FAIL $step: $message"
  exit 1
}

# ==============================================================================
# Mean insertion delays
# ==============================================================================

set handle [open $views/pec_engine_clocks.csv]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[string trim [lindex $lines 0]] ne "corner,clock,mean_ps,earliest_ps,latest_ps,registers"} {
  fail clocks "unexpected header in pec_engine_clocks.csv: [lindex $lines 0]"
}
foreach line [lrange $lines 1 end] {
  set fields [split [string trim $line] ","]
  if {[llength $fields] != 6} {
    fail clocks "unparsed row in pec_engine_clocks.csv: $line"
  }
  lassign $fields row_corner clock mean earliest latest registers
  if {![string is double -strict $mean] || ![string is double -strict $earliest] || \
      ![string is double -strict $latest] || ![string is integer -strict $registers]} {
    fail clocks "unparsed row in pec_engine_clocks.csv: $line"
  }
  if {!($earliest <= $mean && $mean <= $latest && $registers > 0)} {
    fail clocks "row out of order in pec_engine_clocks.csv: $line"
  }
  if {$row_corner eq $corner} {
    set ::${clock}_latency $mean
    puts "views_check clocks $corner $clock mean $mean earliest $earliest latest $latest registers $registers"
  }
}
foreach clock {clk pclk} {
  if {![info exists ::${clock}_latency]} {
    fail clocks "no $corner row for $clock in pec_engine_clocks.csv"
  }
}

# ==============================================================================
# Design
# ==============================================================================

read_db $work/top.odb
set kit_corner [string toupper $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${kit_corner}_nldm_220122.lib.gz
# Derated views come as a late and an early library for each corner.
if {$derated} {
  set libraries [list pec_engine_${corner}_late.lib pec_engine_${corner}_early.lib]
  read_liberty -max $views/[lindex $libraries 0]
  read_liberty -min $views/[lindex $libraries 1]
} else {
  set libraries [list pec_engine_$corner.lib]
  read_liberty $views/[lindex $libraries 0]
}

# Every signal pin of the LEF must be a port of each Liberty view.
foreach library $libraries {
  set pattern [expr {$derated ? "[file rootname $library]/pec_engine" : "*/pec_engine"}]
  set cell [lindex [get_lib_cells -quiet $pattern] 0]
  if {$cell eq ""} {
    fail liberty "$library has no cell pec_engine"
  }
  set missing {}
  set ports 0
  foreach mterm [[[ord::get_db] findMaster pec_engine] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr ports
    if {[$cell find_liberty_port [$mterm getName]] eq "NULL"} {
      lappend missing [$mterm getName]
    }
  }
  if {[llength $missing]} {
    fail liberty "[llength $missing] LEF pins missing from $library: [lrange $missing 0 9]"
  }
  set label [expr {$derated ? "[file rootname $library] " : ""}]
  puts "views_check liberty $corner ${label}ports $ports"
}

# The routed pass is the top as the ASIC builds it, with driven ports and the
# global-route parasitics. The ideal pass joins ports and pins by ideal wires.
# With nominal views it drives them with an ideal edge, as those views were
# written, and compares with the nominal pass of the block. With derated
# views it drives them as the block's sign-off does, and compares with the
# block's own timing. The top's cells take the derates only with derated
# views, which carry the block's own.
if {$pass eq "routed" || $derated} {
  set port_driver BUFx2_ASAP7_75t_L
} else {
  set port_driver ""
}
set top_cells_derated $derated

# The eight copies share the APB inputs, whose drivers at the top then see
# eight loads where sign-off's see one. Against sign-off, the ideal pass
# keeps them on the first copy alone.
if {$derated && $pass eq "ideal"} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_stripe* [$inst getName]] || [$inst getName] eq "u_stripe0"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      regsub {\[.*$} [[$iterm getMTerm] getName] {} base
      if {$base in $shared_inputs && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr released
      }
    }
  }
  puts "views_check ideal $corner shared inputs left on u_stripe0 alone, $released pins released"
}
read_sdc [file join [file dirname [info script]] pec_engine_stripes.sdc]
if {$pass eq "routed"} {
  read_spef $work/top.spef
}

# ==============================================================================
# Port paths
# ==============================================================================

group_interfaces top_ports
set prefix $work/top_${corner}_$pass
file delete -force $prefix.slack $prefix.paths
report_interfaces "$pass $corner" $prefix.slack $prefix.paths

set worst_setup [worst_slack -max]
set worst_hold  [worst_slack -min]
puts "views_check $pass $corner worst setup [format %.2f $worst_setup] hold [format %.2f $worst_hold]"
check_setup -verbose > $prefix.check_setup
puts "views_check $pass $corner reported"
