#!/usr/bin/env bash
# =============================================================================
# run.sh : four-state reset run of the RTL under Icarus
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/scanx/four_state/real}
fault=${FOUR_STATE_FAULT:-}

fail() {
  echo "FOUR_STATE FAIL $1"
  exit 1
}

command -v iverilog > /dev/null || fail "no iverilog"
rm -rf "$out"
mkdir -p "$out/rtl"

# RTL copy
design=${PEC_DESIGN:-design.json}
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "$design"
for file in $files tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v scripts/icg_model.v; do
  [ -f "$file" ] || fail "missing $file"
done
cp $files "$out/rtl/"
copies=""
for file in $files; do
  copies="$copies $out/rtl/$(basename "$file")"
done

# Clock gates closed during reset, the bad input
if [ "$fault" = "r5" ]; then
  sed -i 's/ | ~rst_n;$/;/' "$out/rtl/pec_sequencer.sv"
  changed=$(diff rtl/pec_sequencer.sv "$out/rtl/pec_sequencer.sv" | grep -c '^>')
  [ "$changed" -eq 3 ] || fail "fault r5 changed $changed lines, not 3"
  echo "fault r5: ~rst_n removed from the three gate enables"
elif [ -n "$fault" ]; then
  fail "unknown fault $fault"
fi

# Build, with the selects Icarus rejects rewritten in the copy
sources="$copies tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v scripts/icg_model.v scripts/four_state/four_state_tb.sv"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $sources > "$out/build_first.log" 2>&1; then
  python3 scripts/four_state/icarus_rewrite.py "$out/build_first.log" "$out/rtl" || fail "rewrite"
  iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $sources > "$out/build.log" 2>&1 \
    || fail "build, see $out/build.log"
fi

# Run
vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
grep '^four state' "$out/run.log"
echo "four state: $(( $(date +%s) - start )) s"
grep -q '^four state: PASS' "$out/run.log" || fail "see $out/run.log"
echo "FOUR_STATE PASS"
