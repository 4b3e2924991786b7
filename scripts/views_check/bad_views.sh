#!/usr/bin/env bash
# =============================================================================
# bad_views.sh : views check on a copy of the views with one fault
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

kind=${1:?usage: bad_views.sh pin|port|released}
views=${VIEWS_DIR:-build/views}
bad=build/views_bad_$kind
out=build/views_check_bad_$kind

rm -rf "$bad"
mkdir -p "$bad"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$bad/$(basename "$file")"
done

# The faulty file replaces its link
case $kind in
  pin)
    # cov_valid half an M4 pitch off its track
    file=pec_engine.lef
    expected='DRT-0073'
    ;;
  port)
    # cov_valid left out of the SS view (the late one of derated views)
    file=pec_engine_ss.lib
    [ "${VIEWS_DERATED:-0}" = 1 ] && file=pec_engine_ss_late.lib
    expected='block pins without a top port: u_stripe0/cov_valid'
    ;;
  released)
    # The nominal Liberty views of release 1.1 in place of the derated ones,
    # each as both the early and the late view of its corner, under the
    # library name of the view it replaces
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
    file=""
    expected='views differ by'
    ;;
  *)
    echo "unknown fault $kind"
    exit 2
    ;;
esac
[ -z "$file" ] || rm "$bad/$file"
[ -z "$file" ] || python3 - "$kind" "$views/$file" "$bad/$file" <<'EOF' || exit 2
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
else:
    match = re.search(r'\n    pin\("cov_valid"\) \{.*?\n    \}\n', text, re.S)
    if not match:
        sys.exit(f"no cov_valid pin in {source}")
    text = text[:match.start()] + "\n" + text[match.end():]
    print(f"{target}: pin cov_valid left out")
open(target, "w").write(text)
EOF

# The fault must fail the check, and for its own reason
VIEWS_DIR=$bad CHECK_DIR=$out bash scripts/views_check/run.sh > "$out.log" 2>&1
status=$?
grep -E "^(VIEWS_CHECK|  FAIL)" "$out.log"
if [ $status -eq 0 ] || ! tail -n 1 "$out.log" | grep -q '^VIEWS_CHECK FAIL' || ! grep -q "$expected" "$out.log"; then
  echo "BAD_VIEWS $kind: the check did not fail on '$expected', see $out.log"
  exit 1
fi
echo "BAD_VIEWS $kind: the check failed as it must, see $out.log"
