# ==============================================================================
# top_physical.tcl : eight-stripe top floorplan, grid and global route
# ==============================================================================

set views    $::env(VIEWS_DIR)
set work     $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set stripes  8

proc fail {step message} {
  puts "VIEWS_CHECK FAIL $step: $message"
  exit 1
}

proc result {args} {
  puts "views_check [join $args]"
}

# ==============================================================================
# Read and link
# ==============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/pec_engine.lef
if {$::env(VIEWS_DERATED) eq "1"} {
  read_liberty $views/pec_engine_ss_late.lib
} else {
  read_liberty $views/pec_engine_ss.lib
}
read_verilog $work/pec_engine_stripes.v
link_design pec_engine_stripes

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pec_engine]
if {$master eq "NULL"} {
  fail link "no pec_engine master in the LEF"
}

# Every signal pin of every copy must reach a top port.
set pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength [$block getInsts]] != $stripes || [llength $open_pins] > 0} {
  fail link "[llength $open_pins] of $pins block pins without a top port: [lrange $open_pins 0 9]"
}
result link instances $stripes pins $pins ports [llength [$block getBTerms]]

# ==============================================================================
# Supply straps of the block
# ==============================================================================

# The block's supply pins are its M9 straps. The strap list of each net gives
# the width, the pitch and the centre of the first strap from the block origin.
proc straps {master net} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail straps "no $net pin in the LEF"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail straps "$net has a shape on [[$box getTechLayer] getName], not M9"
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

set strap_boxes [dict create]
foreach net {VDD VSS} {
  set boxes [straps $master $net]
  if {[llength $boxes] < 2} {
    fail straps "$net has [llength $boxes] M9 straps, too few for a pitch"
  }
  set widths  {}
  set pitches {}
  set previous {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend widths [expr {$x2 - $x1}]
    if {$previous ne ""} {
      lappend pitches [expr {$x1 - $previous}]
    }
    set previous $x1
  }
  if {[llength [lsort -unique $widths]] != 1 || [llength [lsort -unique $pitches]] != 1} {
    fail straps "$net straps are not of one width and pitch: widths $widths pitches $pitches"
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  dict set strap_boxes $net $boxes
  dict set strap $net width  [lindex $widths 0]
  dict set strap $net pitch  [lindex $pitches 0]
  dict set strap $net centre [expr {($x1 + $x2) / 2}]
  result straps $net M9 width [expr {[lindex $widths 0] / double($dbu)}] \
    pitch [expr {[lindex $pitches 0] / double($dbu)}] \
    offset [expr {($x1 + $x2) / 2.0 / $dbu}] edge [expr {$x1 / double($dbu)}] \
    count [llength $boxes] y [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]
}
if {[dict get $strap VDD width] != [dict get $strap VSS width] || \
    [dict get $strap VDD pitch] != [dict get $strap VSS pitch]} {
  fail straps "VDD and VSS straps differ in width or pitch"
}
set strap_width [dict get $strap VSS width]
set strap_pitch [dict get $strap VSS pitch]
set first_net   [expr {[dict get $strap VSS centre] < [dict get $strap VDD centre] ? "VSS" : "VDD"}]
set second_net  [expr {$first_net eq "VSS" ? "VDD" : "VSS"}]
set pair_step   [expr {[dict get $strap $second_net centre] - [dict get $strap $first_net centre]}]
set strap_gap   [expr {$pair_step - $strap_width}]

# ==============================================================================
# Floorplan
# ==============================================================================

# The copies are stacked in one column in R0, so that the coverage and APB
# pins face the west channel and the dose pins the east one. Each halo holds
# half of an M8 pair between two copies, and the 8.64 um channel keeps every
# routing layer's tracks in step from one copy to the next. The west and east
# channels are one strap pitch wide, so the top's M9 pitch stays the block's.
set block_width  [$master getWidth]
set block_height [$master getHeight]
set halo         [expr {round(4.32 * $dbu)}]
set channel      [expr {2 * $halo}]
set side         $strap_pitch
set row_pitch    [expr {$block_height + $channel}]
set die_width    [expr {$block_width + 2 * $side}]
set die_height   [expr {$stripes * $row_pitch + $channel}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl
set die [$block getDieArea]

for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set x [expr {$side / double($dbu)}]
  set y [expr {($channel + $stripe * $row_pitch) / double($dbu)}]
  place_macro -macro_name u_stripe$stripe -location [list $x $y] -orientation R0 -exact
  set inst [$block findInst u_stripe$stripe]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x [expr {$halo / double($dbu)}] -halo_width_y [expr {$halo / double($dbu)}]

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps on the block's own width, pitch and offset. M8 pairs of the same
# width and gap run in the channels, where the block leaves M8 free.
set to_um [expr {1.0 / $dbu}]
set m9_offset [expr {fmod(($side + [dict get $strap $first_net centre]) * $to_um, $strap_pitch * $to_um)}]
set m8_offset [expr {($halo - $pair_step / 2.0) * $to_um}]
set starts    [expr {$first_net eq "VSS" ? "GROUND" : "POWER"}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M8 -width [expr {$strap_width * $to_um}] -spacing [expr {$strap_gap * $to_um}] \
  -pitch [expr {$row_pitch * $to_um}] -offset $m8_offset -starts_with $starts
add_pdn_stripe -grid top -layer M9 -width [expr {$strap_width * $to_um}] -spacing [expr {$strap_gap * $to_um}] \
  -pitch [expr {$strap_pitch * $to_um}] -offset $m9_offset -starts_with $starts
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
if {[catch {pdngen} message]} {
  fail grid "pdngen: $message"
}

# The LEF obstructs all of M9 over the block, so pdngen stops every M9 strap
# short of the copies and none reaches a supply pin. Each strap column that
# meets the block's straps is therefore drawn again over the whole die height.
set tech_m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach box [dict get $strap_boxes $net] {
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $swire $tech_m9 [expr {$side + $x1}] [$die yMin] [expr {$side + $x2}] [$die yMax] STRIPE
  }
}

# Supply connections: every supply pin of every copy lies wholly under a top
# M9 shape of its own net, and none touches a shape of the other net.
set connected 0
set expected 0
set faults {}
foreach inst [$block getInsts] {
  set origin [$inst getLocation]
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach box [dict get $strap_boxes $net] {
      incr expected
      lassign $box x1 y1 x2 y2
      set x1 [expr {$x1 + [lindex $origin 0]}]
      set x2 [expr {$x2 + [lindex $origin 0]}]
      set y1 [expr {$y1 + [lindex $origin 1]}]
      set y2 [expr {$y2 + [lindex $origin 1]}]
      set covered 0
      set shorted 0
      foreach check [list $net $other] {
        foreach swire [[$block findNet $check] getSWires] {
          foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            set touches [expr {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]}]
            if {!$touches} continue
            if {$check eq $other} {
              set shorted 1
            } elseif {[$shape xMin] <= $x1 && [$shape xMax] >= $x2 && [$shape yMin] <= $y1 && [$shape yMax] >= $y2} {
              set covered 1
            }
          }
        }
      }
      if {$covered && !$shorted} {
        incr connected
      } else {
        lappend faults "[$inst getName]/$net at x [expr {$x1 * $to_um}] um[expr {$shorted ? ", touches $other" : ""}]"
      }
    }
  }
}
result grid supply_pins $expected connected $connected \
  m9_offset [format %.3f $m9_offset] m8_offset [format %.3f $m8_offset]
if {$connected != $expected} {
  fail grid "[expr {$expected - $connected}] of $expected supply pins without a strap of their net: [lrange $faults 0 5]"
}

# PSM walks the grid from the top layer and names every unconnected pin.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail grid "check_power_grid $net: $message"
  }
  result grid check_power_grid $net clean
}

# ==============================================================================
# Pins, placement check and global route
# ==============================================================================

source $platform/setRC.tcl
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:*

# Placement check
if {[catch {check_placement -verbose} message]} {
  fail placement "check_placement: $message"
}

# check_placement sees the macros only, so the halos are checked here too.
# A halo holds the widths on the west, south, east and north sides.
set halo_boxes {}
foreach inst [$block getInsts] {
  set widths [$inst getHalo]
  if {$widths eq "NULL"} {
    fail placement "[$inst getName] has no halo"
  }
  set bbox [$inst getBBox]
  set outer [list [expr {[$bbox xMin] - [$widths xMin]}] [expr {[$bbox yMin] - [$widths yMin]}] \
                  [expr {[$bbox xMax] + [$widths xMax]}] [expr {[$bbox yMax] + [$widths yMax]}]]
  lassign $outer x1 y1 x2 y2
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    fail placement "[$inst getName] halo leaves the die"
  }
  foreach {name other} $halo_boxes {
    lassign $other u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      fail placement "halos of [$inst getName] and $name overlap"
    }
  }
  lappend halo_boxes [$inst getName] $outer
}
result placement check_placement clean halos [llength [$block getInsts]] \
  halo [expr {$halo * $to_um}] die [expr {$die_width / double($dbu)}] x [expr {$die_height / double($dbu)}]

# Global route. pin_access fails with DRT-0073 on a pin that has no access
# point.
if {[catch {pin_access} message]} {
  fail route "pin_access: $message"
}
if {[catch {global_route -allow_congestion -verbose} message]} {
  fail route "global_route: $message"
}
estimate_parasitics -global_routing -spef_file $work/top.spef
write_db $work/top.odb
result route written $work/top.odb

# Picture
if {[catch {save_image -resolution 1.0 $work/top.png} message]} {
  puts "views_check picture not written: $message"
}
