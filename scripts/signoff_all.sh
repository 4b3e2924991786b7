#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh : the sign-off run and the project's own checks
# =============================================================================

# Runs after 'make final'. Every step runs, even after a failure; a step passes
# only on exit code 0, and the last line counts them. signoff's own verdict is
# printed as it gives it: SIGNOFF OPEN (misses all listed in signoff/pending)
# exits 0, and only SIGNOFF PASS is signed off.

cd "$(dirname "$0")/.."
jobs=${JOBS:-8}
results=build/flow/results/asap7/pec_engine/eco
log_dir=build/signoff-own
mkdir -p "$log_dir"

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name, log $log_dir/$name.log"
  fi
  grep -E '^SIGNOFF|^figures:|^(TERM_LOOP|SCAN_SHIFT|FOUR_STATE|PORT_ARRIVAL|VIEWS_CHECK|BAD_VIEWS|BENCH_FAULTS) |^(clk|pclk) |^check_floorplan|^(FAIL|OPEN) ' "$log_dir/$name.log" | tail -n 40
}

step signoff         signoff run signoff/pec_engine.toml -j "$jobs"
step term-loop       scripts/term_loop.sh build/term_loop
step bench-faults    make --no-print-directory bench-faults
step check-floorplan make --no-print-directory check-floorplan FLOW_THREADS="$jobs"
step scan-shift      env PEC_DB="$results/6_final.odb" bash scripts/scan_shift/run.sh build/scanx/shift_final
step four-state      bash scripts/four_state/run.sh build/scanx/four_state/final
step port-arrival    make --no-print-directory port-arrival FLOW_THREADS=4
step views           make --no-print-directory views FLOW_THREADS="$jobs"
step views-check     make --no-print-directory views-check
step views-bad-pin   make --no-print-directory views-check-bad BAD=pin
step views-bad-port  make --no-print-directory views-check-bad BAD=port

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
