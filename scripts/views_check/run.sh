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
threads=4
memory_kb=$((8 * 1024 * 1024))
time_limit=900

fail() {
  echo "VIEWS_CHECK FAIL $1"
  exit 1
}

# Inputs
for file in pec_engine.lef pec_engine.v pec_engine.spef pec_engine_ss.lib pec_engine_ff.lib \
            pec_engine_clocks.csv pec_engine_func.sdc; do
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

# Each session runs alone, on four threads, under 8 GB of address space and
# a time limit. Its exit code goes to NAME.status for the summary.
session() {
  local name=$1
  shift
  (
    ulimit -v $memory_kb
    exec env VIEWS_DIR="$views" CHECK_DIR="$out" PLATFORM_DIR="$platform" "$@" \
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
  for pass in block nominal; do
    suffix=_${corner}_$pass
    session block_timing CHECK_CORNER=$corner CHECK_PASS=$pass CHECK_SDC="$views/pec_engine_func.sdc" \
      || fail "block timing $corner $pass, see $out/block_timing$suffix.log"
  done
done

# Verdict
python3 $scripts/summary.py "$out" "$views"
