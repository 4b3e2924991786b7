# ==============================================================================
# spare_report.tcl : spare list, checks and picture of the final layout
# ==============================================================================

read_db $::env(PEC_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(PEC_REPORTS)
file mkdir $reports

# Legalization moves a cluster's cells up to about 6 um from its center
# (place runs of release 1.2), and the plan's reach is 27 um to the center.
set move_limit  8.0
set reach_limit 30.0

# The clock port above a pin, through buffers and inverters only
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "none"
}

# ==============================================================================
# Spares against the list written at insertion
# ==============================================================================

set planned [open $::env(PEC_SPARES_PLACED) r]
gets $planned
set errors {}
set rows {}
set flops 0
set gates 0
set centers [dict create]
set placed  [dict create]
while {[gets $planned line] >= 0} {
  lassign [split $line ,] name cell cluster clock center_x center_y
  dict set centers $cluster [list $center_x $center_y]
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
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($x - $center_x) + abs($y - $center_y) > $move_limit} {
    lappend errors [format "%s stands %.1f um from its cluster center" $name [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  }

  # Gates and ties keep dont_touch, gate inputs their ties, outputs no load
  set leaf_net ""
  set previous ""
  if {$clock eq ""} {
    if {![$inst isDoNotTouch]} {
      lappend errors "$name lost dont_touch"
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$pin getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ![string match "spare_${cluster}_low_*" [$net getName]]} {
          lappend errors "$name/[$mterm getName] is not tied"
        }
      } elseif {[string match "TIELO*" $cell]} {
        if {$net eq "NULL" || [$net getName] ne [string map {_tie_ _low_} $name]} {
          lappend errors "$name drives no tie net of its own"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend errors "$name/[$mterm getName] has a load"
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
      set source [clock_source $net]
      if {$source ne $clock} {
        lappend errors "$name is clocked from $source, not $clock"
      }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || ![string match "spare_${cluster}_low_*" [$net getName]]} {
      lappend errors "$name/D is not tied"
    }
    foreach pin_name {SI SE} {
      if {[[$inst findITerm $pin_name] getNet] eq "NULL"} {
        lappend errors "$name/$pin_name is open"
      }
    }
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "QN"} {
          set previous [[$pin getInst] getName]
        }
      }
    }
    incr flops
  }

  lappend rows [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $cell $cluster \
    $x $y [$inst getOrient] $clock $leaf_net $previous]
  dict lappend placed $cluster [list $x $y]
}
close $planned

# Reach from every row site to the nearest cluster as placed, every 1 um
set cluster_points {}
foreach cluster [dict keys $placed] {
  set sum_x 0.0
  set sum_y 0.0
  foreach point [dict get $placed $cluster] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength [dict get $placed $cluster]]
  lappend cluster_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set reach 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu)}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    set nearest -1
    foreach point $cluster_points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
if {$reach > $reach_limit} {
  lappend errors [format "a row site lies %.1f um from the nearest placed cluster, over %.1f um" $reach $reach_limit]
}

set listing [open $reports/pec_engine_spares.csv w]
puts $listing "name,cell,cluster,x_um,y_um,orientation,clock,clock_net,scan_previous"
puts $listing [join $rows \n]
close $listing

if {[llength $errors] > 0} {
  foreach error [lrange $errors 0 19] {
    puts "SPARES FAIL $error"
  }
  utl::error FLW 961 "spare report: [llength $errors] faults in the spares"
}
puts [format "SPARES PASS %d spares in %d clusters, %d gates and %d flops, reach %.1f um, list in %s" \
  [llength $rows] [dict size $placed] $gates $flops $reach $reports/pec_engine_spares.csv]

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
