# ==============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==============================================================================
# Plan
# ==============================================================================

# One cluster for each cell of a lattice over the core, which puts every row
# site within half a pitch in x plus half in y of a cluster.
set pitch_x 40.5
set pitch_y 13.5
set reach_limit 27.0
set center_margin 3.0

#   cell                        count
set cluster_cells {
    INVx2_ASAP7_75t_L           3
    INVx4_ASAP7_75t_L           1
    BUFx2_ASAP7_75t_L           2
    BUFx4_ASAP7_75t_L           1
    NAND2x1_ASAP7_75t_L         3
    NAND3x1_ASAP7_75t_L         1
    NOR2x1_ASAP7_75t_L          3
    NOR3x1_ASAP7_75t_L          1
    AOI21x1_ASAP7_75t_L         2
    AOI22x1_ASAP7_75t_L         2
    OAI21x1_ASAP7_75t_L         2
    OAI22x1_ASAP7_75t_L         2
    AO22x1_ASAP7_75t_L          3
    XOR2x1_ASAP7_75t_L          1
    XNOR2x1_ASAP7_75t_L         1
    TIEHIx1_ASAP7_75t_L         1
}
set flop_cell       SDFHx1_ASAP7_75t_L
set clk_flops       3
set pclk_flops      2
set pclk_clusters   4
set tie_cell        TIELOx1_ASAP7_75t_L
set loads_per_tie   20

# ==============================================================================
# Cluster centers
# ==============================================================================

# Row segments by their lower edge, for the point queries below
set row_height 0
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc unblocked {x y} {
  foreach box $::spare_blockages {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return 0
    }
  }
  return 1
}

proc free_point {x y} {
  set bottom [expr {$::spare_row_origin + (($y - $::spare_row_origin) / $::spare_row_height) * $::spare_row_height}]
  if {![dict exists $::spare_row_spans $bottom]} {
    return 0
  }
  foreach span [dict get $::spare_row_spans $bottom] {
    lassign $span x_min x_max
    if {$x >= $x_min && $x < $x_max} {
      return [unblocked $x $y]
    }
  }
  return 0
}

# A center needs free rows 3 um to each side, so that its cells legalize
# next to it and not over a macro.
proc free_center {x y margin} {
  foreach {dx dy} [list 0 0 -$margin 0 $margin 0 0 -$margin 0 $margin] {
    if {![free_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
      return 0
    }
  }
  return 1
}

# Hook scripts run inside a proc, so the queries read the tables as globals.
set ::spare_row_spans  $row_spans
set ::spare_row_height $row_height
set ::spare_row_origin [lindex [lsort -integer [dict keys $row_spans]] 0]
set ::spare_blockages  $blockage_boxes

# Each lattice cell keeps the free point nearest its middle, searched in
# rings of 1 um, so that channels between macros get a cluster too.
set centers {}
set columns [expr {int([$core dx] / ($pitch_x * $dbu))}]
set rows    [expr {int([$core dy] / ($pitch_y * $dbu))}]
set ring    $dbu
set margin  [expr {round($center_margin * $dbu)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set middle_x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x * $dbu)}]
    set middle_y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y * $dbu)}]
    set half_x [expr {round($pitch_x * $dbu / 2)}]
    set half_y [expr {round($pitch_y * $dbu / 2)}]
    set found {}
    for {set radius 0} {$radius <= $half_x + $half_y && $found eq {}} {incr radius $ring} {
      for {set dx -$radius} {$dx <= $radius && $found eq {}} {incr dx $ring} {
        set dy [expr {$radius - abs($dx)}]
        foreach sign {1 -1} {
          if {abs($dx) > $half_x || $dy > $half_y} {
            continue
          }
          set x [expr {$middle_x + $dx}]
          set y [expr {$middle_y + $sign * $dy}]
          if {[free_center $x $y $margin]} {
            set found [list r${row}c$column $x $y]
            break
          }
        }
      }
    }
    if {$found ne {}} {
      lappend centers $found
    }
  }
}
if {[llength $centers] == 0} {
  utl::error FLW 951 "spares: no free cluster center"
}

# Reach: the longest Manhattan distance from a row site to its nearest center,
# sampled every 1 um along each row.
set step $dbu
set reach 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    if {![unblocked $x $y]} {
      continue
    }
    set nearest -1
    foreach center $centers {
      lassign $center name center_x center_y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
set reach_um [expr {$reach / double($dbu)}]
if {$reach_um > $reach_limit} {
  utl::error FLW 952 [format "spares: a row site lies %.1f um from its nearest cluster, over %.1f um" $reach_um $reach_limit]
}

# ==============================================================================
# pclk flops
# ==============================================================================

# The pclk registers sit in one corner of the block, so its spare flops go
# only to the clusters nearest their centroid, to keep the pclk tree short.
set clk_net  [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach pin [$pclk_net getITerms] {
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set sum_x [expr {$sum_x + $pin_x}]
  set sum_y [expr {$sum_y + $pin_y}]
  incr count
}
if {$count == 0} {
  utl::error FLW 953 "spares: pclk drives no placed pin"
}
set pclk_x [expr {$sum_x / $count}]
set pclk_y [expr {$sum_y / $count}]
set by_distance {}
foreach center $centers {
  lassign $center name x y
  lappend by_distance [list $name [expr {abs($x - $pclk_x) + abs($y - $pclk_y)}]]
}
set pclk_names {}
foreach entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$pclk_clusters - 1}]] {
  lappend pclk_names [lindex $entry 0]
}

# ==============================================================================
# Insertion
# ==============================================================================

# Every spare is dont_touch but the flops, which the tree builder must be free
# to hang on its leaves (ODB-0370). Cells start stacked around the center, and
# detailed placement legalizes them with the rest.
set db     [ord::get_db]
set height [expr {round(0.27 * $dbu)}]
set span   [expr {round(6.0 * $dbu)}]
set spares 0
set ties   0
set kept   {}
set spare_flops {}
set listing [open $::env(RESULTS_DIR)/spares.csv w]
puts $listing "name,cell,cluster,clock,center_x,center_y"

proc spare_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 954 "spares: no master $name"
  }
  return $master
}

foreach center $centers {
  lassign $center name center_x center_y
  set members {}
  foreach {cell count} $cluster_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $cell [string tolower [lindex [split $cell _] 0]]_$index ""]
    }
  }
  for {set index 0} {$index < $clk_flops} {incr index} {
    lappend members [list $flop_cell clk_flop_$index $clk_net]
  }
  if {$name in $pclk_names} {
    for {set index 0} {$index < $pclk_flops} {incr index} {
      lappend members [list $flop_cell pclk_flop_$index $pclk_net]
    }
  }

  set x [expr {$center_x - $span / 2}]
  set y [expr {$center_y - 2 * $height}]
  set inputs {}
  foreach member $members {
    lassign $member cell suffix clock_net
    set master [spare_master $db $cell]
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    if {$x + [$master getWidth] > $center_x + $span / 2} {
      set x [expr {$center_x - $span / 2}]
      set y [expr {$y + $height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    puts $listing [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $cell $name \
      [expr {$clock_net eq {} ? {} : [$clock_net getName]}] [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
    if {$clock_net eq ""} {
      lappend kept $inst
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $pin connect $clock_net
      } elseif {[$mterm getName] ni {SI SE}} {
        lappend inputs $pin
      }
    }
    if {$clock_net ne ""} {
      lappend spare_flops [list $inst [$clock_net getName]]
    }
    incr spares
  }

  # Inputs are tied low in groups, each with a tie cell of its own
  set tie_master [spare_master $db $tie_cell]
  for {set first 0} {$first < [llength $inputs]} {incr first $loads_per_tie} {
    set group [expr {$first / $loads_per_tie}]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$group]
    $tie setLocation [expr {$center_x + $span / 2}] [expr {$center_y - 2 * $height + $group * $height}]
    $tie setPlacementStatus PLACED
    lappend kept $tie
    puts $listing [format "%s,%s,%s,,%.3f,%.3f" [$tie getName] $tie_cell $name \
      [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
    # The net must not share the tie cell's name: a Verilog netlist or a SPEF
    # that holds both cannot be read (gate-level simulation, first release run).
    set net [odb::dbNet_create $block spare_${name}_low_$group]
    [$tie findITerm L] connect $net
    foreach pin [lrange $inputs $first [expr {$first + $loads_per_tie - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
    incr ties
  }
}

close $listing

# ==============================================================================
# Scan
# ==============================================================================

# Each spare flop goes into the chain of its clock right after the nearest
# design flop whose QN feeds a next flop's SI, so that no chain end moves and
# the spare is tested like the rest. Its SE takes that flop's scan enable.
# No two spares follow the same flop, so that no chain hops between clusters.
set chained {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set clocks [get_name [get_property [get_pins "[$inst getName]/CLK"] clocks]]
  lassign [$inst getLocation] x y
  lappend chained [list $inst $clocks $x $y]
}

proc next_scan_pin {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set found {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [lindex $found 0]
}

set followed [dict create]
foreach entry $spare_flops {
  lassign $entry spare clock
  lassign [$spare getLocation] spare_x spare_y
  set best {}
  set best_distance -1
  foreach candidate $chained {
    lassign $candidate inst clocks x y
    if {$clocks ne $clock} {
      continue
    }
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    if {![dict exists $followed [$inst getName]] && [next_scan_pin $inst] ne "NULL"} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::error FLW 956 "spares: no chain of $clock for [$spare getName]"
  }
  set next_pin [next_scan_pin $best]
  $next_pin disconnect
  set net [odb::dbNet_create $block [$spare getName]_scan]
  [$spare findITerm QN] connect $net
  $next_pin connect $net
  [$spare findITerm SI] connect [[$best findITerm QN] getNet]
  [$spare findITerm SE] connect [[$best findITerm SE] getNet]
  dict set followed [$best getName] 1
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

utl::info FLW 955 [format "spares: %d cells and %d ties in %d clusters, %d flops on chains, pclk flops in %s, reach %.1f um" \
  $spares $ties [llength $centers] [llength $spare_flops] [join $pclk_names ,] $reach_um]
