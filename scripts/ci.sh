#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration steps of pec_engine
# =============================================================================

# Every step runs, even after a failure, so one landing shows every result.
# A step passes only on exit code 0. The flows of releases 1.0 and 1.2 run
# side by side on FLOW_JOBS threads each and the bench steps beside them on
# BENCH_JOBS, so that together they stay within the machine's 15 cores.

cd "$(dirname "$0")/.."
jobs=${FLOW_JOBS:-6}
bench_jobs=${BENCH_JOBS:-3}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
start_all=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  echo "=== $name: $*"
  "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  echo "$status" > "$log_dir/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log"
  fi
  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|^FIGURE|^figures:|^TERM_LOOP|^BENCH_FAULTS|passed, .* failed|^check_' "$log_dir/$name.log" | tail -n 25
}

# Model and bench, release 1.0 and the patched copy of release 1.1
bench_steps() {
  step model-test      python3 model/test_model.py
  step signoff-bench   signoff run signoff/pec_engine.toml --only lock,design,bench,mutants,coverage -j "$bench_jobs" --out build/signoff-ci
  step bench-faults    bash tb/faults/run.sh build/bench_faults
  step term-loop       scripts/term_loop.sh build/term_loop
  step dosemax-bench   signoff run signoff/pec_engine_dosemax.toml --only lock,design,bench -j "$bench_jobs" --out build/signoff-ci-dosemax
  step base2-bench     signoff run signoff/pec_engine_base2.toml --only lock,design,bench -j "$bench_jobs" --out build/signoff-ci-base2
}

# Flow through placement, then its two checks side by side
flow_steps() {
  step place make place FLOW_THREADS="$jobs"
  step check-floorplan make check-floorplan FLOW_THREADS="$jobs" > "$log_dir/check-floorplan.out" &
  step flow-early make flow-early FLOW_THREADS="$jobs"
  wait
  cat "$log_dir/check-floorplan.out"
}

# Release 1.2 the same way. The patched sources are written once, before
# anything reads them, since each sources target empties its folder.
base2_steps() {
  step base2-place make -o dosemax-sources -o base2-sources base2-place FLOW_THREADS="$jobs"
  step base2-check-floorplan make -o dosemax-sources -o base2-sources base2-check-floorplan FLOW_THREADS="$jobs" \
    > "$log_dir/base2-check-floorplan.out" &
  step base2-flow-early make -o dosemax-sources -o base2-sources base2-flow-early FLOW_THREADS="$jobs"
  wait
  cat "$log_dir/base2-check-floorplan.out"
}

step dosemax-sources make --no-print-directory dosemax-sources
step base2-sources make --no-print-directory -o dosemax-sources base2-sources
bench_steps > "$log_dir/bench_steps.out" 2>&1 &
bench_pid=$!
base2_steps > "$log_dir/base2_steps.out" 2>&1 &
base2_pid=$!
flow_steps
wait "$base2_pid"
cat "$log_dir/base2_steps.out"
wait "$bench_pid"
cat "$log_dir/bench_steps.out"

# Tally
passed=0
failed=0
failures=()
for name in model-test signoff-bench bench-faults term-loop dosemax-sources dosemax-bench \
            base2-sources base2-bench place flow-early check-floorplan base2-place base2-flow-early \
            base2-check-floorplan; do
  if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ]
