#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/gatesim.sh LOG TOP FILELIST [FILES...]"
log=${1:?$usage}
top=${2:?$usage}
list=${3:?$usage}
shift 3

# netlists run on the kit's cell models without their timing, from X
timeout "${GATESIM_TIMEOUT:-3600}" poppy sim -nospecify --threads "${THREADS:-4}" --seed "${GATESIM_SEED:-1}" \
  --top "$top" -f "$list" "$@" > "$log" 2>&1
