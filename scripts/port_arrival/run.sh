#!/usr/bin/env bash
# =============================================================================
# run.sh : port-register arrivals at SS, TT and FF
# =============================================================================

# Usage: run.sh DATABASE SPEF OUT_DIR [ORFS-COMMAND...]
# Each corner runs in a session of its own, so that only its Liberty is
# loaded. The last line is PORT_ARRIVAL PASS only if every corner's report
# ends in its own PASS line.

set -uo pipefail
db=$(realpath "$1")
spef=$(realpath "$2")
out=$3
shift 3
mkdir -p "$out"
out=$(realpath "$out")

for corner in ss tt ff; do
  rm -f "$out/$corner.rpt"
  env PEC_DB="$db" PEC_SPEF="$spef" PEC_CORNER=$corner PEC_REPORT="$out/$corner.rpt" \
    "$@" RUN_SCRIPT="$(realpath "$(dirname "$0")")/port_arrival.tcl" \
    RUN_LOG_NAME_STEM=port_arrival_$corner run > "$out/$corner.log" 2>&1 &
done
wait

status=PASS
for corner in ss tt ff; do
  if [ ! -f "$out/$corner.rpt" ] || ! grep -q "^CORNER $corner " "$out/$corner.rpt"; then
    echo "port_arrival: no result for $corner, log $out/$corner.log"
    status=FAIL
    continue
  fi
  grep -E '^(clk|pclk) |^ERROR' "$out/$corner.rpt"
  grep -q "^CORNER $corner PASS$" "$out/$corner.rpt" || status=FAIL
done
echo "PORT_ARRIVAL $status"
[ "$status" = PASS ]
