# ==============================================================================
# post_place.tcl : release hook, then the spare gates held in place
# ==============================================================================

source $::env(PEC_FLOW)/post_place.tcl

# Legalization after the tree and in global routing can push spare cells out
# of their cluster where the rows are full, by up to 26 um beside the north
# SRAM row. Once placed, the spare gates and ties are firm, so that later
# legalization places other cells around them. The spare flops stay free for
# the tree builder.
set firm 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "post_place.tcl: $firm spare gates and ties firm"
