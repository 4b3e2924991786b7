# ==============================================================================
# eco.tcl : timing repair on the routed database, with extracted parasitics
# ==============================================================================

# The flow anchors the port budgets on the register nearest the mean clock
# arrival when the SDC is read, and later stages keep that register. With
# global-route parasitics it arrived 33 ps after the new mean at the slow
# corner (flow run 17), so the global-route repair saw the input paths 33 ps
# short of setup and 33 ps long of hold, where sign-off, which takes the mean
# afresh, sees the opposite. This stage reads the routed database in a session
# of its own, extracts it, reads the SDC once, so the budgets stand on the
# routed mean, and repairs slew, clock-pin slew, hold and setup. The changed
# nets lose their wires, and the database is written for flow/eco_route.tcl,
# which routes them in a session of its own (flow/eco.sh).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_db $::env(PEC_ECO_IN)
set out_dir   $::env(PEC_ECO_OUT)
file mkdir $out_dir
read_db $source_db
source $::env(LAYER_PARASITICS_FILE)

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The database is extracted in a session of its own (flow/extract_spef.tcl),
# because extraction drops the router's patches from the database in memory.
# The kit has one extraction rule set, so both corners read one SPEF.
proc extract_both_corners {database spef} {
  set ::env(PEC_EXTRACT_DB) $database
  set ::env(PEC_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $::env(PEC_ROOT)/flow/extract_spef.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_both_corners $source_db $out_dir/eco_before.spef

set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc

proc report_state {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  utl::info FLW 951 [format "eco %s: setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
    $label $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
  return [list $setup $hold]
}
lassign [report_state "before"] setup_before hold_before
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
report_checks -path_delay max -group_path_count 5 -digits 1 -format end

# ==============================================================================
# Repair
# ==============================================================================


# Instances and the nets on their pins, before the repair.
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
proc inst_places {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $found
}

set block [ord::get_db_block]
remove_fillers
set pins_before   [net_pins $block]
set places_before [inst_places $block]

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Port registers on the routed slow corner (flow/eco_ports.tcl): the goal of
# 26 ps leaves 4 ps of the specification's 30 ps to the routing of the
# changed clock nets.
source $::env(PEC_FLOW)/eco_ports.tcl
eco_speed_branches 26.0 12
eco_balance_ports 26.0 25.0 32
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Clock pins: sign-off holds their slew to 60 ps at the typical corner, and
# the slow corner read 1.12 times the typical on the worst pin (flow run 17:
# 69.6 ps against 62.2 ps, on a leaf net 74 um wide). A tree buffer that
# drives a register clock pin of more than 63 ps at the slow corner is sized
# up a step; a BUFx12f is cloned instead: the clone, on the same input net,
# takes the loads on the far side of the worst pin, beyond half its distance.
proc pin_location {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clone_clock_buffer {block driver worst_pin} {
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  lassign [pin_location [$driver findITerm Y]] x0 y0
  lassign [pin_location $worst_pin] wx wy
  set wdx [expr {$wx - $x0}]
  set wdy [expr {$wy - $y0}]
  set reach [expr {abs($wdx) + abs($wdy)}]
  set far {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $driver} {
      continue
    }
    lassign [pin_location $pin] px py
    set dx [expr {$px - $x0}]
    set dy [expr {$py - $y0}]
    if {$dx * $wdx + $dy * $wdy > 0 && abs($dx) + abs($dy) > $reach / 2} {
      lappend far $pin
    }
  }
  set loads [expr {[llength [$output getITerms]] - 1}]
  if {[llength $far] == 0 || [llength $far] == $loads} {
    return 0
  }
  set sum_x 0
  set sum_y 0
  foreach pin $far {
    lassign [pin_location $pin] px py
    incr sum_x $px
    incr sum_y $py
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_clone"]
  set net [odb::dbNet_create $block "[$output getName]_clone"]
  $net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $net
  foreach pin $far {
    $pin disconnect
    $pin connect $net
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  return [llength $far]
}
proc clock_slew_repair {limit} {
  set block [ord::get_db_block]
  set steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set done [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_property $other full_name]
      }
    }
    set inst [$block findInst [file dirname $driver]]
    if {$inst eq "NULL" || [dict exists $done [$inst getName]]} {
      continue
    }
    dict set done [$inst getName] 1
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $steps $master]
    set name [get_property $pin full_name]
    if {$index >= 0 && $index < [llength $steps] - 1} {
      set bigger [lindex $steps [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      utl::info FLW 954 [format "eco: clock pin %s at %.1f ps, %s from %s to %s" $name $slew [$inst getName] $master $bigger]
      continue
    }
    set sink [sta::sta_to_db_pin $pin]
    set moved 0
    if {$index == [llength $steps] - 1} {
      set moved [clone_clock_buffer $block $inst $sink]
    }
    if {$moved > 0} {
      utl::info FLW 956 [format "eco: clock pin %s at %.1f ps, %s cloned for %d far loads" $name $slew [$inst getName] $moved]
    } else {
      utl::warn FLW 955 [format "eco: clock pin %s at %.1f ps behind %s (%s), left as it is" $name $slew [$inst getName] $master]
    }
  }
}
clock_slew_repair 63.0

# Hold at the block's edge reads 4 to 6 ps worse in flat timing of a top than
# in the block alone (signoff help closing), so the block keeps 9 ps.
repair_timing -hold -hold_margin 9 -verbose

# Hold repair can stop short on an endpoint (RSZ-0064) whose net also feeds a
# setup-critical load. Where PEC_ECO_HOLD_DELAY names a cell, each endpoint
# still short of hold takes one such delay buffer at its own pin, so that the
# other loads of its net keep their timing.
if {[info exists ::env(PEC_ECO_HOLD_DELAY)]} {
  set dbu [$block getDbUnitsPerMicron]
  set delays 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $::env(PEC_ECO_HOLD_DELAY) -net [get_full_name [$pin net]] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_delay_$delays -net_name hold_delay_net_$delays
    utl::info FLW 957 [format "eco: %s at %.1f ps of hold behind hold_delay_%d" [get_full_name $pin] $slack $delays]
    incr delays
  }
}
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose

# Only new and resized cells move in legalization (signoff help closing):
# every other cell is locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {120 90}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins changed, or one of whose instances moved or was resized,
# loses its wires and is routed again.
set places_after [inst_places $block]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched 0
  foreach pin [$net getITerms] {
    set inst [[$pin getInst] getName]
    lappend pins "$inst/[[$pin getMTerm] getName]"
    if {[dict exists $moved $inst]} {
      set touched 1
    }
  }
  if {!$touched && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins])} {
    set touched 1
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 953 "eco: [dict size $moved] instances new, moved or resized, $rerouted nets to route again"
global_route -end_incremental
report_state "after, changed nets estimated"
write_sdc -no_timestamp $out_dir/5_route.sdc

# With nothing changed, the routed database is kept, with its filler cells.
if {$rerouted == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out_dir/5_route.odb
  utl::info FLW 952 "eco: no net changed, the routed database is kept"
  exit
}
write_db $out_dir/eco_repaired.odb

# Detailed routing, filler cells and the final database follow in
# flow/eco_route.tcl. The slack after the repair is left to sign-off, which
# extracts afresh.
