#!/usr/bin/env bash
# ==============================================================================
# spare_trials.sh : wire, splice and held-flop trials of the spares
# ==============================================================================

# Usage: spare_trials.sh OUT_DIR DATABASE [SPEF]
# Without a SPEF the placement estimate times the database (a placed one).
# PEC_SPARE_FLOP=NAME[,NAME] forces the spare flops of the held-flop trial
# (u_term first, then u_output).

set -uo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: spare_trials.sh OUT_DIR DATABASE [SPEF]"
  echo "SPARE_TRIALS FAIL"
  exit 2
fi
root=$(realpath "$(dirname "$0")/..")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=$1
database=$2
spef=${3:-}

for file in "$database" ${spef:+"$spef"} "$flow_home/Makefile"; do
  if [ ! -f "$file" ]; then
    echo "spare_trials: no file $file"
    echo "SPARE_TRIALS FAIL"
    exit 1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "spare_trials: no openroad"
  echo "SPARE_TRIALS FAIL"
  exit 1
fi

# Scratch copy
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.rpt "$out"/*.log
cp "$database" "$out/trial.odb"

run_trial() {
  local trial=$1
  env PEC_TRIAL="$trial" PEC_REPORTS="$out" PEC_DB="$out/trial.odb" PEC_SPEF="${spef:+$(realpath "$spef")}" \
    QT_QPA_PLATFORM=offscreen \
    make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/base2/config.mk" \
    WORK_HOME="$out/work" FLOW_HOME="$flow_home" NUM_CORES=1 \
    RUN_SCRIPT="$root/base2/spare_trials.tcl" RUN_LOG_NAME_STEM="spare_trials_$trial" run \
    > "$out/$trial.log" 2>&1
}

# Trials
# The two database sessions run side by side on one thread each.
start=$(date +%s)
run_trial wire
run_trial splice &
run_trial held &
wait

status=PASS
for trial in wire splice held; do
  line=$(grep -h "^TRIAL $trial " "$out/$trial.rpt" 2> /dev/null | tail -1)
  if [ -z "$line" ]; then
    reason=$(grep -hE "^\[ERROR|^Error" "$out/$trial.log" | head -1)
    echo "TRIAL $trial FAIL no result${reason:+: $reason}, log $out/$trial.log"
    status=FAIL
    continue
  fi
  echo "$line"
  case $line in
    "TRIAL $trial PASS "*) ;;
    *) status=FAIL ;;
  esac
done
echo "Reports in $out, $(( $(date +%s) - start )) s"
echo "SPARE_TRIALS $status"
[ "$status" = PASS ]
