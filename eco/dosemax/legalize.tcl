# ==============================================================================
# legalize.tcl : legal places for the new cells, release cells held
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(PEC_STITCH_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] records.tcl]
set record [read_record $::env(PEC_TRANSPLANT_JSON)]
set stitch [read_record $::env(PEC_STITCH_JSON)]
set new_names [concat [dict get $record new_gates] [dict keys [dict get $record new_flops]] \
  [dict get $stitch clock_buffers]]
# The second pass places the new clock buffers alone, with the new gates and
# flops held where the first pass put them.
if {[info exists ::env(PEC_LEGAL_CLOCK_ONLY)]} {
  set new_names [dict get $stitch clock_buffers]
}

# The release's filler cells give way to the new cells and are placed again
# once routing is done.
remove_fillers

# Every release cell is locked, so that only the new cells move.
set new [dict create]
foreach name $new_names {
  dict set new $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The first ECO placed new cells in the channel between the dose banks, at
# their read data pins, and detailed routing then stalled on five markers
# against the supply straps there. A blockage over the band of the SRAMs,
# from their lower edge up, keeps the new cells in the rows below it.
set band_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$band_bottom eq "" || $bottom < $band_bottom} {
      set band_bottom $bottom
    }
  }
}
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] $band_bottom [$core xMax] [$core yMax]]

detailed_placement -max_displacement {120 90}
odb::dbBlockage_destroy $band
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

utl::info FLW 971 "legalize: [llength $new_names] new cells placed, [llength $locked] release cells held"

write_db $::env(PEC_LEGAL_DB)
