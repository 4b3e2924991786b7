# ==============================================================================
# spare_report.tcl : spare list and picture of the final layout
# ==============================================================================

read_db $::env(PEC_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(PEC_REPORTS)
file mkdir $reports

# ==============================================================================
# Spares against the list written at insertion
# ==============================================================================

set planned [open $::env(PEC_SPARES_PLACED) r]
gets $planned
set errors {}
set rows {}
set flops 0
set gates 0
while {[gets $planned line] >= 0} {
  lassign [split $line ,] name cell cluster clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend errors "$name is gone"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    lappend errors "$name is $master, placed as $cell"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend errors "$name is [$inst getPlacementStatus]"
  }

  # Gates and ties keep dont_touch; every gate input stays on a spare tie
  set leaf_net ""
  if {$clock eq ""} {
    if {![$inst isDoNotTouch]} {
      lappend errors "$name lost dont_touch"
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match "spare_${cluster}_tie_*" [$net getName]]} {
        lappend errors "$name/[$mterm getName] is not tied"
      }
    }
    if {![string match "TIELO*" $cell]} {
      incr gates
    }
  } else {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      lappend errors "$name has no clock"
    } else {
      set leaf_net [$net getName]
    }
    foreach pin_name {SI SE D} {
      if {[[$inst findITerm $pin_name] getNet] eq "NULL"} {
        lappend errors "$name/$pin_name is open"
      }
    }
    incr flops
  }

  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $cell $cluster \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $clock $leaf_net]
}
close $planned

set listing [open $reports/pec_engine_spares.csv w]
puts $listing "name,cell,cluster,x_um,y_um,orientation,clock,clock_net"
puts $listing [join $rows \n]
close $listing

if {[llength $errors] > 0} {
  foreach error [lrange $errors 0 19] {
    puts "SPARES: $error"
  }
  utl::error FLW 961 "spare report: [llength $errors] spares changed since insertion"
}
utl::info FLW 962 "spare report: [llength $rows] spares kept, $gates gates and $flops flops, list in $reports/pec_engine_spares.csv"

# ==============================================================================
# Picture
# ==============================================================================

# The spares alone over the macros and pins: every other standard cell and
# every wire but the spares' own is dropped from this session's copy.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
    continue
  }
  if {[string match "spare_*" [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match "spare_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.25 $reports/spares_layout.png
