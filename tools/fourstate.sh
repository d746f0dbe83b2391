#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log=${1:?usage: tools/fourstate.sh LOG TOP FILELIST [FILES...]}
top=${2:?usage: tools/fourstate.sh LOG TOP FILELIST [FILES...]}
list=${3:?usage: tools/fourstate.sh LOG TOP FILELIST [FILES...]}
shift 3

# the kit's cell models run without their timing checks, in four states from X
timeout 300 poppy sim -nospecify --threads "${THREADS:-4}" --seed "${FOURSTATE_SEED:-1}" \
  --top "$top" -f "$list" "$@" > "$log" 2>&1
