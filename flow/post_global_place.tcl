# ==============================================================================
# post_global_place.tcl : buffers for scan_mode
# ==============================================================================

# buffer_ports and the repairs skip scan_mode, since the flow holds it by case
# analysis, as sign-off does in both modes. Its loads, the bypass gates of the
# three reset synchronizers, sit about 155 um from the pin, and with one
# BUFx2 at the pin their inputs read 375 ps of slew at the slow corner
# against the 320 ps limit (flow run 17). The net gets a buffer at the pin, a
# repeater every 40 um along the way and a buffer at the loads' centroid;
# legalization follows in detailed placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell  BUFx4_ASAP7_75t_L
set step  40.0

set port_net [[$block findBTerm scan_mode] getNet]
set loads {}
set sum_x 0.0
set sum_y 0.0
foreach pin [$port_net getITerms] {
  lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set box [$pin getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[llength $loads] == 0} {
  utl::error FLW 931 "post-placement: scan_mode has no loads"
}
set load_x [expr {$sum_x / [llength $loads]}]
set load_y [expr {$sum_y / [llength $loads]}]

set pin   [[$block findBTerm scan_mode] getBBox]
set pin_x [expr {([$pin xMax] + 2 * $dbu) / double($dbu)}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

# The buffer at the pin, then the one at the loads.
insert_buffer -net [$port_net getName] -buffer_cell $cell -buffer_name scan_mode_buffer \
  -location [list $pin_x $pin_y]
proc pin_net {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  return [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
}
# The input pin of the buffer that drives the net of pin 'name'.
proc driver_input {block name} {
  foreach pin [[pin_net $block $name] getITerms] {
    if {[$pin isOutputSignal]} {
      return "[[$pin getInst] getName]/A"
    }
  }
  utl::error FLW 933 "post-placement: no driver on the net of $name"
}
insert_buffer -net [[pin_net $block [lindex $loads 0]] getName] -load_pins [get_pins $loads] \
  -buffer_cell $cell -buffer_name scan_mode_load -location [list $load_x $load_y]
set upstream [driver_input $block [lindex $loads 0]]

# Repeaters, from the loads back to the pin, along x and then y.
set length [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
set repeaters [expr {int($length / $step)}]
set dx [expr {abs($load_x - $pin_x)}]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set along [expr {$length * $index / ($repeaters + 1)}]
  if {$along <= $dx} {
    set x [expr {$pin_x + ($load_x > $pin_x ? $along : -$along)}]
    set y $pin_y
  } else {
    set x $load_x
    set y [expr {$pin_y + ($load_y > $pin_y ? 1 : -1) * ($along - $dx)}]
  }
  insert_buffer -net [[pin_net $block $upstream] getName] -load_pins [get_pins $upstream] \
    -buffer_cell $cell -buffer_name scan_mode_repeater -location [list $x $y]
  set upstream [driver_input $block $upstream]
}
utl::info FLW 932 [format "post-placement: scan_mode buffered at the pin, at %.1f, %.1f um and by %d repeaters over %.0f um" \
  $load_x $load_y $repeaters $length]

# ==============================================================================
# Port buffers at their pins
# ==============================================================================

# The global placer draws each port buffer towards its loads. The buffer of
# dose_ready stood 120 um from its pin, in the center channel, so the port
# drove the whole wire (112.8 ps, 0.23 ns of slew at the slow corner), and
# the input paths from it missed setup by 17.3 ps at sign-off (flow run 19).
# Every buffer that buffer_ports gave a data port is moved to the core edge
# beside its pin; legalization follows, and the repairs buffer the wire from
# the port buffer to the logic.
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x - [$core xMin] < [$core xMax] - $pin_x} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  set y [expr {min(max($pin_y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved_buffers
}
utl::info FLW 934 "post-placement: $moved_buffers port buffers moved beside their pins"
