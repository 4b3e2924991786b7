#!/usr/bin/env bash
# =============================================================================
# bad_views.sh : views check on a copy of the views with one fault
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

kind=${1:?usage: bad_views.sh pin|port|released|early}
views=${VIEWS_DIR:-build/views}
derated=${VIEWS_DERATED:-0}
bad=build/views_bad_$kind
out=build/views_check_bad_$kind

case $kind in
  pin|port)
    ;;
  released|early)
    [ "$derated" = 1 ] || { echo "BAD_VIEWS $kind: needs derated views (VIEWS_DERATED=1)"; exit 2; }
    ;;
  *)
    echo "unknown fault $kind"
    exit 2
    ;;
esac
[ -d "$views" ] || { echo "missing $views"; exit 2; }

rm -rf "$bad"
mkdir -p "$bad"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done

# Faulty files and the failure line that each fault must give
case $kind in
  pin)
    # cov_valid half an M4 pitch off its track
    files=pec_engine.lef
    expected='^VIEWS_CHECK FAIL route: pin_access: DRT-0073'
    ;;
  port)
    # cov_valid left out of the SS view (the late one of derated views)
    files=pec_engine_ss.lib
    [ "$derated" = 1 ] && files=pec_engine_ss_late.lib
    expected='^VIEWS_CHECK FAIL link: [0-9]+ of [0-9]+ block pins without a top port: u_stripe0/cov_valid( |$)'
    ;;
  released)
    # The nominal Liberty views of release 1.1 in place of the derated ones,
    # each as both the early and the late view of its corner, under the
    # library name of the view it replaces. Their dose_out at SS setup is
    # optimistic by about r + 8 ps and passed |views| <= r + c + 2.
    released=${RELEASED_VIEWS:?RELEASED_VIEWS names the released Liberty views}
    for corner in ss ff; do
      [ -s "$released/pec_engine_$corner.lib" ] || { echo "missing $released/pec_engine_$corner.lib"; exit 2; }
      for side in early late; do
        rm "$bad/pec_engine_${corner}_$side.lib"
        sed "s/^library (pec_engine) {$/library (pec_engine_${corner}_$side) {/" "$released/pec_engine_$corner.lib" \
          > "$bad/pec_engine_${corner}_$side.lib"
        grep -q "^library (pec_engine_${corner}_$side) {$" "$bad/pec_engine_${corner}_$side.lib" \
          || { echo "no library line in $released/pec_engine_$corner.lib"; exit 2; }
      done
    done
    echo "$bad: pec_engine_ss.lib and pec_engine_ff.lib of $released as early and late views"
    files=""
    expected='^  FAIL ss dose_out setup: views optimistic by '
    ;;
  early)
    # cov_ready's clock-to-output 20 ps early in both late views. The output
    # then reads about r - 20 ps less slack than the block, which passes
    # |views| <= r + c + 2 and must fail the signed rule.
    files="pec_engine_ss_late.lib pec_engine_ff_late.lib"
    expected='^  FAIL ss cov_ready setup: views optimistic by '
    ;;
esac

# The faulty file replaces its link
for file in $files; do
  rm "$bad/$file"
  python3 - "$kind" "$views/$file" "$bad/$file" <<'EOF' || exit 2
import re
import sys

kind, source, target = sys.argv[1:]
text = open(source).read()
if kind == "pin":
    pattern = r"(  PIN cov_valid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)"
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"no cov_valid rectangle in {source}")
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{x1:g} {y1 + 0.024:.3f} {x2:g} {y2 + 0.024:.3f}"
    text = text[:match.start(2)] + moved + text[match.end(5):]
    print(f"{target}: cov_valid at y {y1:.3f} to {y2:.3f} moved to {moved}")
elif kind == "port":
    match = re.search(r'\n    pin\("cov_valid"\) \{.*?\n    \}\n', text, re.S)
    if not match:
        sys.exit(f"no cov_valid pin in {source}")
    text = text[:match.start()] + "\n" + text[match.end():]
    print(f"{target}: pin cov_valid left out")
else:
    if not re.search(r'^  time_unit\s+: "1ps";$', text, re.M):
        sys.exit(f"{source} is not in ps")
    pin = re.search(r'\n    pin\("cov_ready"\) \{.*?\n    \}\n', text, re.S)
    if not pin:
        sys.exit(f"no cov_ready pin in {source}")
    block = pin.group()
    tables = list(re.finditer(r'(cell_(?:rise|fall)\(\w+\) \{\n\s+index_1\("[^"]*"\);\n\s+values\(")([^"]*)("\);)', block))
    if len(tables) != 2 or "timing_type : rising_edge;" not in block:
        sys.exit(f"cov_ready in {source} has {len(tables)} clock-to-output tables, expected a rise and a fall")
    for table in reversed(tables):
        values = ",".join(f"{float(value) - 20.0:.5f}" for value in table.group(2).split(","))
        block = block[:table.start(2)] + values + block[table.end(2):]
        print(f"{target}: cov_ready {table.group(1).split('(')[0]} {table.group(2).split(',')[0]} ... "
              f"moved to {values.split(',')[0]} ...")
    text = text[:pin.start()] + block + text[pin.end():]
open(target, "w").write(text)
EOF
done

# The fault must fail the check, and for its own reason
VIEWS_DIR=$bad CHECK_DIR=$out bash scripts/views_check/run.sh > "$out.log" 2>&1
status=$?
grep -E "^(VIEWS_CHECK|  FAIL)" "$out.log"
if [ $status -eq 0 ] || ! tail -n 1 "$out.log" | grep -q '^VIEWS_CHECK FAIL' || ! grep -Eq "$expected" "$out.log"; then
  echo "BAD_VIEWS $kind: the check did not fail with a line '$expected', see $out.log"
  exit 1
fi
echo "BAD_VIEWS $kind: the check failed as it must ($(grep -E -m 1 "$expected" "$out.log" | sed 's/^ *//')), see $out.log"
