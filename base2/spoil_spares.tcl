# ==============================================================================
# spoil_spares.tcl : one fault in the spares, for the spare check
# ==============================================================================

read_db $::env(PEC_DB)
set block [ord::get_db_block]
set kind  $::env(PEC_SPOIL)

proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 971 "spoil: no instance matches $pattern"
}

switch $kind {
  untied {
    # One NAND2 input off its tie, left open
    set inst [first_spare $block "spare_*_nand2x1_0"]
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
  }
  deleted {
    set inst [first_spare $block "spare_*_xor2x1_0"]
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
  gated {
    # A clk spare flop moved behind a unit clock gate
    set inst [first_spare $block "spare_*_clk_flop_0"]
    set gated ""
    foreach gate [$block getInsts] {
      if {[string match "ICG*" [[$gate getMaster] getName]]} {
        set gated [[$gate findITerm GCLK] getNet]
        break
      }
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gated
  }
  default {
    utl::error FLW 972 "spoil: unknown fault $kind"
  }
}
write_db $::env(PEC_SPOILED_DB)
utl::info FLW 973 "spoil: $kind written to $::env(PEC_SPOILED_DB)"
