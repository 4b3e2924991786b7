#!/bin/bash
# =============================================================================
# stage_digests.sh : stage digests against their stamps, nothing run
# =============================================================================

# Usage: make SHELL=$PWD/scripts/stage_digests.sh TARGET... | grep '^DIGEST'
# Make hands every recipe line and $(shell) call to this script. A stage line
# (flow/stage.sh) has its digest computed as stage.sh computes it and compared
# with its stamp; recursive make and python3 -c lines run; every other line
# is only printed. A stage whose inputs changed prints DIGEST DIFFERS and
# exits 1, which stops make. Digests hold the checkout's absolute path, so
# run it in the checkout that built the stamps.

command=$2
if [[ "$command" == bash\ flow/stage.sh* ]]; then
  eval "set -- ${command#bash flow/stage.sh }"
  stamp=$1
  output=$2
  shift 2
  inputs=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
  done
  shift
  digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1 )
  if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "DIGEST SAME $(basename "$stamp")"
  else
    echo "DIGEST DIFFERS $(basename "$stamp")"
    exit 1
  fi
elif [[ "$command" == make\ * || "$command" == python3\ -c* ]]; then
  exec /bin/bash -c "$command"
else
  echo "SKIP ${command:0:80}"
fi
