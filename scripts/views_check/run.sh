#!/usr/bin/env bash
# =============================================================================
# run.sh : eight-stripe integration check of the hand-off views
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_DIR:-build/views}
out=${CHECK_DIR:-build/views_check}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scripts=scripts/views_check
threads=${VIEWS_CHECK_THREADS:-4}
memory_kb=$((8 * 1024 * 1024))
time_limit=900

fail() {
  echo "VIEWS_CHECK FAIL $1"
  exit 1
}

# Nominal views (releases 1.0 and 1.1) hold one Liberty view and one
# standalone SDC for both corners. Derated views hold a late and an early
# Liberty view and the standalone SDC of each corner, and are checked against
# sign-off's own timing in SIGNOFF_TIMING (CORNER/sta.tsv).
# VIEWS_PESSIMISTIC names the list of rows that derated views may read more
# pessimistic than the allowance (scripts/views_check/pessimistic.tsv), and
# VIEWS_CHECK_THREADS the threads of each session (4).
derated=${VIEWS_DERATED:-0}
if [ "$derated" = 1 ]; then
  signoff_timing=${SIGNOFF_TIMING:-}
  [ -n "$signoff_timing" ] || fail "derated views need SIGNOFF_TIMING"
  pessimistic=${VIEWS_PESSIMISTIC:-$scripts/pessimistic.tsv}
  [ -s "$pessimistic" ] || fail "missing $pessimistic"
  view_files="pec_engine_ss_late.lib pec_engine_ss_early.lib pec_engine_ff_late.lib pec_engine_ff_early.lib
              pec_engine_func_ss.sdc pec_engine_func_ff.sdc"
  for corner in SS FF; do
    [ -s "$signoff_timing/$corner/sta.tsv" ] || fail "missing $signoff_timing/$corner/sta.tsv"
  done
  block_passes="block clock"
else
  view_files="pec_engine_ss.lib pec_engine_ff.lib pec_engine_func.sdc"
  block_passes="block nominal"
fi

# Inputs
for file in pec_engine.lef pec_engine.v pec_engine.spef pec_engine_clocks.csv $view_files; do
  [ -s "$views/$file" ] || fail "missing $views/$file"
done
for file in lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_R_1x_220121a.lef \
            lef/asap7sc7p5t_28_L_1x_220121a.lef lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            lef/fakeram_256x128.lef lef/fakeram_256x64.lef \
            lib/NLDM/fakeram_256x128.lib lib/NLDM/fakeram_256x64.lib openRoad/make_tracks.tcl setRC.tcl; do
  [ -s "$platform/$file" ] || fail "missing $platform/$file"
done
for tool in openroad python3 /usr/bin/time timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done

rm -rf "$out"
mkdir -p "$out"
echo "views: $views"

# Top netlist
python3 $scripts/top_netlist.py "$views/pec_engine.lef" "$out/pec_engine_stripes.v" || exit 1

# Each session runs alone, under 8 GB of address space and a time limit.
# Its exit code goes to NAME.status for the summary.
session() {
  local name=$1
  shift
  (
    ulimit -v $memory_kb
    exec env VIEWS_DIR="$views" CHECK_DIR="$out" PLATFORM_DIR="$platform" VIEWS_DERATED="$derated" "$@" \
      timeout $time_limit /usr/bin/time -f "views_check session $name$suffix seconds %e peak_kb %M" \
      openroad -no_init -no_splash -threads $threads -exit "$scripts/$name.tcl"
  ) > "$out/$name$suffix.log" 2>&1
  local status=$?
  echo "$status" > "$out/$name$suffix.status"
  grep -E '^(views_check|VIEWS_CHECK) ' "$out/$name$suffix.log"
  return $status
}

suffix=
session top_physical QT_QPA_PLATFORM=offscreen || fail "top physical, see $out/top_physical.log"
for corner in ss ff; do
  for pass in ideal routed; do
    suffix=_${corner}_$pass
    session top_timing CHECK_CORNER=$corner CHECK_PASS=$pass \
      || fail "top timing $corner $pass, see $out/top_timing$suffix.log"
  done
  for pass in $block_passes; do
    suffix=_${corner}_$pass
    if [ "$derated" = 1 ]; then
      block_inputs=(CHECK_SDC="$views/pec_engine_func_$corner.sdc" SIGNOFF_TSV="$signoff_timing/${corner^^}/sta.tsv")
    else
      block_inputs=(CHECK_SDC="$views/pec_engine_func.sdc")
    fi
    session block_timing CHECK_CORNER=$corner CHECK_PASS=$pass "${block_inputs[@]}" \
      || fail "block timing $corner $pass, see $out/block_timing$suffix.log"
  done
done

# Verdict
VIEWS_DERATED=$derated VIEWS_PESSIMISTIC=${pessimistic:-} python3 $scripts/summary.py "$out" "$views"
