# ==============================================================================
# floorplan.tcl : macro row, channels and keep-outs of pec_engine
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]

proc find_macro {block bank} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${bank}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: $bank matches [llength $found] macros, expected one"
  }
  return [lindex $found 0]
}

# ==============================================================================
# Macro row
# ==============================================================================

# Every macro hangs from the north edge of the core, the second weight bank
# below the first. MY turns the M4 pins to the east, R0 leaves them west.
# The second weight bank sits 1.08 um lower than abutment: abutted, a wire
# to its top read-data pin came 24 nm short of spacing to the first bank's
# pin shapes (router marker on M4, flow runs 13 and 17).
#   bank            orientation  x (um)  slot
set macro_row {
    u_weight_bank0  MY            24.0   0
    u_weight_bank1  MY            24.0   1
    u_pong_bank0    MY            46.0   0
    u_ping_bank0    MY            67.0   0
    u_ping_bank1    R0           128.0   0
    u_pong_bank1    R0           149.0   0
    u_dose_bank0    MY           172.0   0
    u_dose_bank1    R0           201.0   0
}

# Each bottom edge is lowered onto the M4 track grid, so that the macro pins
# sit on tracks.
set slot_gap [expr {round(1.08 * $dbu)}]
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

foreach {bank orientation x slot} $macro_row {
  set inst   [find_macro $block $bank]
  set master [$inst getMaster]
  set pin_box [[$master findMTerm {rd_out[0]}] getBBox]
  set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set top    [expr {[$core yMax] - $slot * ([$master getHeight] + $slot_gap)}]
  set bottom [expr {$top - [$master getHeight]}]
  set bottom [expr {$bottom - ($bottom + $pin_offset - $track_origin) % $track_step}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$core_west + $x}] [expr {$bottom / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# The gaps between neighbouring macros are too narrow for rows once the halos
# are cut, and the first three carry the weight and pong pin escapes. No cell
# is placed in any of them.
#   from x   to x    (um from the core's west edge)
set macro_gaps {
    40.72    46.00
    62.72    67.00
   144.72   149.00
   165.72   172.00
}
set row_north  [expr {[$core yMax] / double($dbu)}]
set row_bottom [expr {$row_north - 84.0}]

foreach {from to} $macro_gaps {
  odb::dbBlockage_create $block \
    [expr {round(($core_west + $from) * $dbu)}] [expr {round($row_bottom * $dbu)}] \
    [expr {round(($core_west + $to) * $dbu)}]   [expr {round($row_north * $dbu)}]
}
