# ==============================================================================
# block_timing.tcl : flat timing of one pec_engine at its ports
# ==============================================================================

set views    $::env(VIEWS_DIR)
set work     $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set pass     $::env(CHECK_PASS)
set sdc      $::env(CHECK_SDC)
source [file join [file dirname [info script]] interfaces.tcl]

# ==============================================================================
# Libraries
# ==============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

set kit_corner [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                      OA_${vt}_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}_${kit_corner}_nldm_220123.lib \
                      SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}

# The SRAMs have a typical view only, which every corner reads.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ==============================================================================
# Design
# ==============================================================================

read_verilog $views/pec_engine.v
link_design pec_engine
read_spef $views/pec_engine.spef

# ==============================================================================
# Constraints
# ==============================================================================

set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    puts "VIEWS_CHECK FAIL block timing: [file tail $sdc] sources another file: $line"
    exit 1
  }
}

# The block pass reads the standalone SDC as it is. The nominal pass times
# the block as nominal views were written: write_timing_model sets the
# derates aside, and the views were made from an SDC without its driving
# cells. The clock pass keeps the derates and the inputs' drivers and drops
# only the clock ports' drivers, as every view has an ideal clock edge.
if {$pass in {nominal clock}} {
  set kept {}
  set dropped 0
  foreach line $lines {
    set driver [string match "set_driving_cell*" [string trim $line]]
    if {$driver && ($pass eq "nominal" || [regexp {get_ports \{(clk|pclk)\}} $line])} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    puts "VIEWS_CHECK FAIL block timing: $sdc has no set_driving_cell to leave out"
    exit 1
  }
  set sdc $work/block_${corner}_$pass.sdc
  set handle [open $sdc w]
  puts $handle [join $kept "\n"]
  close $handle
}
read_sdc $sdc
if {$pass eq "nominal"} {
  unset_timing_derate
}

# ==============================================================================
# Port paths
# ==============================================================================

group_interfaces block_ports
set prefix $work/block_${corner}_$pass
file delete -force $prefix.slack $prefix.paths
report_interfaces "$pass $corner" $prefix.slack $prefix.paths
puts "views_check $pass $corner reported"

# ==============================================================================
# Mean clock arrival and sign-off's slack at the ports
# ==============================================================================

# The mean clock arrival of the pass, as the clocks file gives it: registers
# without SRAM clock pins and clock gates, each midway between its early and
# late rising arrival.
if {$pass eq "nominal" || $::env(VIEWS_DERATED) ne "1"} {
  exit
}
foreach clock {clk pclk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $cell] || [string match ICG* $cell]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts "VIEWS_CHECK FAIL block timing: no register of $clock"
    exit 1
  }
  puts [format "views_check %s %s mean %s %.2f registers %d" $pass $corner $clock \
    [sta::time_sta_ui [expr {$sum / $count}]] $count]
}

# Every slack that sign-off reports at an endpoint that is a port, or on a
# path that starts at one, must be the block pass's at that endpoint.
if {$pass ne "block" || ![info exists ::env(SIGNOFF_TSV)]} {
  exit
}
set handle [open $::env(SIGNOFF_TSV)]
set rows 0
set worst_difference 0.0
set worst_row ""
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields - delay - - value endpoint startpoint
  if {[string first / $endpoint] >= 0 && [string first / $startpoint] >= 0} {
    continue
  }
  set object [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  set slack [get_property $object slack_$delay]
  set difference [expr {abs($slack - $value * 1000.0)}]
  incr rows
  if {$difference >= $worst_difference} {
    set worst_difference $difference
    set worst_row "$delay $endpoint from $startpoint, sign-off [format %.2f [expr {$value * 1000.0}]] ps"
  }
}
close $handle
if {$rows == 0} {
  puts "VIEWS_CHECK FAIL block timing: no port rows in $::env(SIGNOFF_TSV)"
  exit 1
}
puts [format "views_check signoff %s rows %d worst_difference %.3f at %s" $corner $rows $worst_difference $worst_row]
