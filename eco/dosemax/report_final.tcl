# ==============================================================================
# report_final.tcl : pictures of the ECO's final layout
# ==============================================================================


read_db $::env(PEC_DB)
set block [ord::get_db_block]
set reports $::env(PEC_REPORTS)
file mkdir $reports

source [file join [file dirname [info script]] records.tcl]
set record [read_record $::env(PEC_TRANSPLANT_JSON)]
set stitch [read_record $::env(PEC_STITCH_JSON)]

# ==============================================================================
# Whole layout
# ==============================================================================

# The supply straps hide the signal wires, so this session's copy loses them.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    $net destroySWires
  }
}
save_image -resolution 0.25 $reports/eco_final_layout.png

# ==============================================================================
# New cells
# ==============================================================================

# The cells of the ECO are those not in the release database: the copied
# cones, the new flops, their leaf buffers and the repair's buffers. Every
# other standard cell and every wire but theirs is dropped.
set release [dict create]
foreach name [dict get $record release_cells] {
  dict set release $name 1
}
set new 0
set keep [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  if {![dict exists $release [$inst getName]]} {
    dict set keep [$inst getName] 1
    incr new
  }
}
foreach net [$block getNets] {
  set own 0
  foreach pin [$net getITerms] {
    if {[dict exists $keep [[$pin getInst] getName]]} {
      set own 1
    }
  }
  if {!$own && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.25 $reports/eco_final_new_cells.png
utl::info FLW 991 "final report: $new cells not in the release database"
