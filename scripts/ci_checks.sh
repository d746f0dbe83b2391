#!/usr/bin/env bash
# runs every landing check in turn and keeps going after a failure, so that the
# summary names each one; exits non-zero when any failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_verdict() {
  local config=$1
  shift
  local out
  out=$(mktemp)
  signoff run "$config" "$@" 2>&1 | tee "$out"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$out")
  rm -f "$out"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PARTIAL"* || "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF OPEN"* ]]
}

step model_tests python3 -m pytest -q model
step lock signoff lock
step part_function signoff_verdict signoff/xcorr_part.toml --only lock,design,bench,coverage,mutants
step top_function signoff_verdict signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants
step part_place make place-part
step part_floorplan_check make check-floorplan
step part_floorplan_check_fault make check-floorplan-fault
step part_floorplan_check_spares_fault make check-floorplan-spares-fault
step part_equivalence make equivalence-part
step part_early signoff_verdict signoff/xcorr_part.toml --early build/xcorr_part/4_place.def --out build/signoff/xcorr_part.early
step top_synth make synth-top
step fourstate make fourstate
step fourstate_fault make fourstate-fault
step top_early signoff_verdict signoff/xcorr_top.toml --early build/xcorr_top/synth.v --out build/signoff/xcorr_top.early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
