#!/usr/bin/env bash
# =============================================================================
# views.sh : derated hand-off views of release 1.2
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

results=$PEC_BASE2_RESULTS
views=$PEC_VIEWS
work=$PEC_VIEWS_WORK
orfs=("$@")

fail() {
  echo "VIEWS FAIL $1"
  exit 1
}

# Runs the given commands side by side and fails if any of them did.
together() {
  local pids=()
  local names=()
  while [ $# -gt 0 ]; do
    local name=$1
    local command=$2
    shift 2
    bash -c "$command" > "$work/$name.log" 2>&1 &
    pids+=($!)
    names+=("$name")
  done
  local index
  local failed=()
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || failed+=("${names[$index]}")
  done
  [ ${#failed[@]} -eq 0 ] || fail "${failed[*]}, see $work"
}

rm -rf "$views" "$work"
mkdir -p "$views" "$work"
cp "$results/6_final.gds" "$views/pec_engine.gds"
cp "$results/6_final.v" "$views/pec_engine.v"
cp "$results/6_final.spef" "$views/pec_engine.spef"
cp "$PEC_BASE2_SPARES" "$views/pec_engine_spares.csv"

# Standalone constraints of each mode and corner. Every session reads one
# corner, as sign-off does, so that each file names sign-off's reference
# registers, and runs on two threads.
orfs_line=$(printf '%q ' "${orfs[@]}")
jobs=()
for mode in func shift; do
  for corner in slow fast; do
    folder=$work/${mode}_$corner
    command=""
    for step in write check; do
      command+="env PEC_VIEWS=$folder PEC_MODE=$mode PEC_STEP=$step $orfs_line NUM_CORES=2 CORNERS=$corner "
      command+="RUN_SCRIPT=$PWD/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_${mode}_${corner}_$step run && "
    done
    jobs+=("sdc_${mode}_$corner" "${command}true")
  done
done
together "${jobs[@]}"
for mode in func shift; do
  for corner in slow fast; do
    name=$([ $corner = slow ] && echo ss || echo ff)
    cp "$work/${mode}_$corner/pec_engine_$mode.sdc" "$views/pec_engine_${mode}_$name.sdc"
  done
done

# Nominal model and port timing of each corner
jobs=()
for corner in slow fast; do
  name=$([ $corner = slow ] && echo ss || echo ff)
  jobs+=("model_$name" "env PEC_VIEWS=$views PEC_VIEWS_WORK=$work PEC_VIEWS_SDC=$views/pec_engine_func_$name.sdc \
    $orfs_line NUM_CORES=2 CORNERS=$corner RUN_SCRIPT=$PWD/eco/dosemax/views.tcl RUN_LOG_NAME_STEM=views_$name run")
done
together "${jobs[@]}"

# Early and late views
for name in ss ff; do
  python3 eco/dosemax/views_libs.py $name "$work/pec_engine_${name}_nominal.lib" "$work/pec_engine_${name}_ports.tsv" \
    "$work/pec_engine_func_${name}_model.sdc" "$views" || fail "early and late views of $name"
done

{ echo "corner,clock,mean_ps,earliest_ps,latest_ps,registers"
  cat "$views/pec_engine_clocks_ss.csv" "$views/pec_engine_clocks_ff.csv"; } > "$views/pec_engine_clocks.csv"
rm -f "$views/pec_engine_clocks_ss.csv" "$views/pec_engine_clocks_ff.csv"

for file in pec_engine.gds pec_engine.v pec_engine.spef pec_engine.lef pec_engine_clocks.csv pec_engine_spares.csv \
            pec_engine_ss_early.lib pec_engine_ss_late.lib pec_engine_ff_early.lib pec_engine_ff_late.lib \
            pec_engine_func_ss.sdc pec_engine_func_ff.sdc pec_engine_shift_ss.sdc pec_engine_shift_ff.sdc; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done
ls -l "$views"
echo "VIEWS PASS $views"
