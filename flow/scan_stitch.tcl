# ==============================================================================
# scan_stitch.tcl : 32 scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  32
set chain_limit  400
set pclk_chain   31
set band_height  [expr {5.4 * $dbu}]

# ==============================================================================
# Scan flops by clock domain
# ==============================================================================

set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_name [get_property [get_pins "[$inst getName]/CLK"] clocks]]
  if {[llength $clocks] != 1 || ![dict exists $domain_flops $clocks]} {
    utl::error FLW 911 "scan stitch: [$inst getName] is clocked by '$clocks'"
  }
  dict lappend domain_flops $clocks $inst
}

# Serpentine over bands of 20 rows, so that each chain stays compact.
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 3}]
}

# ==============================================================================
# Chains
# ==============================================================================

set clk_flops  [serpentine [dict get $domain_flops clk] $band_height]
set pclk_flops [serpentine [dict get $domain_flops pclk] $band_height]
set clk_chains [expr {$chain_count - 1}]
set per_chain  [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]

set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chains [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# ==============================================================================
# Chain ends
# ==============================================================================

# Sign-off counts the first and last flop of each chain as port registers in
# the functional mode too, and holds them to 5% of the period of the mean
# clock arrival. Behind a unit clock gate they arrived up to 100.7 ps late
# (the ingest row buffer) or 50 ps early (flow run 17). So each clk chain
# begins and ends on a flop of the ungated clock net, the nearest one in the
# chain, or else the nearest in another chain, away from that chain's ends.
# No chain ends on a synchronizer.
set clock_net [[$block findBTerm clk] getNet]
proc ungated {inst clock_net} {
  return [expr {[[$inst findITerm CLK] getNet] eq $clock_net && ![string match "*_sync/*" [$inst getName]]}]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The nearest ungated flop to 'anchor' in chain 'from' that is not one of
# that chain's ends, as {chain index distance}, or {} if there is none.
proc nearest_ungated {chains from anchor clock_net} {
  set best {}
  set flops [lindex $chains $from]
  set last [expr {[llength $flops] - 1}]
  for {set index 1} {$index < $last} {incr index} {
    set inst [lindex $flops $index]
    if {![ungated $inst $clock_net]} {
      continue
    }
    set d [distance $inst $anchor]
    if {$best eq "" || $d < [lindex $best 2]} {
      set best [list $from $index $d]
    }
  }
  return $best
}
set moved_ends 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  foreach end {head tail} {
    set flops [lindex $chains $chain]
    set position [expr {$end eq "head" ? 0 : [llength $flops] - 1}]
    set anchor [lindex $flops $position]
    if {[ungated $anchor $clock_net]} {
      continue
    }
    set found [nearest_ungated $chains $chain $anchor $clock_net]
    if {$found eq ""} {
      for {set other 0} {$other < $clk_chains} {incr other} {
        if {$other == $chain} {
          continue
        }
        set candidate [nearest_ungated $chains $other $anchor $clock_net]
        if {$candidate ne "" && ($found eq "" || [lindex $candidate 2] < [lindex $found 2])} {
          set found $candidate
        }
      }
    }
    if {$found eq ""} {
      utl::error FLW 914 "scan stitch: no ungated flop for the $end of chain $chain"
    }
    lassign $found from index
    set inst [lindex $chains $from $index]
    lset chains $from [lreplace [lindex $chains $from] $index $index]
    set flops [lindex $chains $chain]
    if {$end eq "head"} {
      set flops [linsert $flops 0 $inst]
    } else {
      lappend flops $inst
    }
    lset chains $chain $flops
    incr moved_ends
  }
}
utl::info FLW 915 "scan stitch: $moved_ends chain ends moved to ungated flops"

lappend chains $pclk_flops

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
    utl::error FLW 912 "scan stitch: chain $chain has [llength $flops] flops"
  }

  # A chain must not end on the first stage of a synchronizer, so such a flop
  # trades places with the one before it.
  if {[string match "*_sync/first*" [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low, so the tie that drove the port goes too.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal] && [string match "TIE*" [[[$pin getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
}

utl::info FLW 913 "scan stitch: [llength $clk_flops] clk flops in $clk_chains chains of up to $per_chain, [llength $pclk_flops] pclk flops in chain $pclk_chain"
