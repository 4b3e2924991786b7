# ==============================================================================
# spoil_floorplan.tcl : a placed database with known floorplan faults
# ==============================================================================

# Each fault must be caught: a ping bank turned, a dose bank moved onto its
# neighbour, the second weight bank moved up against the first, a west pin
# moved north, one gap blockage removed, one chain cut short and one cell
# taken off VDD.
read_db $::env(PEC_DB)
set block [ord::get_db_block]

set ping [$block findInst u_ping_bank1/u_ram]
$ping setPlacementStatus PLACED
$ping setOrient MY
$ping setPlacementStatus FIRM

set dose [$block findInst u_dose_bank1/u_ram]
lassign [$dose getLocation] x y
$dose setPlacementStatus PLACED
$dose setLocation [expr {$x - 13000}] $y
$dose setPlacementStatus FIRM

set weight [$block findInst u_weight_bank1/u_ram]
lassign [$weight getLocation] x y
$weight setPlacementStatus PLACED
$weight setLocation $x [expr {$y + 1080}]
$weight setPlacementStatus FIRM

set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 48}] 100048 [$die yMax]

odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

set flop [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
$flop disconnect

foreach inst [$block getInsts] {
  if {[string match "u_term/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(PEC_SPOILED)
