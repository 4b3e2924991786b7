# ==============================================================================
# check_floorplan.tcl : placed design and flow settings against the floorplan
# ==============================================================================

foreach name {PEC_DB PEC_START_DB PEC_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  setup: $name is not set or its file is missing"
    exit 2
  }
}
read_db $::env(PEC_DB)

set settings [dict create]
set handle [open $::env(PEC_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+): (.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $handle
foreach key {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    puts "FAIL  setup: flow setting $key missing from $::env(PEC_SETTINGS)"
    exit 2
  }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Open items: a miss listed in signoff/pending as floorplan_CHECK is printed
# and counted apart. A listed check that passes fails, so the list stays true.
set pending [dict create]
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}
set pending_seen [dict create]

proc verdict {ok check detail} {
  global failures pending pending_seen
  set key [string map {" " _} $check]
  if {[dict exists $pending $key]} {
    dict set pending_seen $key 1
    if {$ok} {
      puts "FAIL  $check: passes but is listed in signoff/pending as floorplan_$key"
      incr failures
    } else {
      puts "OPEN  $check: $detail (signoff/pending: [dict get $pending $key])"
    }
  } elseif {$ok} {
    puts "PASS  $check: $detail"
  } else {
    puts "FAIL  $check: $detail"
    incr failures
  }
}

# ==============================================================================
# Plan
# ==============================================================================

set core_width      243.0
set core_height     162.0
set aspect          1.5
set utilization     47.0
set utilization_tol 1.5
set signal_top      M7
set supply_layers   {M1 M2 M5 M6 M7 M8 M9}
set pin_layer_top   M9

# The north edge is the core's, or 1.08 um below the bank above.
#   bank            orientation  x (um)  north edge      gap (um)  pins face
set macro_plan {
    u_weight_bank0  MY            24.0   top             0.0       east
    u_weight_bank1  MY            24.0   u_weight_bank0  1.08      east
    u_pong_bank0    MY            46.0   top             0.0       east
    u_ping_bank0    MY            67.0   top             0.0       east
    u_ping_bank1    R0           128.0   top             0.0       west
    u_pong_bank1    R0           149.0   top             0.0       west
    u_dose_bank0    MY           172.0   top             0.0       east
    u_dose_bank1    R0           201.0   top             0.0       west
}

#   from x   to x    (um from the core's west edge, macro row height)
set keep_out_gaps {
    40.72    46.00
    62.72    67.00
   144.72   149.00
   165.72   172.00
}

set west_ports {clk rst_n cov_* pclk presetn apb_* scan_*}
set east_ports {dose_*}

# ==============================================================================
# Outline
# ==============================================================================

# The rows snap the core to whole sites and rows, 0.054 x 0.27 um.
set width  [um [$core dx]]
set height [um [$core dy]]
verdict [expr {abs($width - $core_width) < 0.054 && abs($height - $core_height) < 0.27}] \
  core [format "%.3f x %.3f um, plan %.0f x %.0f um" $width $height $core_width $core_height]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($die_ratio - $aspect) < 0.005}] outline \
  [format "die %.3f x %.3f um, ratio %.3f, plan 3:2" [um [$die dx]] [um [$die dy]] $die_ratio]

lassign [dict get $settings CORE_AREA] x0 y0 x1 y1
verdict [expr {abs([um [$core xMin]] - $x0) < 0.001 && abs([um [$core yMin]] - $y0) < 0.001}] \
  core_setting "CORE_AREA $x0 $y0 $x1 $y1 matches the database core origin"

# ==============================================================================
# Utilization
# ==============================================================================

# Starting utilization is that of the synthesized netlist, before the scan
# flops, taps and placement buffers, over the core: the outline is derived
# from it (specification, Outline). The placed figure is printed beside it.
proc utilization_of {block} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PEC_START_DB)
lassign [utilization_of [[$start_db getChip] getBlock]] cell_area macro_area
lassign [utilization_of $block] placed_cell_area placed_macro_area
set core_area [expr {$width * $height}]
set used   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_cell_area + $placed_macro_area) / $core_area}]
verdict [expr {abs($used - $utilization) <= $utilization_tol}] utilization \
  [format "%.1f%% at synthesis (cells %.0f um2, macros %.0f um2, core %.0f um2), plan %.0f%% +- %.1f; %.1f%% placed" \
     $used $cell_area $macro_area $core_area $utilization $utilization_tol $placed]

# ==============================================================================
# Macros
# ==============================================================================

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
verdict [expr {[dict size $macros] == [llength $macro_plan] / 6}] macro_count \
  "[dict size $macros] macros, plan [expr {[llength $macro_plan] / 6}]"

set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

foreach {bank orientation x north gap faces} $macro_plan {
  if {![dict exists $macros $bank]} {
    verdict 0 "macro $bank" "not found"
    continue
  }
  set inst [dict get $macros $bank]
  set box  [$inst getBBox]
  set west [expr {[um [$box xMin]] - [um [$core xMin]]}]
  if {$north eq "top"} {
    set limit [$core yMax]
  } else {
    set limit [[[dict get $macros $north] getBBox] yMin]
  }
  set drop [expr {$limit - [$box yMax] - round($gap * $dbu)}]
  set status [$inst getPlacementStatus]

  verdict [expr {[$inst getOrient] eq $orientation}] "macro $bank orientation" \
    "[$inst getOrient], plan $orientation (pins $faces)"
  verdict [expr {abs($west - $x) < 0.001}] "macro $bank x" \
    [format "%.3f um from the core's west edge, plan %.2f" $west $x]
  verdict [expr {$drop > -$track_step && $drop < $track_step && ($gap > 0 || $drop >= 0)}] "macro $bank north edge" \
    [format "%.3f um below %s, plan %.2f um and the M4 track" [expr {[um $drop] + $gap}] \
      [expr {$north eq "top" ? "the core's north edge" : $north}] $gap]
  verdict [expr {$status in {FIRM LOCKED COVER}}] "macro $bank fixed" $status

  # The pins must face the side the plan names.
  set pin [$inst findITerm {rd_out[0]}]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
  verdict [expr {$side eq $faces}] "macro $bank pins" "face $side, plan $faces"
}

# ==============================================================================
# Keep-outs
# ==============================================================================

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
set row_north [$core yMax]
set row_south [expr {$row_north - round(84.0 * $dbu)}]

set zones {}
dict for {bank inst} $macros {
  set box [$inst getBBox]
  lappend zones [list "halo of $bank" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach {from to} $keep_out_gaps {
  lappend zones [list "gap $from-$to" [expr {[$core xMin] + round($from * $dbu)}] $row_south \
    [expr {[$core xMin] + round($to * $dbu)}] $row_north]

  # Each gap must also carry a placement blockage of its own.
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$core xMin] + round($from * $dbu) && [$area xMax] >= [$core xMin] + round($to * $dbu)
        && [$area yMin] <= $row_south && [$area yMax] >= $row_north && ![$blockage isSoft]} {
      set covered 1
    }
  }
  verdict $covered "blockage $from-$to" [expr {$covered ? "hard placement blockage present" : "no blockage"}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone label zx0 zy0 zx1 zy1
    if {[$box xMax] > $zx0 && [$box xMin] < $zx1 && [$box yMax] > $zy0 && [$box yMin] < $zy1} {
      lappend intruders "[$inst getName] in $label"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_outs \
  "[llength $intruders] cells inside macro halos or gaps[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"

# ==============================================================================
# Pins
# ==============================================================================

proc port_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set wanted ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} { set wanted west }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} { set wanted east }
  }
  set status [$bterm getFirstPinPlacementStatus]
  set side [expr {$status in {PLACED FIRM LOCKED COVER} ? [port_side $bterm $die] : "unplaced"}]
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name ($side, plan [expr {$wanted eq "" ? "none" : $wanted}])"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "$signal_pins signal pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# ==============================================================================
# Threshold voltage
# ==============================================================================

# Standard cells only. Taps, end caps and fillers count, since they are cells
# of the netlist too; they are all of the primary flavour.
set slvt_limit 32.0
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr standard_cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$standard_cells ? 100.0 * $slvt_cells / $standard_cells : 100.0}]
verdict [expr {$standard_cells > 0 && $slvt_share <= $slvt_limit}] slvt_share \
  [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%" $slvt_cells $standard_cells $slvt_share $slvt_limit]

# ==============================================================================
# Layers
# ==============================================================================

set top_number [[$tech findLayer $signal_top] getRoutingLevel]
set max_setting [dict get $settings MAX_ROUTING_LAYER]
set min_setting [dict get $settings MIN_ROUTING_LAYER]
verdict [expr {[[$tech findLayer $max_setting] getRoutingLevel] <= $top_number
               && [[$tech findLayer $min_setting] getRoutingLevel] >= 1}] routing_layers \
  "signals on $min_setting to $max_setting, plan M1 to $signal_top"

set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers $layer 1
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] signal_pin_layers \
  "[llength $high_pins] signal pins above $signal_top"
verdict [expr {[dict keys $supply_pin_layers] eq $pin_layer_top}] supply_pin_layers \
  "supply pins on [join [dict keys $supply_pin_layers] { }], plan $pin_layer_top"

# Routed wires are judged by sign-off's routing check against the same top
# layer, since the placed design has none yet.

# Supply straps belong on the grid layers. M3, M4 and M7 carry only the pads
# of stacked vias, which are shorter than a micron.
set stray_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers && max([$box getDX], [$box getDY]) > $dbu} {
        incr stray_straps
      }
    }
  }
}
verdict [expr {$stray_straps == 0}] supply_layers "$stray_straps supply straps off [join $supply_layers { }]"

# ==============================================================================
# Scan chains
# ==============================================================================

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin eq "NULL"} {
      return "[[$inst getMaster] getName]"
    }
    set net [$pin getNet]
  }
  return "too deep"
}

# Loads and ports a net reaches, through any buffers that the flow put on it
proc reached {net} {
  set loads {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lassign [reached [$out getNet]] more_loads more_ports
        lappend loads {*}$more_loads
        lappend ports {*}$more_ports
      }
    } else {
      lappend loads $pin
    }
  }
  return [list $loads $ports]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_errors {}
set chain_lengths {}
for {set chain 0} {$chain < 32} {incr chain} {
  set domain [expr {$chain == 31 ? "pclk" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set last ""
  set ports {}
  while {$net ne "NULL"} {
    lassign [reached $net] loads ports
    set next {}
    foreach pin $loads {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend chain_errors "chain $chain branches after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    if {[llength $next] == 0} {
      break
    }
    set name [[lindex $next 0] getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_errors "chain $chain revisits $name"
      break
    }
    dict set scan_flops $name 1
    incr length
    set root [clock_root [[[lindex $next 0] findITerm CLK] getNet]]
    if {$root ne $domain} {
      lappend chain_errors "chain $chain holds $name clocked from $root"
    }
    set last $name
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend chain_lengths $length
  if {$length == 0 || $length > 400} {
    lappend chain_errors "chain $chain has $length flops"
  }
  if {"scan_out\[$chain\]" ni $ports} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match "*_sync/first*" $last]} {
    lappend chain_errors "chain $chain ends on the synchronizer stage $last"
  }
}
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left_out > 0} {
  lappend chain_errors "$left_out scan flops on no chain"
}
verdict [expr {[llength $chain_errors] == 0}] scan_chains \
  "32 chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops, [dict size $scan_flops] scan flops[expr {[llength $chain_errors] ? ": [join [lrange $chain_errors 0 4] {, }]" : ""}]"

# ==============================================================================
# Verdict
# ==============================================================================

foreach key [dict keys $pending] {
  if {![dict exists $pending_seen $key]} {
    puts "FAIL  pending: signoff/pending lists floorplan_$key, which no check has"
    incr failures
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
