#!/usr/bin/env bash
# =============================================================================
# signoff_base2.sh : sign-off, project checks and views of release 1.2
# =============================================================================

# Runs after 'make base2-spares'. Every step runs, even after a failure; a
# step passes only on exit code 0, and the last line counts them. Only SIGNOFF
# PASS is signed off. With RECORD=1 the sign-off run also writes its figures
# to runs/signoff.csv, to be committed only after a SIGNOFF PASS. The sign-off
# run goes in the background beside the other steps.

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
results=build/base2/results/asap7/pec_engine/eco
log_dir=build/signoff-own-base2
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
  grep -E '^SIGNOFF|^figures:|^(TERM_LOOP|SCAN_SHIFT|FOUR_STATE|PORT_ARRIVAL|VIEWS|VIEWS_LIBS|VIEWS_CHECK|BAD_VIEWS|BENCH_FAULTS) |^(clk|pclk) |^check_floorplan|^(FAIL|OPEN) ' \
    "$log_dir/$name.log" | tail -n 40
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local status=0
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  tally "$name" "$status"
}

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
echo "=== signoff: signoff run signoff/pec_engine_base2.toml -j $jobs ${record[*]} (in the background)"
signoff run signoff/pec_engine_base2.toml -j "$jobs" "${record[@]}" > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

step term-loop       env PEC_DESIGN=base2/base2.json scripts/term_loop.sh build/term_loop_base2
step bench-faults    make --no-print-directory base2-bench-faults
step check-floorplan make --no-print-directory base2-check-floorplan FLOW_THREADS="$jobs"
step scan-shift      make --no-print-directory base2-scan-shift
step four-state      make --no-print-directory base2-four-state
step port-arrival    make --no-print-directory base2-port-arrival FLOW_THREADS=4
# The stage digests cover the thread count, so the views must not remake the
# final database: with another count every stage would run again.
step views           make --no-print-directory -o base2-spares base2-views FLOW_THREADS="$jobs"
step views-released  make --no-print-directory -o base2-final base2-views-released FLOW_THREADS="$jobs"

signoff_status=0
wait "$signoff_pid" || signoff_status=$?
tally signoff "$signoff_status"

# The views check holds the views to the timing that sign-off wrote
step views-check        make --no-print-directory base2-views-check
step views-bad-pin      make --no-print-directory base2-views-check-bad BAD=pin
step views-bad-port     make --no-print-directory base2-views-check-bad BAD=port
step views-bad-released make --no-print-directory base2-views-check-bad BAD=released
step views-bad-early    make --no-print-directory base2-views-check-bad BAD=early

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
