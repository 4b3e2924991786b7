# ==============================================================================
# spare_trials.tcl : wire, splice and held-flop trials of the spares
# ==============================================================================

set trial   $::env(PEC_TRIAL)
set reports $::env(PEC_REPORTS)
file mkdir $reports
set report [open $reports/$trial.rpt w]

proc say {text} {
  puts $::report $text
  puts $text
}

# ==============================================================================
# Wire trial
# ==============================================================================

# Each spare type drives one NAND2x1 input over a straight leg, one test cell
# for every input pin and length, in a scratch block of its own. The SS LVT
# Liberty is read alone, without derates.
if {$trial eq "wire"} {
  set types       {INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1}
  set lengths     {0.0 27.0 33.75}
  set input_slew  50.0

  # The specification's cost of one leg, and the Liberty max_transition less
  # the flow's 15% slew margin
  set leg_limit   30.0
  set slew_limit  [expr {320.0 * 0.85}]

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  set libraries 0
  foreach lib $::env(WC_NLDM_LIB_FILES) {
    if {[string match "*_LVT_SS_*" [file tail $lib]]} {
      read_liberty $lib
      incr libraries
    }
  }
  if {$libraries == 0} {
    utl::error FLW 976 "spare trials: no SS LVT Liberty in WC_NLDM_LIB_FILES"
  }

  # Netlist
  set tests {}
  set ports {}
  set lines {}
  set index 0
  foreach type $types {
    set cell ${type}_ASAP7_75t_L
    set inputs {}
    foreach lib_pin [get_lib_pins -quiet */$cell/*] {
      if {[get_property $lib_pin direction] eq "input"} {
        lappend inputs [get_property $lib_pin name]
      }
    }
    if {[llength $inputs] == 0} {
      utl::error FLW 976 "spare trials: no Liberty cell $cell"
    }
    foreach input $inputs {
      foreach length $lengths {
        lappend ports in_$index
        lappend lines "  $cell driver_$index (.${input}(in_$index), .Y(leg_$index));"
        lappend lines "  NAND2x1_ASAP7_75t_L load_$index (.A(leg_$index));"
        lappend tests [list $index $type $input $length]
        incr index
      }
    }
  }
  set netlist [open $reports/wire_trial.v w]
  puts $netlist "module wire_trial ([join $ports {, }]);"
  foreach port $ports {
    puts $netlist "  input $port;"
    puts $netlist "  wire [string map {in_ leg_} $port];"
  }
  puts $netlist [join $lines \n]
  puts $netlist "endmodule"
  close $netlist
  read_verilog $reports/wire_trial.v
  link_design wire_trial

  # Placement: the load pin lies exactly the leg length (Manhattan) from the
  # driver output, and each input port sits on its driver input pin.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M2]
  set legs  [dict create]
  foreach test $tests {
    lassign $test index type input length
    set y      [expr {round((2 + 2 * $index) * 1.08 * $dbu)}]
    set x      [expr {5 * $dbu}]
    set driver [$block findInst driver_$index]
    set load   [$block findInst load_$index]
    foreach inst [list $driver $load] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lassign [[$driver findITerm Y] getAvgXY] - out_x out_y
    lassign [[$load findITerm A] getAvgXY] - in_x in_y
    $load setLocation [expr {$x + round($length * $dbu) - abs($in_y - $out_y) - ($in_x - $out_x)}] $y
    lassign [[$load findITerm A] getAvgXY] - in_x in_y
    dict set legs $index [expr {(abs($in_x - $out_x) + abs($in_y - $out_y)) / double($dbu)}]

    lassign [[$driver findITerm $input] getAvgXY] - pin_x pin_y
    set bpin [odb::dbBPin_create [$block findBTerm in_$index]]
    odb::dbBox_create $bpin $layer [expr {$pin_x - 10}] [expr {$pin_y - 10}] [expr {$pin_x + 10}] [expr {$pin_y + 10}]
    $bpin setPlacementStatus PLACED
  }

  # Timing
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  create_clock -name virtual -period 1000
  set_input_delay 0 -clock virtual [all_inputs]
  set_input_transition $input_slew [all_inputs]

  proc worst_property {pin name} {
    set value [expr {max([get_property $pin ${name}_max_rise], [get_property $pin ${name}_max_fall])}]
    if {$value <= 0.0} {
      utl::error FLW 977 "spare trials: no timing at [get_full_name $pin]"
    }
    return $value
  }

  # Each type keeps its slowest input at the longest leg
  set results [dict create]
  foreach test $tests {
    lassign $test index type input length
    set far [get_pins load_$index/A]
    dict set results $type $input $length \
      [list [worst_property $far arrival] [worst_property $far slew] [dict get $legs $index]]
  }

  say "Wire trial at SS (LVT Liberty, no derate), input slew $input_slew ps, load NAND2x1/A"
  say "Wire: placement estimate of the flow (set_rc.tcl), signal wire [format %.1f [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]] ohm/um and [format %.3f [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]] fF/um"
  say "Delay is from the spare input to the far pin, leg cost is the delay less the delay at 0 um."
  say ""
  say [format "%-9s %-5s %9s %9s %9s %9s %9s %9s %9s" type input "0 um" "27 um" "slew" "cost" "33.75 um" "slew" "cost"]
  set failures {}
  set worst_cost 0.0
  set worst_slew 0.0
  foreach type $types {
    set slowest ""
    set slowest_delay -1
    dict for {input by_length} [dict get $results $type] {
      set delay [lindex [dict get $by_length 33.75] 0]
      if {$delay > $slowest_delay} {
        set slowest $input
        set slowest_delay $delay
      }
    }
    set by_length [dict get $results $type $slowest]
    lassign [dict get $by_length 0.0]   delay_0
    lassign [dict get $by_length 27.0]  delay_27 slew_27 leg_27
    lassign [dict get $by_length 33.75] delay_34 slew_34 leg_34
    if {abs($leg_27 - 27.0) > 0.01 || abs($leg_34 - 33.75) > 0.01} {
      utl::error FLW 977 "spare trials: $type legs placed at $leg_27 and $leg_34 um"
    }
    set cost_27 [expr {$delay_27 - $delay_0}]
    set cost_34 [expr {$delay_34 - $delay_0}]
    say [format "%-9s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $type $slowest \
      $delay_0 $delay_27 $slew_27 $cost_27 $delay_34 $slew_34 $cost_34]
    set worst_cost [expr {max($worst_cost, $cost_27)}]
    set worst_slew [expr {max($worst_slew, $slew_27)}]
    if {$cost_27 > $leg_limit} {
      lappend failures "$type [format %.1f $cost_27] ps"
    }
    if {$slew_27 > $slew_limit} {
      lappend failures "$type slew [format %.1f $slew_27] ps"
    }
  }
  say ""
  set status [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
  say [format "TRIAL wire %s worst 27 um leg cost %.1f ps (limit %.1f), worst far slew %.1f ps (limit %.1f)%s" \
    $status $worst_cost $leg_limit $worst_slew $slew_limit \
    [expr {[llength $failures] ? ", over: [join $failures {, }]" : ""}]]
  close $report
  exit
}

# ==============================================================================
# Design
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PEC_DB)
set spef [expr {[info exists ::env(PEC_SPEF)] ? $::env(PEC_SPEF) : ""}]

# A routed database takes its port budgets from the built tree's mean arrival
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(PEC_ROOT)/constraints/pec_engine_func.sdc
source $::env(LAYER_PARASITICS_FILE)

if {$spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $spef
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set wire_r [est::wire_signal_resistance [sta::cmd_scene]]
set wire_c [est::wire_signal_capacitance [sta::cmd_scene]]

proc slack {pin side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc through_slack {through pin side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set paths [find_timing_paths -through $through -to $pin -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 977 "spare trials: no $side path through [get_full_name $through] to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance_um {from to} {
  lassign [pin_xy $from] from_x from_y
  lassign [pin_xy $to] to_x to_y
  return [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($::dbu)}]
}

proc db_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sta_pin {iterm} {
  return [get_pins [db_name $iterm]]
}

# ==============================================================================
# Parasitics of changed nets
# ==============================================================================

# Without a SPEF the flow's placement estimate is redone on each changed net.
# With one, a changed net keeps the pi model and Elmore delays reduced from
# its extracted wire, and each new pin hangs on a straight leg at the signal
# wire's RC from the nearest old pin. The pi model is then matched again to
# the first three admittance moments of the whole.
proc net_model {driver} {
  set model [dict create]
  set net [get_nets -of_objects $driver]
  foreach rf {rise fall} {
    foreach side {max min} {
      set pi [sta::find_pi_elmore $driver $rf $side]
      if {[llength $pi] != 3} {
        utl::error FLW 977 "spare trials: no reduced parasitics at [get_full_name $driver]"
      }
      dict set model pi $rf $side $pi
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        if {![catch {sta::find_elmore $driver $load $rf $side} elmore] && $elmore ne ""} {
          dict set model elmore [get_full_name $load] $rf $side $elmore
        }
      }
    }
  }
  return $model
}

proc apply_model {driver model} {
  dict for {rf by_side} [dict get $model pi] {
    dict for {side pi} $by_side {
      sta::set_pi_model_cmd $driver $rf $side {*}$pi
    }
  }
  dict for {load by_rf} [dict get $model elmore] {
    dict for {rf by_side} $by_rf {
      dict for {side elmore} $by_side {
        sta::set_elmore_cmd $driver [get_pins $load] $rf $side $elmore
      }
    }
  }
}

# The largest over the corners' libraries
proc pin_cap {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set cap 0.0
  foreach lib_pin [get_lib_pins */$cell/[get_property $pin lib_pin_name]] {
    set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
  }
  return [expr {$cap * 1e-15}]
}

# Admittance moments {y1 y2 y3} of a subtree, seen through a series resistor
proc through_resistor {moments resistance} {
  lassign $moments a1 a2 a3
  return [list $a1 [expr {$a2 - $resistance * $a1 * $a1}] \
    [expr {$a3 - 2 * $resistance * $a1 * $a2 + $resistance * $resistance * $a1 * $a1 * $a1}]]
}

proc add_moments {first second} {
  lassign $first a1 a2 a3
  lassign $second b1 b2 b3
  return [list [expr {$a1 + $b1}] [expr {$a2 + $b2}] [expr {$a3 + $b3}]]
}

# A leg as a uniform line (C/6, 12R/25, 5C/6) with a subtree beyond it
proc leg_moments {length beyond} {
  set leg_r [expr {$::wire_r * $length * 1e-6}]
  set leg_c [expr {$::wire_c * $length * 1e-6}]
  set far [add_moments $beyond [list [expr {$leg_c * 5 / 6}] 0.0 0.0]]
  return [add_moments [through_resistor $far [expr {$leg_r * 12 / 25}]] [list [expr {$leg_c / 6}] 0.0 0.0]]
}

# Pi model {c2 rpi c1} matching three moments
proc pi_of {moments} {
  lassign $moments y1 y2 y3
  if {$y2 >= 0.0 || $y3 <= 0.0} {
    utl::error FLW 977 "spare trials: no pi model for moments $moments"
  }
  set c1 [expr {$y2 * $y2 / $y3}]
  return [list [expr {$y1 - $c1}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] $c1]
}

# New pins given as {pin tap length_um} in order, each tap being the driver,
# an old load or a new pin listed before it. The old net stays a pi model
# whose far node carries the legs hung on old loads, so old loads see Rpi
# times the added cap on top of their own Elmore delay.
proc extend_model {driver model legs} {
  set driver_name [get_full_name $driver]
  set children [dict create]
  set lengths  [dict create]
  set taps     [dict create]
  foreach leg $legs {
    lassign $leg pin tap length
    dict lappend children [get_full_name $tap] [get_full_name $pin]
    dict set lengths [get_full_name $pin] $length
    dict set taps [get_full_name $pin] [get_full_name $tap]
  }

  # Moments and total cap (pins included) below each new pin, last first
  set moments [dict create]
  set below   [dict create]
  foreach leg [lreverse $legs] {
    set name [get_full_name [lindex $leg 0]]
    set node_moments {0.0 0.0 0.0}
    set node_cap [pin_cap [lindex $leg 0]]
    foreach child [expr {[dict exists $children $name] ? [dict get $children $name] : {}}] {
      set length [dict get $lengths $child]
      set node_moments [add_moments $node_moments [leg_moments $length [dict get $moments $child]]]
      set node_cap [expr {$node_cap + $::wire_c * $length * 1e-6 + [dict get $below $child]}]
    }
    dict set moments $name $node_moments
    dict set below $name $node_cap
  }

  set old_loads [dict keys [dict get $model elmore]]
  foreach rf {rise fall} {
    foreach side {max min} {
      lassign [dict get $model pi $rf $side] c2 rpi c1
      set near [list $c2 0.0 0.0]
      set far  [list $c1 0.0 0.0]
      set far_added 0.0
      foreach leg $legs {
        set name [get_full_name [lindex $leg 0]]
        set tap [dict get $taps $name]
        set length [dict get $lengths $name]
        set leg [leg_moments $length [dict get $moments $name]]
        if {$tap eq $driver_name} {
          set near [add_moments $near $leg]
        } elseif {$tap in $old_loads} {
          set far [add_moments $far $leg]
          set far_added [expr {$far_added + $::wire_c * $length * 1e-6 + [dict get $below $name]}]
        }
      }
      dict set model pi $rf $side [pi_of [add_moments $near [through_resistor $far $rpi]]]

      foreach load $old_loads {
        dict set model elmore $load $rf $side \
          [expr {[dict get $model elmore $load $rf $side] + $rpi * $far_added}]
      }
      foreach leg $legs {
        set name [get_full_name [lindex $leg 0]]
        set tap [dict get $taps $name]
        set length [dict get $lengths $name]
        set tap_elmore [expr {$tap eq $driver_name ? 0.0 : [dict get $model elmore $tap $rf $side]}]
        dict set model elmore $name $rf $side [expr {$tap_elmore + $::wire_r * $length * 1e-6 \
          * ($::wire_c * $length * 1e-6 / 2 + [dict get $below $name])}]
      }
    }
  }
  return $model
}

# A new two-pin net as a single leg
proc line_model {load length} {
  set model [dict create]
  set pi [pi_of [leg_moments [expr {max($length, 0.1)}] {0.0 0.0 0.0}]]
  set elmore [expr {$::wire_r * $length * 1e-6 * ($::wire_c * $length * 1e-6 / 2 + [pin_cap $load])}]
  foreach rf {rise fall} {
    foreach side {max min} {
      dict set model pi $rf $side $pi
      dict set model elmore [get_full_name $load] $rf $side $elmore
    }
  }
  return $model
}

proc estimate_nets {iterms} {
  foreach iterm $iterms {
    set net [get_nets -quiet -of_objects [sta_pin $iterm]]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

proc driver_of {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  utl::error FLW 977 "spare trials: net [[$iterm getNet] getName] has no driving cell"
}

# The old pin of a net nearest to a point, driver included
proc nearest_tap {net_iterm to} {
  set best ""
  set best_distance -1
  foreach pin [[$net_iterm getNet] getITerms] {
    set distance [distance_um $pin $to]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ==============================================================================
# Spares
# ==============================================================================

# A spare is free while every signal input sits on a tie net of its cluster
# and its output drives nothing. A spare flop is free while its D is tied.
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(r[0-9]+c[0-9]+)_} $name -> cluster]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  set free 1
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$pin getNet]
    set pin_name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$pin_name in {SI SE}} {
        continue
      }
      if {$net eq "NULL" || ![string match "spare_${cluster}_low_*" [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL" && ![string match "SDFH*" $cell] && ![string match "TIE*" $cell]
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set free 0
    }
  }
  dict set spares $name [list $cell $cluster $free]
}

proc free_spares {cell} {
  set found {}
  dict for {name entry} $::spares {
    lassign $entry spare_cell cluster free
    if {$spare_cell eq $cell && $free} {
      lappend found $name
    }
  }
  return $found
}

proc nearest_spare {cell pin_name to} {
  set best ""
  set best_distance -1
  foreach name [free_spares $cell] {
    set input [[$::block findInst $name] findITerm $pin_name]
    set distance [distance_um $input $to]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "spare trials: no free spare $cell in the database"
  }
  return [list $best $best_distance]
}

proc input_iterms {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend found $pin
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  utl::error FLW 977 "spare trials: [$inst getName] has no output"
}

# Spares and their tie nets are dont_touch, which odb enforces on every
# connection change, so the copy in memory drops it before an edit.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
}

proc tie_high_net {cluster} {
  set tie [$::block findInst spare_${cluster}_tiehix1_0]
  if {$tie eq "NULL"} {
    utl::error FLW 976 "spare trials: cluster $cluster has no TIEHIx1"
  }
  release $tie
  set pin [$tie findITerm H]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block spare_${cluster}_tie_high]
  }
  return [$pin getNet]
}

set free_ao22 [llength [free_spares AO22x1_ASAP7_75t_L]]
set free_bufx4 [llength [free_spares BUFx4_ASAP7_75t_L]]
set free_flops [llength [free_spares SDFHx1_ASAP7_75t_L]]
say "Database [file tail $::env(PEC_DB)], parasitics [expr {$spef eq "" ? "placement estimate" : "[file tail $spef], changed nets by leg models"}]"
say "Spares [dict size $spares], free AO22x1 $free_ao22, BUFx4 $free_bufx4, SDFHx1 $free_flops"
if {$free_ao22 == 0 || $free_bufx4 == 0 || $free_flops == 0} {
  utl::error FLW 976 "spare trials: the database holds no free spare AO22x1, BUFx4 or SDFHx1"
}

# ==============================================================================
# Splice trial
# ==============================================================================

if {$trial eq "splice"} {
  set group_size 30

  # Register data pins of clk, spares aside
  proc register_d_pins {paths} {
    set found {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "D" || [string match "spare_*" [get_full_name $pin]]} {
        continue
      }
      lappend found [list [get_full_name $pin] [get_property $path slack]]
    }
    return $found
  }
  set worst [lrange [register_d_pins [find_timing_paths -path_delay max -corner slow -path_group clk \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]] 0 [expr {$group_size - 1}]]

  # The range filter passes an endpoint on any path within it, so the
  # endpoint's own worst slack is checked again.
  set middle {}
  foreach entry [register_d_pins [find_timing_paths -path_delay max -corner slow -path_group clk \
      -group_path_count 100000 -endpoint_path_count 1 -slack_min 100 -slack_max 300]] {
    set worst_slack [slack [get_pins [lindex $entry 0]] max]
    if {$worst_slack >= 100.0 && $worst_slack <= 300.0} {
      lappend middle [list [lindex $entry 0] $worst_slack]
    }
  }
  set middle [lsort -real -index 1 $middle]
  if {[llength $worst] < $group_size || [llength $middle] < $group_size} {
    utl::error FLW 977 "spare trials: [llength $worst] worst and [llength $middle] 100 to 300 ps endpoints, $group_size needed in each"
  }

  # The middle group is spread evenly over its slack range
  set picked {}
  for {set index 0} {$index < $group_size} {incr index} {
    lappend picked [lindex $middle [expr {round($index * ([llength $middle] - 1) / double($group_size - 1))}]]
  }
  set endpoints {}
  foreach entry $worst {
    lappend endpoints [list worst [lindex $entry 0]]
  }
  foreach entry $picked {
    lappend endpoints [list 100-300 [lindex $entry 0]]
  }

  # One spare spliced before one endpoint at a time, then taken out again.
  # The AO22x1 takes the data on A1, and A2 moves to the cluster's TIEHIx1,
  # because the timer carries the tie-low constant through the gate and would
  # leave the endpoint untimed.
  set spare_inputs {AO22x1_ASAP7_75t_L A1 BUFx4_ASAP7_75t_L A}

  proc splice {d_iterm spare_name} {
    set spare   [$::block findInst $spare_name]
    set cell    [[$spare getMaster] getName]
    set cluster [lindex [dict get $::spares $spare_name] 1]
    set input   [$spare findITerm [dict get $::spare_inputs $cell]]
    set output  [output_iterm $spare]
    set data_net    [$d_iterm getNet]
    set data_driver [driver_of $d_iterm]
    set length  [distance_um $d_iterm $input]
    release $spare
    set undo [dict create d $d_iterm data_net $data_net input $input tie_net [$input getNet] \
      output $output driver $data_driver]
    if {$::spef ne ""} {
      dict set undo model [net_model [sta_pin $data_driver]]
    }

    $d_iterm disconnect
    $input disconnect
    $input connect $data_net
    if {[string match "AO22*" $cell]} {
      set select [$spare findITerm A2]
      dict set undo select $select
      dict set undo select_net [$select getNet]
      $select disconnect
      $select connect [tie_high_net $cluster]
    }
    set spliced [odb::dbNet_create $::block splice_$spare_name]
    dict set undo spliced $spliced
    $output connect $spliced
    $d_iterm connect $spliced

    if {$::spef eq ""} {
      estimate_nets [list $input $output]
    } else {
      set model [extend_model [sta_pin $data_driver] [dict get $undo model] \
        [list [list [sta_pin $input] [sta_pin $d_iterm] $length]]]
      dict unset model elmore [get_full_name [sta_pin $d_iterm]]
      apply_model [sta_pin $data_driver] $model
      apply_model [sta_pin $output] [line_model [sta_pin $d_iterm] $length]
    }
    dict set undo length $length
    return $undo
  }

  proc unsplice {undo} {
    set d_iterm [dict get $undo d]
    set input   [dict get $undo input]
    $d_iterm disconnect
    [dict get $undo output] disconnect
    $input disconnect
    odb::dbNet_destroy [dict get $undo spliced]
    $input connect [dict get $undo tie_net]
    if {[dict exists $undo select]} {
      [dict get $undo select] disconnect
      [dict get $undo select] connect [dict get $undo select_net]
    }
    $d_iterm connect [dict get $undo data_net]
    if {$::spef eq ""} {
      estimate_nets [list $d_iterm]
    } else {
      apply_model [sta_pin [dict get $undo driver]] [dict get $undo model]
    }
  }

  set rows {}
  set drift 0.0
  foreach endpoint $endpoints {
    lassign $endpoint group pin_name
    set pin [get_pins $pin_name]
    set d_iterm [sta::sta_to_db_pin $pin]
    set setup_before [slack $pin max]
    set hold_before  [slack $pin min]
    set row [list $group $pin_name $setup_before $hold_before]
    foreach cell {AO22x1_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      lassign [nearest_spare $cell [dict get $spare_inputs $cell] $d_iterm] spare_name
      set undo [splice $d_iterm $spare_name]
      set setup_after [slack $pin max]
      set hold_after  [slack $pin min]
      if {$setup_after eq "" || $hold_after eq ""} {
        utl::error FLW 977 "spare trials: $pin_name is untimed after splicing $spare_name"
      }
      unsplice $undo
      set drift [expr {max($drift, abs([slack $pin max] - $setup_before), abs([slack $pin min] - $hold_before))}]
      lappend row $spare_name [dict get $undo length] $setup_after $hold_after
    }
    lappend rows $row
  }

  # The database must be back where it started after every splice
  if {$drift > 0.05} {
    utl::error FLW 977 [format "spare trials: slack moved by %.2f ps after a splice was taken out" $drift]
  }

  say ""
  say "Splice trial: setup at SS, hold at FF (ps), functional SDC, distance from D pin to spare input (um)"
  say ""
  say [format "%-7s %-56s %7s %7s | %-24s %5s %7s %7s | %-24s %5s %7s %7s" \
    group endpoint setup hold "AO22x1 spare" um setup hold "BUFx4 spare" um setup hold]
  foreach row $rows {
    lassign $row group pin_name setup_before hold_before \
      ao_name ao_length ao_setup ao_hold buf_name buf_length buf_setup buf_hold
    say [format "%-7s %-56s %7.1f %7.1f | %-24s %5.1f %7.1f %7.1f | %-24s %5.1f %7.1f %7.1f" \
      $group $pin_name $setup_before $hold_before \
      $ao_name $ao_length $ao_setup $ao_hold $buf_name $buf_length $buf_setup $buf_hold]
  }

  # Summary by group and spare
  say ""
  say [format "%-7s %-7s %6s %12s %12s %12s %10s %10s" group spare kept "worst setup" "worst cost" "mean cost" "longest" "worst hold"]
  set summary [dict create]
  foreach group {worst 100-300} {
    foreach {cell offset} {AO22x1 4 BUFx4 8} {
      set kept 0
      set worst_setup ""
      set worst_cost 0.0
      set total_cost 0.0
      set longest 0.0
      set worst_hold ""
      set count 0
      foreach row $rows {
        if {[lindex $row 0] ne $group} {
          continue
        }
        lassign [lrange $row $offset [expr {$offset + 3}]] name length setup hold
        set cost [expr {[lindex $row 2] - $setup}]
        if {$setup >= 0.0} {
          incr kept
        }
        set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
        set worst_hold  [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
        set worst_cost  [expr {max($worst_cost, $cost)}]
        set total_cost  [expr {$total_cost + $cost}]
        set longest     [expr {max($longest, $length)}]
        incr count
      }
      say [format "%-7s %-7s %3d/%-2d %12.1f %12.1f %12.1f %10.1f %10.1f" $group $cell $kept $count \
        $worst_setup $worst_cost [expr {$total_cost / $count}] $longest $worst_hold]
      dict set summary $group $cell [list $kept $count $worst_setup $worst_cost $longest]
    }
  }

  # Pass: every endpoint of the 100 to 300 ps group keeps setup after an x1 splice
  lassign [dict get $summary 100-300 AO22x1] kept count worst_setup worst_cost longest
  lassign [dict get $summary worst AO22x1] worst_kept worst_count worst_worst_setup
  lassign [dict get $summary worst BUFx4] buf_kept buf_count buf_worst_setup
  say ""
  say [format "TRIAL splice %s 100-300 ps: %d/%d keep setup after AO22x1 (worst %.1f ps, cost up to %.1f ps, spare up to %.1f um), worst 30: %d/%d after AO22x1 (worst %.1f ps), %d/%d after BUFx4 (worst %.1f ps)" \
    [expr {$kept == $count ? "PASS" : "FAIL"}] $kept $count $worst_setup $worst_cost $longest \
    $worst_kept $worst_count $worst_worst_setup $buf_kept $buf_count $buf_worst_setup]
}

# ==============================================================================
# Held-flop trial
# ==============================================================================

# A register stage on an ungated spare flop that holds its value while the
# unit's clock gate is closed: D = enable ? data : Q, with Q taken from QN
# through a spare INVx2 and the inverted enable from a second one.
if {$trial eq "held"} {
  set hold_margin 10.0
  set results {}
  set taken {}
  say ""
  say "Held-flop trial: setup at SS, hold at FF (ps), functional SDC"

  foreach {unit gate} {u_term u_term_gate/u_icg u_output u_output_gate/u_icg} {
    set icg [$block findInst $gate]
    if {$icg eq "NULL"} {
      utl::error FLW 978 "spare trials: no clock gate $gate"
    }
    set enable_pin [$icg findITerm ENA]
    set gated_net  [[$icg findITerm GCLK] getNet]
    set enable_driver [driver_of $enable_pin]

    # The gated register of the unit farthest from the enable driver, the
    # longest enable leg a held flop of this unit can need
    set register ""
    set register_distance -1
    # Leaves of the gated clock, through the tree's buffers
    set gated_nets [list $gated_net]
    set queue [list $gated_net]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$pin getInst] getMaster] getName]]} {
          set next [[output_iterm [$pin getInst]] getNet]
          if {$next ne "NULL" && $next ni $gated_nets} {
            lappend gated_nets $next
            lappend queue $next
          }
        }
      }
    }
    foreach net $gated_nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] ne "CLK" || ![string match "SDFH*" [[$inst getMaster] getName]]
            || ![string match "${unit}/*" [$inst getName]]} {
          continue
        }
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        set distance [distance_um $output $enable_driver]
        if {$distance > $register_distance} {
          set register $inst
          set register_distance $distance
        }
      }
    }
    if {$register eq ""} {
      utl::error FLW 978 "spare trials: no register of $unit behind $gate"
    }
    set data_pin [$register findITerm QN]

    # Spares: a forced flop brings its own cluster, else the nearest free flop
    # whose cluster also holds a free AO22x1 and two free INVx2
    set flop_name ""
    if {[info exists ::env(PEC_SPARE_FLOP)] && $::env(PEC_SPARE_FLOP) ne ""} {
      set flop_name [lindex [split $::env(PEC_SPARE_FLOP) ,] [expr {$unit eq "u_term" ? 0 : 1}]]
    }
    set candidates [free_spares SDFHx1_ASAP7_75t_L]
    if {$flop_name ne ""} {
      if {![dict exists $spares $flop_name] || $flop_name ni $candidates} {
        utl::error FLW 976 "spare trials: $flop_name is no free spare clk flop"
      }
      set candidates [list $flop_name]
    }
    set best ""
    set best_distance -1
    foreach name $candidates {
      if {$name in $taken || ![string match "*_clk_flop_*" $name]} {
        continue
      }
      set cluster [lindex [dict get $spares $name] 1]
      set cells [dict create]
      foreach other [concat [free_spares AO22x1_ASAP7_75t_L] [free_spares INVx2_ASAP7_75t_L]] {
        if {[lindex [dict get $spares $other] 1] eq $cluster && $other ni $taken} {
          dict lappend cells [lindex [dict get $spares $other] 0] $other
        }
      }
      if {![dict exists $cells AO22x1_ASAP7_75t_L] || ![dict exists $cells INVx2_ASAP7_75t_L]
          || [llength [dict get $cells INVx2_ASAP7_75t_L]] < 2} {
        continue
      }
      set distance [distance_um [[$block findInst $name] findITerm D] $data_pin]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $name [lindex [dict get $cells AO22x1_ASAP7_75t_L] 0] {*}[lrange [dict get $cells INVx2_ASAP7_75t_L] 0 1]]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 976 "spare trials: no free clk flop with an AO22x1 and two INVx2 for $unit"
    }
    lassign $best flop_name select_name loop_name enable_inverter_name
    lappend taken {*}$best
    set flop   [$block findInst $flop_name]
    set select [$block findInst $select_name]
    set loop   [$block findInst $loop_name]
    set enable_inverter [$block findInst $enable_inverter_name]
    foreach inst [list $flop $select $loop $enable_inverter] {
      release $inst
    }

    set icg_setup_before [slack [sta_pin $enable_pin] max]
    set icg_hold_before  [slack [sta_pin $enable_pin] min]
    set data_driver [driver_of $data_pin]
    set flop_output [$flop findITerm QN]
    if {$spef ne ""} {
      set data_model   [net_model [sta_pin $data_pin]]
      set enable_model [net_model [sta_pin $enable_driver]]
      set loop_model   [net_model [sta_pin $flop_output]]
    }

    lassign [nearest_tap $data_pin [$select findITerm A1]] data_tap data_leg
    lassign [nearest_tap $enable_pin [$select findITerm A2]] enable_tap enable_leg
    set inverter_leg [distance_um [$select findITerm A2] [$enable_inverter findITerm A]]
    set loop_leg     [distance_um $flop_output [$loop findITerm A]]

    # Connections
    set flop_d [$flop findITerm D]
    $flop_d disconnect
    foreach pin [concat [input_iterms $select] [input_iterms $loop] [input_iterms $enable_inverter]] {
      $pin disconnect
    }
    [$select findITerm A1] connect [$data_pin getNet]
    [$select findITerm A2] connect [$enable_pin getNet]
    [$enable_inverter findITerm A] connect [$enable_pin getNet]
    [$loop findITerm A] connect [$flop_output getNet]
    set new_nets {}
    foreach {from to suffix} [list [$loop findITerm Y] [$select findITerm B1] loop \
                                  [$enable_inverter findITerm Y] [$select findITerm B2] enable_n \
                                  [$select findITerm Y] $flop_d d] {
      set net [odb::dbNet_create $block held_${unit}_$suffix]
      $from connect $net
      $to connect $net
      lappend new_nets [list $from $to]
    }

    # Parasitics of the three changed nets and the three new ones
    if {$spef eq ""} {
      estimate_nets [list $data_pin $enable_pin $flop_output [$loop findITerm Y] [$enable_inverter findITerm Y] [$select findITerm Y]]
    } else {
      set model [extend_model [sta_pin $data_pin] $data_model \
        [list [list [sta_pin [$select findITerm A1]] [sta_pin $data_tap] $data_leg]]]
      apply_model [sta_pin $data_pin] $model
      set model [extend_model [sta_pin $enable_driver] $enable_model \
        [list [list [sta_pin [$select findITerm A2]] [sta_pin $enable_tap] $enable_leg] \
              [list [sta_pin [$enable_inverter findITerm A]] [sta_pin [$select findITerm A2]] $inverter_leg]]]
      apply_model [sta_pin $enable_driver] $model
      set model [extend_model [sta_pin $flop_output] $loop_model \
        [list [list [sta_pin [$loop findITerm A]] [sta_pin $flop_output] $loop_leg]]]
      apply_model [sta_pin $flop_output] $model
      foreach pair $new_nets {
        lassign $pair from to
        apply_model [sta_pin $from] [line_model [sta_pin $to] [distance_um $from $to]]
      }
    }

    # New paths by the select input they pass
    set d_pin [sta_pin $flop_d]
    say ""
    say "$unit: register [plain [$register getName]] behind $gate, spare flop $flop_name ([format %.1f $best_distance] um from the data pin)"
    say "  select $select_name, loop inverter $loop_name, enable inverter $enable_inverter_name"
    say [format "  data leg %.1f um from %s, enable leg %.1f um from %s" $data_leg [plain [db_name $data_tap]] $enable_leg [plain [db_name $enable_tap]]]
    say [format "  %-28s %10s %10s" path setup hold]
    foreach {label through} [list data [$select findITerm A1] enable [$select findITerm A2] \
                                  "enable inverted" [$select findITerm B2] "own QN" [$select findITerm B1]] {
      set setup [through_slack [sta_pin $through] $d_pin max]
      set hold  [through_slack [sta_pin $through] $d_pin min]
      say [format "  %-28s %10.1f %10.1f" "$label ([[$through getMTerm] getName])" $setup $hold]
      lappend results [list $unit $label $setup $hold]
    }
    set icg_setup_after [slack [sta_pin $enable_pin] max]
    set icg_hold_after  [slack [sta_pin $enable_pin] min]
    say [format "  %-28s %10.1f %10.1f  (before %.1f, %.1f)" "clock gate enable" \
      $icg_setup_after $icg_hold_after $icg_setup_before $icg_hold_before]
    lappend results [list $unit "clock gate enable" $icg_setup_after $icg_hold_after]
  }

  # Pass: every new path meets setup at SS and raw hold at FF
  set worst_setup ""
  set worst_hold ""
  foreach result $results {
    lassign $result unit label setup hold
    set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
    set worst_hold  [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
  }
  say ""
  say [format "TRIAL held %s worst setup %.1f ps at SS, worst raw hold %.1f ps at FF (%s the %.0f ps repair margin), on u_term and u_output" \
    [expr {$worst_setup >= 0.0 && $worst_hold >= 0.0 ? "PASS" : "FAIL"}] $worst_setup $worst_hold \
    [expr {$worst_hold >= $hold_margin ? "within" : "short of"}] $hold_margin]
}

close $report
