#!/usr/bin/env bash
# ==============================================================================
# eco.sh : the ECO stage, repair and then detailed routing
# ==============================================================================

# Usage: eco.sh ORFS-COMMAND...
# The repair runs in a session of its own (flow/eco.tcl). If it changed any
# net, flow/eco_route.tcl routes them. When the router stops on a pin without
# access point (DRT-1231), the pin is listed and the route runs again from the
# repaired database, at most three times.

set -euo pipefail
out=$PEC_ECO_OUT
logs=$PEC_ECO_LOGS
rm -f "$out/5_route.odb" "$out/eco_repaired.odb" "$out/eco_blocked_pins.txt"

"$@" RUN_SCRIPT="$PEC_FLOW/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco run
if [ -f "$out/5_route.odb" ]; then
  exit 0
fi

for attempt in 1 2 3; do
  if "$@" RUN_SCRIPT="$PEC_FLOW/eco_route.tcl" RUN_LOG_NAME_STEM=5_5_eco_route_$attempt run; then
    exit 0
  fi
  blocked=$(grep -oE 'ERROR DRT-1231\] Pin [^ ]+ does not have access point' \
              "$logs/5_5_eco_route_$attempt.log" | awk '{print $4}' || true)
  if [ -z "$blocked" ]; then
    echo "eco: detailed routing stopped without DRT-1231, log $logs/5_5_eco_route_$attempt.log" >&2
    exit 1
  fi
  echo "eco: attempt $attempt stopped on blocked pins: $blocked"
  printf '%s\n' "$blocked" >> "$out/eco_blocked_pins.txt"
done
echo "eco: detailed routing stopped on blocked pins three times" >&2
exit 1
