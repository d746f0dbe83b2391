#!/usr/bin/env bash
# whole sign-off of every level, partition first, then the project's own
# checks; the design is signed off only when every line below says PASS
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=()
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
status=0
summary=()

for level in xcorr_part xcorr_top; do
  log=build/signoff/$level.log
  mkdir -p build/signoff
  signoff run signoff/$level.toml -j "$cores" "${record[@]}" --out build/signoff/$level 2>&1 | tee "$log"
  verdict=$(tail -n 1 "$log")
  summary+=("$level: $verdict")
  [[ "$verdict" == "SIGNOFF PASS"* ]] || status=1
done

if make extra-checks; then
  summary+=("own checks: PASS")
else
  summary+=("own checks: FAIL")
  status=1
fi

printf '%s\n' "${summary[@]}"
exit $status
