#!/usr/bin/env bash
# =============================================================================
# term_loop.sh : build and run the term-loop latency bench
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/term_loop}
rtl=${RTL_DIR:-rtl}
mkdir -p "$out"

design=${PEC_DESIGN:-design.json}
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
files=${files//rtl\//$rtl/}

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  $files tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  scripts/icg_model.v scripts/term_loop_tb.sv \
  --top-module term_loop_tb --Mdir "$out/obj" -o term_loop -j 4 > "$out/build.log" 2>&1 \
  || { echo "TERM_LOOP FAIL build, see $out/build.log"; exit 1; }

"$out/obj/term_loop" | tee "$out/run.log" | grep '^TERM_LOOP'
tail -n 20 "$out/run.log" | grep -q '^TERM_LOOP PASS$'
