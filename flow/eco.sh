#!/usr/bin/env bash
# ==============================================================================
# eco.sh : the ECO stage, repair and then detailed routing
# ==============================================================================

# Usage: eco.sh ORFS-COMMAND...
# The repair runs in a session of its own (flow/eco.tcl). If it changed any
# net, flow/eco_route.tcl routes them. When the router stops on a pin without
# access point (DRT-1231), the route runs once more from the repaired
# database with every wire taken off.

set -euo pipefail
out=$PEC_ECO_OUT
logs=$PEC_ECO_LOGS
rm -f "$out/5_route.odb" "$out/eco_repaired.odb"

"$@" RUN_SCRIPT="$PEC_FLOW/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco run
if [ -f "$out/5_route.odb" ]; then
  exit 0
fi

if "$@" RUN_SCRIPT="$PEC_FLOW/eco_route.tcl" RUN_LOG_NAME_STEM=5_5_eco_route run; then
  exit 0
fi
if ! grep -q 'ERROR DRT-1231' "$logs/5_5_eco_route.log"; then
  echo "eco: detailed routing stopped without DRT-1231, log $logs/5_5_eco_route.log" >&2
  exit 1
fi
echo "eco: detailed routing stopped on a pin without access point; every wire is routed again"
PEC_ECO_FULL=1 "$@" RUN_SCRIPT="$PEC_FLOW/eco_route.tcl" RUN_LOG_NAME_STEM=5_6_eco_route_full run
