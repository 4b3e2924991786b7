#!/usr/bin/env bash
# =============================================================================
# run.sh : planted-fault runs of the pec_engine testbench
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/bench_faults}
jobs=4
start=$SECONDS

fail() {
  echo "BENCH_FAULTS FAIL $1"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
rm -rf "$out"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Design and bench files
# -----------------------------------------------------------------------------

read_design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}

rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
period_ns=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t bench_runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v scripts/icg_model.v"
checks=tb/faults/pec_bench_checks.sv
late_model=tb/faults/pec_sync_late.sv

[ -n "$rtl_files" ] && [ -n "$bench_files" ] && [ -n "$bench_top" ] && [ -n "$period_ns" ] \
  || fail "design.json gives no RTL files, bench files, bench top or clock period"
for file in $rtl_files $bench_files $models $checks $late_model; do
  [ -f "$file" ] || fail "missing $file"
done
[ ${#bench_runs[@]} -gt 0 ] || fail "no bench runs in design.json"

# -----------------------------------------------------------------------------
# Copies, builds and runs
# -----------------------------------------------------------------------------

# plant NAME FILE EXPRESSION LINES: a copy of rtl/ with one sed applied, which
# must change exactly LINES lines
plant() {
  local name=$1 file=$2 expression=$3 lines=$4 changed
  mkdir -p "$out/$name/rtl"
  cp rtl/*.sv "$out/$name/rtl/"
  sed -i "$expression" "$out/$name/rtl/$file"
  changed=$(diff "rtl/$file" "$out/$name/rtl/$file" | grep -c '^>')
  [ "$changed" -eq "$lines" ] || fail "fault $name changed $changed lines of $file, not $lines"
  echo "planted $name in $file:"
  diff "rtl/$file" "$out/$name/rtl/$file" | grep '^[<>]' | sed 's/^/    /'
}

builds=0

# build NAME RTL_FOLDER SYNC: the bench built with the Verilator options of
# sign-off, with the internal checks, and with the late synchronizer model
# when SYNC is late
build() {
  local name=$1 rtl=$2 sync=$3 first="" files began=$SECONDS
  [ "$sync" = late ] && first=$late_model
  files=${rtl_files//rtl\//$rtl/}
  mkdir -p "$out/$name"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/$name/obj" --cc --main --exe \
    --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
    --output-groups "$jobs" --output-split-cfuncs 1000 -Itb -I"$rtl" \
    $first $models $files $bench_files $checks > "$out/$name/build.log" 2>&1 \
    || fail "build of $name, see $out/$name/build.log"
  make -s -C "$out/$name/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$out/$name/compile.log" 2>&1 || fail "compile of $name, see $out/$name/compile.log"
  builds=$((builds + 1))
  echo "built $name ($sync synchronizers) in $((SECONDS - began)) s"
}

# run NAME EXPECT PATTERN PLUSARGS: one run of NAME's bench. EXPECT is pass, or
# caught with PATTERN, an extended regular expression that the failing log
# must hold. A run without a verdict never counts as caught.
runs=0
run() {
  local name=$1 expect=$2 pattern=$3 plusargs=$4 label log code verdict
  label=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name/run.$label.log"
  timeout 600 "$out/$name/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  [ "$code" -eq 124 ] && fail "$name $label timed out, see $log"
  if [ "$code" -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log" \
     && [ "$(grep -v '^- \|^SIGNOFF \|^FIGURE \|^$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  elif grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=caught
  else
    fail "$name $label ended without a verdict (exit $code), see $log"
  fi
  runs=$((runs + 1))
  if [ "$verdict" = pass ] && [ "$expect" = pass ]; then
    echo "PASS  $name $label: BENCH PASS"
  elif [ "$verdict" = caught ] && [ "$expect" = caught ] && grep -Eq "$pattern" "$log"; then
    echo "PASS  $name $label: caught, $(grep -Em 1 "$pattern" "$log" | cut -c 1-150)"
  else
    echo "FAIL  $name $label: expected $expect, got $verdict, see $log"
    grep -Em 2 '^ERROR|%Error' "$log" | cut -c 1-150 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

failed=0
bench_error='^ERROR .*\[(register|reset)\]'

# -----------------------------------------------------------------------------
# Unmodified design
# -----------------------------------------------------------------------------

build reference rtl plain
for plusargs in "${bench_runs[@]}"; do
  run reference pass "" "$plusargs"
done

build reference_late rtl late
run reference_late pass "" "+test=core_reset +sync_late_percent=50"

# -----------------------------------------------------------------------------
# Status hold after a core reset
# -----------------------------------------------------------------------------

# Without the hold the marked record loads while the core is still in reset.
# The capture of a request cut by the reset then takes the changing record,
# which only the internal check shows.
plant status_hold_removed pec_apb_regs.sv \
  's/assign status_load = hold_done && !status_request/assign status_load = !status_request/' 1
build status_hold_removed "$out/status_hold_removed/rtl" plain
run status_hold_removed caught 'CHECK status record changed' "+test=core_reset"
run status_hold_removed pass "" "+test=core_reset +internal_checks_off"

plant status_hold_20 pec_apb_regs.sv \
  "s/assign hold_done   = hold_count\[HOLD_BITS-1\];/assign hold_done   = (hold_count >= 7'd20);/" 1
build status_hold_20 "$out/status_hold_20/rtl" plain
run status_hold_20 caught "$bench_error" "+test=core_reset +internal_checks_off"

# A hold of 28 cycles is exposed only when a synchronizer takes a third
# cycle. The late model at 0% behaves as the RTL's two flops.
plant status_hold_28 pec_apb_regs.sv \
  "s/assign hold_done   = hold_count\[HOLD_BITS-1\];/assign hold_done   = (hold_count >= 7'd28);/" 1
build status_hold_28 "$out/status_hold_28/rtl" late
run status_hold_28 pass "" "+test=core_reset +internal_checks_off +sync_late_percent=0"
run status_hold_28 caught "$bench_error" "+test=core_reset +internal_checks_off +sync_late_percent=50"

# -----------------------------------------------------------------------------
# First record after an APB reset
# -----------------------------------------------------------------------------

plant first_record_removed pec_apb_regs.sv \
  's/assign rebase       = status_record\[REC_MARK\] || first_record;/assign rebase       = status_record[REC_MARK];/' 1
build first_record_removed "$out/first_record_removed/rtl" plain
run first_record_removed caught "$bench_error" "+test=apb_reset +internal_checks_off"

# -----------------------------------------------------------------------------
# Faults that no run reaches
# -----------------------------------------------------------------------------

# Every bench run passes with each of them, and the internal checks hold. The
# stuck term and the inverted reset term are the two survivors of sign-off's
# mutants check.
plant skid_bypass_stuck pec_ingest.sv \
  "s/assign bypass = pop \& (skid_count == 2'd0);/assign bypass = pop;/" 1
build skid_bypass_stuck "$out/skid_bypass_stuck/rtl" plain
for plusargs in "${bench_runs[@]}"; do
  run skid_bypass_stuck pass "" "$plusargs"
done

plant ingest_gate_reset_removed pec_sequencer.sv \
  "s/assign ingest_gate_enable = (phase == INGEST) | ~rst_n;/assign ingest_gate_enable = (phase == INGEST);/" 1
build ingest_gate_reset_removed "$out/ingest_gate_reset_removed/rtl" plain
for plusargs in "${bench_runs[@]}"; do
  run ingest_gate_reset_removed pass "" "$plusargs"
done

plant ingest_gate_reset_inverted pec_sequencer.sv \
  "s/assign ingest_gate_enable = (phase == INGEST) | ~rst_n;/assign ingest_gate_enable = (phase == INGEST) | rst_n;/" 1
build ingest_gate_reset_inverted "$out/ingest_gate_reset_inverted/rtl" plain
for plusargs in "${bench_runs[@]}"; do
  run ingest_gate_reset_inverted pass "" "$plusargs"
done

# -----------------------------------------------------------------------------
# Internal checks on a design that breaks them
# -----------------------------------------------------------------------------

# In RECEIVE the ingest pops only a filled buffer, so each port word waits
# there for one cycle and the next port word meets its pop.
plant skid_check pec_ingest.sv \
  "s/pop       = head_valid;/pop       = head_valid \\& (skid_count != 2'd0);/" 1
build skid_check "$out/skid_check/rtl" plain
run skid_check caught 'CHECK skid buffer popped' "+test=framing"

# The INGEST phase ends one weight write early
plant row_buffer_check pec_sequencer.sv \
  "s/if (ingest_count == 8'd255) begin/if (ingest_count == 8'd254) begin/" 1
build row_buffer_check "$out/row_buffer_check/rtl" plain
run row_buffer_check caught 'CHECK row buffer load' "+test=terms"

echo "bench faults: $builds builds and $runs runs in $((SECONDS - start)) s"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs did not give the expected result"
echo "BENCH_FAULTS PASS"
