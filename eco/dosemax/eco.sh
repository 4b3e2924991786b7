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

# Placement, the new paths and the picture before repair
"$@" RUN_SCRIPT="$PWD/eco/dosemax/legalize.tcl" RUN_LOG_NAME_STEM=eco_3_legalize run
PEC_DB=$PEC_LEGAL_DB PEC_REPORTS=$reports QT_QPA_PLATFORM=offscreen \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/report_new.tcl" RUN_LOG_NAME_STEM=eco_4_report_new run

# Repair on global routes
PEC_DB_IN=$PEC_LEGAL_DB PEC_DB_OUT=$out/eco_repaired.odb PEC_SDC_OUT=$out/5_route.sdc \
  "$@" RUN_SCRIPT="$PWD/eco/dosemax/repair.tcl" RUN_LOG_NAME_STEM=eco_5_repair run

# Detailed routing of the cleared nets, by the release's ECO route script.
# A pin without access point (DRT-1231) sends every net to the router again.
export PEC_ECO_OUT=$out
if ! "$@" RUN_SCRIPT="$PWD/flow/eco_route.tcl" RUN_LOG_NAME_STEM=eco_6_route run; then
  grep -q 'ERROR DRT-1231' "$logs/eco_6_route.log" || exit 1
  echo "eco: a pin without access point; every net is routed again"
  PEC_ECO_FULL=1 "$@" RUN_SCRIPT="$PWD/flow/eco_route.tcl" RUN_LOG_NAME_STEM=eco_6_route_full run
fi
[ -f "$out/5_route.odb" ]
