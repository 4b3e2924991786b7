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
# the block as the views were written: write_timing_model sets the derates
# aside, and the views were made from an SDC without its driving cells.
if {$pass eq "nominal"} {
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[string match "set_driving_cell*" [string trim $line]]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    puts "VIEWS_CHECK FAIL block timing: $sdc has no set_driving_cell to leave out"
    exit 1
  }
  set sdc $work/block_${corner}_nominal.sdc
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
