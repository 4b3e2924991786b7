#!/usr/bin/env bash
# =============================================================================
# signoff_dosemax.sh : sign-off and project checks of release 1.1
# =============================================================================

# Runs after 'make dosemax-final', on the ECO's database. Every step runs,
# even after a failure; a step passes only on exit code 0, and the last line
# counts them. Only SIGNOFF PASS is signed off. With RECORD=1 the sign-off run
# also writes its figures to runs/signoff.csv, to be committed only after a
# SIGNOFF PASS. The sign-off run goes in the background beside the other
# steps, which are short and mostly single-threaded.

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
results=build/flow/results/asap7/pec_engine/dosemax
log_dir=build/signoff-own-dosemax
mkdir -p "$log_dir"

passed=0
failed=0
tally() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name, log $log_dir/$name.log"
  fi
  grep -E '^SIGNOFF|^figures:|^(SCAN_SHIFT|FOUR_STATE|PORT_ARRIVAL|VIEWS|VIEWS_LIBS|VIEWS_CHECK|BAD_VIEWS|BENCH_FAULTS|RELEASE) |^(clk|pclk) |^(FAIL|OPEN) ' "$log_dir/$name.log" | tail -n 40
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local status=0
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  tally "$name" "$status"
}

# The release databases must be those of flow run 22
step release-databases sha256sum --check eco/dosemax/release_1_0.sha256

step frozen-table    make --no-print-directory -o dosemax-final dosemax-frozen
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
echo "=== signoff: signoff run signoff/pec_engine_dosemax.toml -j $jobs ${record[*]} (in the background)"
signoff run signoff/pec_engine_dosemax.toml -j "$jobs" "${record[@]}" > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

step bench-faults    make --no-print-directory dosemax-bench-faults
step scan-shift      make --no-print-directory dosemax-scan-shift
step four-state      make --no-print-directory dosemax-four-state
step port-arrival    make --no-print-directory dosemax-port-arrival FLOW_THREADS=4
# The stage digests cover the thread count, so the views must not remake the
# final database: with another count every release stage would run again.
step views           make --no-print-directory -o dosemax-final dosemax-views FLOW_THREADS="$jobs"
step views-released  make --no-print-directory -o dosemax-final dosemax-views-released FLOW_THREADS="$jobs"

signoff_status=0
wait "$signoff_pid" || signoff_status=$?
tally signoff "$signoff_status"

# The views check holds the views to the timing that sign-off wrote
step views-check        make --no-print-directory dosemax-views-check
step views-bad-pin      make --no-print-directory dosemax-views-check-bad BAD=pin
step views-bad-port     make --no-print-directory dosemax-views-check-bad BAD=port
step views-bad-released make --no-print-directory dosemax-views-check-bad BAD=released
step views-bad-early    make --no-print-directory dosemax-views-check-bad BAD=early

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
