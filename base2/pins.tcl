# ==============================================================================
# pins.tcl : release 1.0 pin shapes from the start DEF
# ==============================================================================

# Every signal pin takes exactly the layer, shape and place that it has in
# release 1.0, fixed, so that the pin placer that follows moves none of them.
set start_def $::env(PEC_BASE2)/release_1_0_start.def
set dbu [[ord::get_db_block] getDefUnits]
set stream [open $start_def]
set in_pins 0
set placed 0

while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PINS"} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[lindex $words 0] eq "END"} {
    break
  }

  # Power pins keep the grid's own shapes
  if {[lindex $words 0] eq "-"} {
    set name [lindex $words 1]
    set special [expr {[lsearch $words SPECIAL] >= 0}]
    set layer ""
    continue
  }
  if {$special} {
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    continue
  }
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
    if {$layer eq ""} {
      error "pins.tcl: $name has no shape in $start_def"
    }
    set center_x [expr {($x + ($x1 + $x2) / 2.0) / $dbu}]
    set center_y [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]
    set width    [expr {double($x2 - $x1) / $dbu}]
    set height   [expr {double($y2 - $y1) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] \
      -pin_size [list $width $height]
    incr placed
    continue
  }
  if {[regexp {\+ (?:PLACED|FIXED)} $line]} {
    error "pins.tcl: unexpected placement of $name: $line"
  }
}
close $stream

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "pins.tcl: $placed pins placed from $start_def, for $ports signal ports"
}
puts "pins.tcl: $placed pins placed as in $start_def"
