# ==============================================================================
# post_cts.tcl : SRAM clocks on the register tree, constraints, repair
# ==============================================================================

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The net a clock net hangs from, through tree buffers only. A clock gate
# stops the trace, so a gated leaf never leads back to the SRAM's own net.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The leaf buffer nearest to (x, y) that clocks flops and hangs, ungated,
# from the net the SRAM was on.
proc nearest_leaf {block root x y} {
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [[tree_root $net] getName] ne $root} {
      continue
    }
    set clocks_flops 0
    foreach load [$net getITerms] {
      if {[string match "SDFH*" [[[$load getInst] getMaster] getName]]} {
        set clocks_flops 1
        break
      }
    }
    if {!$clocks_flops} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own, beside its clock pin and driven from the
# net that drives the nearest leaf buffer, so that it is clocked one stage
# below that net like the flops of the leaf. On the leaf net itself, the
# macro's pin load and wire had raised the leaf's slew to 70 to 144 ps at the
# slow corner (first tree of this outline), against 60 ps at sign-off's
# typical corner.
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set halo   [expr {round(2.7 * $dbu)}]
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf $block $root $pin_x $pin_y]
  if {$leaf eq ""} {
    utl::error FLW 922 "post-CTS: no register leaf buffer near $name"
  }
  set parent [[$leaf findITerm A] getNet]
  # Just outside the 2.16 um row halo on the side of the pins (the stage sees
  # no floorplan variables); legalization moves it to
  # the nearest free row.
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set bank [lindex [split $name /] 0]
  set driver [odb::dbInst_create $block $buffer clkbuf_sram_$bank]
  set net [odb::dbNet_create $block clknet_sram_$bank]
  $net setSigType CLOCK
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  utl::info FLW 923 "post-CTS: $name/clk behind clkbuf_sram_$bank on [$parent getName], beside [$leaf getName]"
}

# ==============================================================================
# Clock gates beside their trees
# ==============================================================================

# The tree builder leaves each unit clock gate where placement put it, near
# its enable logic, and drives the gated tree from a root buffer at the
# centroid of its registers. The ingest gate (ICGx1) stood 65 um from its
# root buffer, whose input then read 333 ps of slew at the slow corner, over
# the 320 ps limit, and the row buffer was clocked 93 to 101 ps after the
# mean arrival (flow run 17). Each gate that drives one buffer more than
# 10 um away is moved beside it, so that the tree buffer above the gate
# drives the long wire. The long-net split below then buffers that wire.
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      lappend loads [$pin getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [lindex $loads 0]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  set distance [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
  if {$distance <= 10 * $dbu} {
    continue
  }
  $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
  $inst setPlacementStatus PLACED
  utl::info FLW 929 [format "post-CTS: %s moved %.1f um, beside %s" [$inst getName] \
    [expr {$distance / double($dbu)}] [$root getName]]
}

# ==============================================================================
# Long tree nets
# ==============================================================================

# The tree builder drives leaf buffers up to 110 um away over one net, and that
# wire put the leaves at the die edges, which clock most port registers, 60 ps
# after the mean arrival. Loads beyond this distance from the driver are
# grouped by direction, and each group of two or more, or with an SRAM or a
# clock gate, gets a buffer at its centroid, so the long wire carries one load.
# A far clock gate alone on such a net had 89.5 ps of slew at its clock pin at
# the slow corner (first tree of this outline).
# The pins were moved in odb, which the parasitics don't follow, and
# insert_buffer stops on the stale state (EST-0104).
estimate_parasitics -placement

set split_distance [expr {round(40.0 * $dbu)}]
set split_count 0
foreach net [$block getNets] {
  if {![string match "clknet_*" [$net getName]]} {
    continue
  }
  set driver "NULL"
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set groups [dict create]
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    set single [expr {[$master isBlock] || [string match "ICG*" [$master getName]]}]
    if {$pin eq $driver || !($single || [string match "BUF*" [$master getName]])} {
      continue
    }
    set box [$pin getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $driver_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $driver_y}]
    if {abs($dx) + abs($dy) <= $split_distance} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
      set side [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend groups $side [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
      [expr {$driver_x + $dx}] [expr {$driver_y + $dy}] $single]
  }
  dict for {side loads} $groups {
    set names {}
    set sum_x 0
    set sum_y 0
    set singles 0
    foreach load $loads {
      lassign $load name x y single
      lappend names $name
      incr sum_x $x
      incr sum_y $y
      incr singles $single
    }
    if {[llength $names] < 2 && $singles == 0} {
      continue
    }
    set location [list [expr {$sum_x / [llength $names] / double($dbu)}] [expr {$sum_y / [llength $names] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $names] \
      -location $location -buffer_name clksplit_$split_count -net_name clknet_split_$split_count
    utl::info FLW 924 "post-CTS: [$net getName] split, [llength $names] loads to the $side behind clksplit_$split_count"
    incr split_count
  }
}

# ==============================================================================
# Port registers
# ==============================================================================

# Sign-off holds the registers on port paths to 5% of the period (44.4 ps) of
# the mean clock arrival at every corner. The ungated register tree (clk_regs)
# clocks them, and the tree builder delays its root by a chain of buffers to
# meet the gated trees, which hold most registers. On the first tree of this
# outline the port registers then arrived 17.5 ps before to 54.7 ps after the
# mean (estimated parasitics, both corners).
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc port_registers {} {
  set found [dict create]
  # The scan ports count as well: sign-off times them in the functional mode
  # too, and found the ends of the chains among its 266 port registers where
  # this list, without them, found 204 (flow run 17). The registers are those
  # of the ports' whole fan-in and fan-out: the worst path of each port alone
  # missed u_ingest/ready_q, which feeds cov_ready beside the reset
  # synchronizer and arrived 63.8 ps before the mean at sign-off (flow run 19).
  set pins [concat \
    [get_fanout -flat -endpoints_only -from [get_ports {cov_valid cov_last cov_data[*] dose_ready scan_in[*]}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {cov_ready dose_valid dose_last dose_data[*] scan_out[*]}]]]
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      set name [get_full_name $pin]
      dict set found [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  return $found
}

# Each port register's clock pin (an STA object) with its least and greatest offset from the
# mean, in ps, over the corners.
proc port_offsets {registers} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {![dict exists $registers [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      continue
    }
    set low 1e9
    set high -1e9
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      set low  [expr {min($low, $off)}]
      set high [expr {max($high, $off)}]
    }
    lappend found [list $pin $low $high]
  }
  return $found
}

proc port_spread {registers} {
  set low 1e9
  set high -1e9
  foreach row [port_offsets $registers] {
    set low  [expr {min($low, [lindex $row 1])}]
    set high [expr {max($high, [lindex $row 2])}]
  }
  return [list $low $high]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# The delay buffers above the root buffer of the register tree, nearest first.
proc root_delay_chain {block} {
  set chain {}
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root eq "NULL"} {
    return $chain
  }
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "delaybuf_*" [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Takes a buffer out: its loads move to its input net.
proc bypass_buffer {block inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set master [[$inst getMaster] getName]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  set undo [list $master [$inst getName] [$inst getLocation] [$input getName] [$output getName] \
    [lmap pin $loads {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $undo
}

proc restore_buffer {block undo} {
  lassign $undo master name location input_name output_name loads
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach load $loads {
    lassign $load load_inst load_pin
    set pin [[$block findInst $load_inst] findITerm $load_pin]
    $pin disconnect
    $pin connect $output
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set port_regs [port_registers]
lassign [port_spread $port_regs] low high
utl::info FLW 925 [format "post-CTS: %d port registers from %+.1f to %+.1f ps of the mean" \
  [dict size $port_regs] $low $high]

# Sign-off reads the routed tree a few ps apart from this estimate, so the
# registers are brought to within 32 ps of the mean here, against its 44.4:
# a dose_data register estimated at +42.5 ps read +44.5 ps at FF (flow run 19).
set port_target 32.0

# The port registers are spread over more than twice that: on the first tree
# of this outline from -27.4 to +32.3 ps, and on the first with the scan ends
# among them from -46.1 ps (west inputs, slow corner) to +50.7 ps (east
# outputs, fast corner). In up to three rounds, every port register that
# arrives more than twice the target before the latest one gets one more
# buffer stage, grouped by its clock net.
proc delay_early_registers {port_regs target round} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows [port_offsets $port_regs]
  set high -1e9
  set low 1e9
  foreach row $rows {
    set low  [expr {min($low, [lindex $row 1])}]
    set high [expr {max($high, [lindex $row 2])}]
  }
  if {$high - $low <= 2 * $target} {
    return 0
  }
  set early [dict create]
  foreach row $rows {
    lassign $row pin row_low row_high
    if {$row_low < $high - 2 * $target} {
      dict lappend early [get_full_name [$pin net]] $pin
    }
  }
  set count 0
  dict for {net pins} $early {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    set name clkport_${round}_$count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
      -location $location -buffer_name $name -net_name clknet_port_${round}_$count
    utl::info FLW 928 "post-CTS: [llength $pins] early port registers on $net behind $name"
    incr count
  }
  return $count
}
for {set round 0} {$round < 3} {incr round} {
  if {[delay_early_registers $port_regs $port_target $round] == 0} {
    break
  }
  lassign [port_spread $port_regs] low high
  utl::info FLW 925 [format "post-CTS: after round %d, port registers from %+.1f to %+.1f ps of the mean" \
    $round $low $high]
}

# Then the register tree is moved against the mean: the chain of delay
# buffers above its root is shortened while the worst offset shrinks, or, if
# the port registers are early, a buffer is added above the root while it
# shrinks.
if {$low + $high > 0} {
  foreach inst [root_delay_chain $block] {
    set worst [expr {max(abs($low), abs($high))}]
    set name [$inst getName]
    set undo [bypass_buffer $block $inst]
    lassign [port_spread $port_regs] new_low new_high
    if {max(abs($new_low), abs($new_high)) >= $worst} {
      restore_buffer $block $undo
      lassign [port_spread $port_regs] low high
      utl::info FLW 926 [format "post-CTS: %s kept, without it %+.1f to %+.1f ps" $name $new_low $new_high]
      break
    }
    set low $new_low
    set high $new_high
    utl::info FLW 927 [format "post-CTS: %s taken out, port registers from %+.1f to %+.1f ps" $name $low $high]
  }
} else {
  set root [$block findInst clkbuf_regs_0_clk]
  for {set count 0} {$root ne "NULL" && $count < 4} {incr count} {
    set worst [expr {max(abs($low), abs($high))}]
    set input [[$root findITerm A] getNet]
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$input getName] \
      -load_pins [get_pins clkbuf_regs_0_clk/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name delaybuf_port_$count -net_name clknet_delay_port_$count
    lassign [port_spread $port_regs] new_low new_high
    if {max(abs($new_low), abs($new_high)) >= $worst} {
      set added [[[$root findITerm A] getNet] getITerms]
      foreach pin $added {
        if {[$pin isOutputSignal]} {
          bypass_buffer $block [$pin getInst]
        }
      }
      lassign [port_spread $port_regs] low high
      utl::info FLW 926 [format "post-CTS: no buffer added above the register tree, with it %+.1f to %+.1f ps" $new_low $new_high]
      break
    }
    set low $new_low
    set high $new_high
    utl::info FLW 927 [format "post-CTS: a buffer added above the register tree, port registers from %+.1f to %+.1f ps" $low $high]
  }
}
utl::info FLW 925 [format "post-CTS: %d port registers from %+.1f to %+.1f ps of the mean" \
  [dict size $port_regs] $low $high]

# ==============================================================================
# Constraints and repair
# ==============================================================================

# SDC_FILE is unset at this stage, so the flow SDC is named by its own path.
# Read after the tree, it puts the port budgets on the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc
estimate_parasitics -placement

repair_timing_helper

# The same reach as in placement, for cells drawn over the macros
detailed_placement -max_displacement {120 90}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
