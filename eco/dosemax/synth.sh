#!/usr/bin/env bash
# ==============================================================================
# synth.sh : synthesis of the patched RTL, release modules spliced in
# ==============================================================================

# Usage: synth.sh RELEASE_NETLIST ORFS-COMMAND...
set -euo pipefail
release_netlist=$1
shift
results=$PEC_DOSEMAX_RESULTS

"$@" do-yosys-canonicalize do-yosys
mv "$results/1_2_yosys.v" "$results/1_2_yosys_patched.v"
python3 eco/dosemax/splice.py "$release_netlist" "$results/1_2_yosys_patched.v" \
  rtl build/dosemax/src/rtl "$results/1_2_yosys.v"
"$@" do-1_synth
