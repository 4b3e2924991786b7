#!/usr/bin/env bash
# ==============================================================================
# eco.sh : the DOSEMAX ECO on the release 1.0 database
# ==============================================================================

# Usage: eco.sh ORFS-COMMAND...
# Runs each step in a session of its own and stops at the first failure.
set -euo pipefail
out=$PEC_DOSEMAX_RESULTS
logs=$PEC_DOSEMAX_LOGS
reports=$PEC_DOSEMAX_REPORTS
mkdir -p "$out" "$logs" "$reports"
rm -f "$out/5_route.odb" "$out/5_route.sdc"

export PEC_TRANSPLANT_DB=$out/eco_transplant.odb
export PEC_TRANSPLANT_JSON=$out/eco_transplant.json
export PEC_STITCH_IN=$PEC_TRANSPLANT_DB
export PEC_STITCH_OUT=$out/eco_stitched.odb
export PEC_STITCH_JSON=$out/eco_stitch.json
export PEC_STITCH_DB=$PEC_STITCH_OUT
export PEC_LEGAL_DB=$out/eco_placed.odb

# Netlist, clock and scan
openroad -python -no_init -no_splash -exit eco/dosemax/transplant.py 2>&1 | tee "$logs/eco_1_transplant.log"
openroad -python -no_init -no_splash -exit eco/dosemax/stitch.py 2>&1 | tee "$logs/eco_2_stitch.log"

# Placement, the clock tree of the new flops on their legal places, the new
# paths and the picture before repair
PEC_LEGAL_DB=$out/eco_placed_cells.odb \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/legalize.tcl" RUN_LOG_NAME_STEM=eco_3_legalize run
PEC_CLOCK_IN=$out/eco_placed_cells.odb PEC_CLOCK_OUT=$out/eco_clocked.odb \
  openroad -python -no_init -no_splash -exit eco/dosemax/clock.py 2>&1 | tee "$logs/eco_3_clock.log"
PEC_STITCH_DB=$out/eco_clocked.odb PEC_LEGAL_CLOCK_ONLY=1 \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/legalize.tcl" RUN_LOG_NAME_STEM=eco_3_legalize_clock run
PEC_DB=$PEC_LEGAL_DB PEC_REPORTS=$reports QT_QPA_PLATFORM=offscreen \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/report_new.tcl" RUN_LOG_NAME_STEM=eco_4_report_new run

# Two rounds of repair and routing. The first sees the release's extraction,
# in which the ECO's nets have no parasitics yet; the second sees the
# extraction of the routed ECO, as sign-off does.
route() {
  local stem=$1
  shift
  if ! "$@" RUN_SCRIPT="$PWD/flow/eco_route.tcl" RUN_LOG_NAME_STEM=$stem run; then
    grep -q 'ERROR DRT-1231' "$logs/$stem.log" || return 1
    echo "eco: a pin without access point; every net is routed again"
    PEC_ECO_FULL=1 "$@" RUN_SCRIPT="$PWD/flow/eco_route.tcl" RUN_LOG_NAME_STEM=${stem}_full run
  fi
}
repair_round() {
  local round=$1 database=$2 spef=$3
  shift 3
  PEC_DB_IN=$database PEC_SPEF=$spef PEC_FAST_REFERENCE=$out/eco_fast_reference_$round.txt \
    "$@" CORNERS=fast RUN_SCRIPT="$PWD/eco/dosemax/fast_reference.tcl" RUN_LOG_NAME_STEM=eco_${round}_1_fast_reference run
  PEC_DB_IN=$database PEC_SPEF=$spef PEC_FAST_REFERENCE=$out/eco_fast_reference_$round.txt PEC_ROUND=$round \
    PEC_DB_OUT=$out/eco_repaired.odb PEC_SDC_OUT=$out/5_route.sdc \
    "$@" RUN_SCRIPT="$PWD/eco/dosemax/repair.tcl" RUN_LOG_NAME_STEM=eco_${round}_2_repair run
  route eco_${round}_3_route "$@"
}

# The router of flow/eco_route.tcl reads eco_repaired.odb and writes 5_route.odb
export PEC_ECO_OUT=$out
repair_round 5 "$PEC_LEGAL_DB" "$PEC_RELEASE_SPEF" "$@"
mv "$out/5_route.odb" "$out/eco_routed_first.odb"
PEC_EXTRACT_DB=$out/eco_routed_first.odb PEC_EXTRACT_SPEF=$out/eco_routed_first.spef \
  "$@" RUN_SCRIPT="$PWD/flow/extract_spef.tcl" RUN_LOG_NAME_STEM=eco_6_extract run
repair_round 7 "$out/eco_routed_first.odb" "$out/eco_routed_first.spef" "$@"

# The router can end on a marker that its own iterations never clear: run 27
# kept one against an SRAM's edge for 40 of them. The nets that the markers
# name are routed again from scratch.
PEC_DB_IN=$out/5_route.odb PEC_DB_OUT=$out/eco_route_clean.odb PEC_DRC_REPORT=$reports/5_5_eco_route_drc.rpt \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/route_clean.tcl" RUN_LOG_NAME_STEM=eco_8_route_clean run
mv "$out/eco_route_clean.odb" "$out/5_route.odb"
