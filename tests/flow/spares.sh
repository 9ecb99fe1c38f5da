#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

results=build/flow/results/ihp-sg13g2/omegna_acq/base
global=${GLOBAL_PLACEMENT_ODB:-$results/3_3_place_gp.odb}
work=build/flow/tests/spares
rm -rf "$work"
mkdir -p "$work"
good=$work/spares_placed.odb
passed=0
failed=0

run_openroad() {
  openroad -no_init -no_splash -threads 2 -exit "$@"
}

# PLACED BASE WITH SPARES
# The psum channel's region is released first, as in the flow, because the
# detailed placer takes it as a fence and would push the psum port logic
# hundreds of microns out of reach of its spares.
if [ ! -f "$global" ]; then
  echo "not ok: no global placement at $global"
  echo "0 passed, 1 failed"
  exit 1
fi
cat >"$work/place.tcl" <<'EOF'
read_db $::env(GLOBAL_ODB)
source flow/channel_release.tcl
source flow/spares.tcl
detailed_placement
write_db $::env(PLACED_ODB)
EOF
if ! GLOBAL_ODB=$global PLACED_ODB=$good RESULTS_DIR=$work run_openroad "$work/place.tcl" >"$work/place.log" 2>&1 || [ ! -f "$good" ]; then
  echo "not ok: could not place the spares on $global"
  tail -n 20 "$work/place.log"
  echo "0 passed, 1 failed"
  exit 1
fi

measure() {
  ODB=$1 USED_OK=$2 run_openroad scripts/spare_spread.tcl >"$3" 2>&1
}

if measure "$good" 0 "$work/good.log" && grep -q '^SPARE SPREAD PASS$' "$work/good.log"; then
  echo "ok: spares placed on $global pass"
  passed=$((passed + 1))
else
  echo "not ok: spares placed on $global fail the spread measurement"
  grep 'FAIL' "$work/good.log" | head -n 20
  failed=$((failed + 1))
fi

# BROKEN COPIES
# fault, USED_OK
for case in missing_spare:0 moved_cluster:0 destroyed_cluster:0 logic_input:0 touchable_spare:0 touchable_tie:0 clocked_flop:0 clocked_flop:1; do
  fault=${case%%:*}
  used_ok=${case#*:}
  name=$fault
  [ "$used_ok" = 1 ] && name=${fault}_used_ok
  broken=$work/$fault.odb
  if [ ! -f "$broken" ] && ! GOOD_ODB=$good BROKEN_ODB=$broken FAULT=$fault run_openroad tests/flow/break_spares.tcl >"$work/$fault.break.log" 2>&1; then
    echo "not ok: could not build the $fault case"
    tail -n 5 "$work/$fault.break.log"
    failed=$((failed + 1))
    continue
  fi
  expected=$(sed -n 's/^expected: //p' "$work/$fault.break.log")
  if [ -z "$expected" ]; then
    echo "not ok: the $fault case names no expected finding"
    failed=$((failed + 1))
  elif measure "$broken" "$used_ok" "$work/$name.log"; then
    echo "not ok: $name passes the spread measurement"
    failed=$((failed + 1))
  elif grep -qF -- "$expected" "$work/$name.log" && grep -q '^SPARE SPREAD FAIL' "$work/$name.log"; then
    echo "ok: $name fails with '$expected'"
    passed=$((passed + 1))
  else
    echo "not ok: $name fails, but not with '$expected'"
    grep 'FAIL' "$work/$name.log" | head -n 10
    failed=$((failed + 1))
  fi
done

# A used spare is allowed on a metal revision.
if measure "$work/logic_input.odb" 1 "$work/logic_input_used_ok.log" && grep -q '^SPARE SPREAD PASS$' "$work/logic_input_used_ok.log"; then
  echo "ok: logic_input_used_ok passes"
  passed=$((passed + 1))
else
  echo "not ok: logic_input_used_ok fails"
  grep 'FAIL' "$work/logic_input_used_ok.log" | head -n 10
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
