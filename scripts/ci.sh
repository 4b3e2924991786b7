#!/usr/bin/env bash
# =============================================================================
# ci.sh : continuous-integration steps of pec_engine
# =============================================================================

# Every step runs, even after a failure, so one landing shows every result.
# A step passes only on exit code 0.

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $log_dir/$name.log"
  fi
  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF|^FIGURE|^figures:|^TERM_LOOP|^BENCH_FAULTS|passed, .* failed|^check_' "$log_dir/$name.log" | tail -n 25
}

# Model and bench
step model-test   python3 model/test_model.py
step signoff-bench signoff run signoff/pec_engine.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/signoff-ci
step bench-faults  bash tb/faults/run.sh build/bench_faults
step term-loop    scripts/term_loop.sh build/term_loop

# Release 1.1: the patched copy and its bench
step dosemax-sources make --no-print-directory dosemax-sources
step dosemax-bench   signoff run signoff/pec_engine_dosemax.toml --only lock,design,bench -j "$jobs" --out build/signoff-ci-dosemax

# Flow through placement
step place           make place FLOW_THREADS="$jobs"
step flow-early      make flow-early FLOW_THREADS="$jobs"
step check-floorplan make check-floorplan FLOW_THREADS="$jobs"

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
