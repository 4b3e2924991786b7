# ==============================================================================
# eco_ports.tcl : port registers moved to leaf nets nearer the mean arrival
# ==============================================================================

# The tree script balances the port registers on estimated parasitics over
# both corners, and the routed slow corner read them up to 3.6 ps later than
# that estimate (flow run 20: +35.6 ps at SS against the specification's
# 30 ps). Here, on the extracted routed database, each port register that
# arrives more than the goal away from the mean at either corner is moved to
# the leaf net nearby whose registers arrive closest to the mean at both
# corners, under the same clock gate. Hold and setup repair follow.

# The net that a clock net hangs from through tree buffers only, so that a
# register never leaves its clock gate.
proc eco_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

proc eco_gate_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

proc eco_inst_of {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}

proc eco_port_registers {} {
  set found [dict create]
  foreach pin [concat \
    [get_fanout -flat -endpoints_only -from [get_ports {cov_valid cov_last cov_data[*] dose_ready scan_in[*]}]] \
    [get_fanin -flat -startpoints_only -to [get_ports {cov_ready dose_valid dose_last dose_data[*] scan_out[*]}]]] {
    if {![get_property $pin is_port]} {
      dict set found [eco_inst_of $pin] 1
    }
  }
  return $found
}

# {register {corner offset_ps}} for every clk register, and the port
# registers' worst offset.
proc eco_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [eco_inst_of $pin]
    dict for {corner time} $corners {
      dict set offsets $inst $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc eco_port_spread {offsets port_regs} {
  set low 1e9
  set high -1e9
  dict for {inst unused} $port_regs {
    if {![dict exists $offsets $inst]} {
      continue
    }
    foreach off [dict values [dict get $offsets $inst]] {
      set low  [expr {min($low, $off)}]
      set high [expr {max($high, $off)}]
    }
  }
  return [list $low $high]
}

# Moves every port register beyond the goal at either corner to a leaf net
# within reach whose registers lie nearest the mean. Returns the count.
proc eco_balance_ports {goal reach_um max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_regs [eco_port_registers]
  set offsets [eco_offsets]
  lassign [eco_port_spread $offsets $port_regs] low high
  utl::info FLW 961 [format "eco: %d port registers from %+.1f to %+.1f ps of the mean" [dict size $port_regs] $low $high]

  # Leaf nets: clock nets that drive register clock pins, with their gate,
  # their driver's place, and the offsets of their registers at each corner.
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set sums [dict create]
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        continue
      }
      incr loads
      set inst [[$pin getInst] getName]
      if {[dict exists $offsets $inst]} {
        dict for {corner off} [dict get $offsets $inst] {
          if {![dict exists $sums $corner]} {
            dict set sums $corner 0.0
          }
          dict set sums $corner [expr {[dict get $sums $corner] + $off}]
        }
        dict lappend sums count $inst
      }
    }
    if {$driver eq "NULL" || ![dict exists $sums count]} {
      continue
    }
    set count [llength [dict get $sums count]]
    set means [dict create]
    dict for {corner total} $sums {
      if {$corner ne "count"} {
        dict set means $corner [expr {$total / $count}]
      }
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [eco_gate_net $net] $x $y $loads $means]
  }

  set moved 0
  dict for {inst unused} $port_regs {
    if {![dict exists $offsets $inst]} {
      continue
    }
    set own [dict get $offsets $inst]
    set worst [tcl::mathfunc::max {*}[lmap off [dict values $own] {expr {abs($off)}}]]
    if {$worst <= $goal} {
      continue
    }
    set db_inst [$block findInst $inst]
    set clock_pin [$db_inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [dict get $leaves [$net getName]] gate
    lassign [$db_inst getLocation] rx ry

    set best ""
    set best_worst $worst
    dict for {name leaf} $leaves {
      lassign $leaf leaf_gate x y loads means
      if {$name eq [$net getName] || $leaf_gate ne $gate || $loads >= $max_loads} {
        continue
      }
      if {abs($x - $rx) + abs($y - $ry) > $reach_um * $dbu} {
        continue
      }
      set leaf_worst [tcl::mathfunc::max {*}[lmap off [dict values $means] {expr {abs($off)}}]]
      if {$leaf_worst < min($best_worst, $worst - 4.0, $goal)} {
        set best $name
        set best_worst $leaf_worst
      }
    }
    if {$best eq ""} {
      utl::warn FLW 962 [format "eco: port register %s at %.1f ps has no leaf net nearer the mean within %.0f um" $inst $worst $reach_um]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    lassign [dict get $leaves $best] leaf_gate x y loads means
    dict set leaves $best [list $leaf_gate $x $y [expr {$loads + 1}] $means]
    utl::info FLW 963 [format "eco: port register %s at %.1f ps moved from %s to %s (registers at %.1f ps)" \
      $inst $worst [$net getName] $best $best_worst]
    incr moved
  }

  lassign [eco_port_spread [eco_offsets] $port_regs] low high
  utl::info FLW 961 [format "eco: %d port registers moved, now from %+.1f to %+.1f ps of the mean" $moved $low $high]
  return $moved
}

# ==============================================================================
# Late branches
# ==============================================================================

# A branch whose port registers all arrive late at the slow corner is driven
# too weakly for its wire: the west branches of the register tree hang from
# BUFx8 drivers of 50 to 80 um of wire, and their registers read +31 to
# +36 ps at SS against +23 to +28 ps at FF (flow run 20). A stronger driver
# gains more at SS than at FF. Every tree buffer above the late port
# registers is tried one size up, most late registers first, and a size is
# kept only where the worst port register offset over both corners shrinks.
# A resize keeps the routed wires, so the extracted parasitics stay valid.
proc eco_port_worst {port_regs} {
  lassign [eco_port_spread [eco_offsets] $port_regs] low high
  return [list [expr {max(abs($low), abs($high))}] $low $high]
}

proc eco_speed_branches {goal trials} {
  set block [ord::get_db_block]
  set steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set port_regs [eco_port_registers]
  lassign [eco_port_worst $port_regs] worst low high
  utl::info FLW 964 [format "eco: port registers from %+.1f to %+.1f ps of the mean before resizing" $low $high]
  set tried [dict create]

  for {set trial 0} {$trial < $trials && $worst > $goal} {incr trial} {
    set offsets [eco_offsets]
    set counts [dict create]
    dict for {inst unused} $port_regs {
      if {![dict exists $offsets $inst]} {
        continue
      }
      set late [tcl::mathfunc::max {*}[dict values [dict get $offsets $inst]]]
      if {$late <= $goal} {
        continue
      }
      set net [[[$block findInst $inst] findITerm CLK] getNet]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {[lsearch -exact $steps $master] < 0} {
          break
        }
        dict incr counts [$buffer getName]
        set net [[$buffer findITerm A] getNet]
      }
    }

    set kept 0
    foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set buffer [$block findInst $name]
      set master [[$buffer getMaster] getName]
      set index [lsearch -exact $steps $master]
      if {$index == [llength $steps] - 1} {
        continue
      }
      set bigger [lindex $steps [expr {$index + 1}]]
      $buffer swapMaster [[ord::get_db] findMaster $bigger]
      lassign [eco_port_worst $port_regs] new_worst new_low new_high
      if {$new_worst < $worst - 0.3} {
        utl::info FLW 965 [format "eco: %s from %s to %s, port registers from %+.1f to %+.1f ps" \
          $name $master $bigger $new_low $new_high]
        set worst $new_worst
        set kept 1
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $master]
      utl::info FLW 966 [format "eco: %s kept as %s, one size up gave %+.1f to %+.1f ps" $name $master $new_low $new_high]
    }
    if {!$kept} {
      break
    }
  }
  lassign [eco_port_worst $port_regs] worst low high
  utl::info FLW 964 [format "eco: port registers from %+.1f to %+.1f ps of the mean after resizing" $low $high]
}
