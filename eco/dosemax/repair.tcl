# ==============================================================================
# repair.tcl : slew, setup and hold repair of the placed ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(PEC_DB_IN)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set hold_margin $::env(PEC_HOLD_MARGIN)

# ==============================================================================
# Release and ECO records
# ==============================================================================

# The repairs may size a release cell. They were first run with every
# release cell dont_touch, and stopped (RSZ-3006) on a scan enable net whose
# loads were all release flops, which repair_design must buffer. A release
# cell that is resized stays where it is unless legalization moves it, and
# the frozen check of sign-off lists both.
source [file join [file dirname [info script]] records.tcl]
set record [read_record $::env(PEC_TRANSPLANT_JSON)]
set stitch [read_record $::env(PEC_STITCH_JSON)]
set release_names [dict create]
foreach name [dict get $record release_cells] {
  dict set release_names $name 1
}
set touched_names [dict create]
foreach name [concat [dict get $record touched_nets] [dict get $stitch touched_nets]] {
  dict set touched_names $name 1
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}
proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}


# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The nets carry the parasitics of the last extraction, so the budgets stand
# on the extracted mean clock arrival, as in sign-off. Nets that are newer
# than that extraction have none until the repairs estimate what they change.
read_spef -corner slow $::env(PEC_SPEF)
read_spef -corner fast $::env(PEC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PEC_ROOT)/flow/pec_engine_flow.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off counts the input budgets from the register nearest the mean
# arrival of each corner alone. At FF its register arrives earlier than the
# flow's, which is nearest the mean of both corners, so sign-off reads the
# input paths shorter there (+4.1 ps of hold at the coverage inputs in
# release 1.0, against the 9 ps that the repair keeps). A second minimum input
# delay from sign-off's FF register lets the hold repair see them as sign-off
# does. That register was found in an FF session of its own
# (eco/dosemax/fast_reference.tcl).
set channel [open $::env(PEC_FAST_REFERENCE)]
set fast_reference [string trim [read $channel]]
close $channel
set clk_inputs [get_ports {cov_valid cov_last cov_data[*] dose_ready}]
set_input_delay -clock clk -reference_pin [get_pins $fast_reference] -min 0.0 -add_delay $clk_inputs
utl::info FLW 985 "repair: clk inputs also counted from $fast_reference for hold"

# ==============================================================================
# Repair
# ==============================================================================

remove_fillers
set cells_before [cell_state $block]
set nets_before  [net_state $block]


proc report_state {label} {
  utl::info FLW 982 [format "repair %s: setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
    $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
report_state "before"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_state "after"

# ==============================================================================
# Placement of new and resized cells
# ==============================================================================

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {120 90}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Nets to route
# ==============================================================================

# A net whose pins changed since the release, or one of whose cells is new,
# moved or resized, loses its wires. The ECO's own nets have none yet.
set cells_after [cell_state $block]
set changed [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state
      || ![dict exists $release_names $name]} {
    dict set changed $name 1
  }
}
set nets_after [net_state $block]
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {[dict exists $touched_names $name] || ![dict exists $nets_before $name]
                     || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach pin [dict get $nets_after $name] {
    if {[dict exists $changed [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 983 "repair: [dict size $changed] cells new, moved or resized, $cleared routed nets cleared"
# The incremental router routes only nets that change in its own session,
# and the ECO's nets changed in earlier ones (2,229 of them had no guide after
# the first trial round), so every net is routed globally again, which takes some
# 20 s here. Routed nets keep their wires, which the detailed router reuses.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_dosemax_congestion_$::env(PEC_ROUND).rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 988 "repair: $unguided unrouted nets without a global route"
}
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

write_sdc -no_timestamp $::env(PEC_SDC_OUT)
write_db $::env(PEC_DB_OUT)
