#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/ihp-sg13g2/omegna_acq/base
good=${FLOORPLAN_ODB:-$results/3_place.odb}
[ -f "$good" ] || good=$results/3_3_place_gp.odb
work=build/flow/tests
mkdir -p "$work"
passed=0
failed=0

check() {
  FLOORPLAN_ODB=$1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >"$2" 2>&1
}

if check "$good" "$work/good.log"; then
  echo "ok: $good passes"
  passed=$((passed + 1))
else
  echo "not ok: $good fails the floorplan check"
  grep '^FAIL' "$work/good.log"
  failed=$((failed + 1))
fi

for case in "flipped_macro:FAIL: macro u_grid_accum.u_grid0.u_ram" "swapped_pads:FAIL: pads east" "moved_spine:FAIL: clock trunk" "moved_psum_driver:FAIL: psum port logic"; do
  fault=${case%%:*}
  expected=${case#*:}
  broken=$work/$fault.odb
  if ! GOOD_ODB=$good BROKEN_ODB=$broken FAULT=$fault openroad -no_init -no_splash -exit tests/flow/break_floorplan.tcl >"$work/$fault.break.log" 2>&1; then
    echo "not ok: could not build the $fault case"
    failed=$((failed + 1))
  elif check "$broken" "$work/$fault.log"; then
    echo "not ok: $fault passes the floorplan check"
    failed=$((failed + 1))
  elif grep -q "^$expected" "$work/$fault.log"; then
    echo "ok: $fault fails with '$expected'"
    passed=$((passed + 1))
  else
    echo "not ok: $fault fails, but not on '$expected'"
    grep '^FAIL' "$work/$fault.log"
    failed=$((failed + 1))
  fi
done

if tests/flow/spares.sh; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
if tests/flow/handoff_sdc.sh; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
if tests/antenna/run.sh; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
