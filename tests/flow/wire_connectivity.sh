#!/usr/bin/env bash
# Needs a routed database: ROUTED_ODB (the flow's finished base by default).
set -uo pipefail
cd "$(dirname "$0")/../.."

routed=${ROUTED_ODB:-build/flow/results/ihp-sg13g2/omegna_acq/base_eco/6_final.odb}
work=build/flow/tests/wire_connectivity
mkdir -p "$work"
passed=0
failed=0

run_openroad() {
  openroad -no_init -no_splash -threads 2 -exit "$@"
}

if [ ! -f "$routed" ]; then
  echo "not ok: no routed database at $routed"
  echo "0 passed, 1 failed"
  exit 1
fi

if ODB=$routed run_openroad scripts/wire_connectivity.tcl >"$work/good.log" 2>&1; then
  echo "ok: $routed passes"
  passed=$((passed + 1))
else
  echo "not ok: $routed fails"
  grep FAIL "$work/good.log" | head
  failed=$((failed + 1))
fi

# BROKEN COPIES
# open_pin: a spare input of another cluster joins a tie net without a wire.
# unrouted: a tie net loses its wire.
cat >"$work/break.tcl" <<'TCL'
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set net [$block findNet spare_000_lo_0]
$net setDoNotTouch 0
if {$::env(FAULT) eq "open_pin"} {
  set inst [$block findInst spare_001_nand2_0]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm A]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  puts "expected: FAIL: spare_000_lo_0 reaches no Metal1 point inside spare_001_nand2_0/A"
} else {
  odb::dbWire_destroy [$net getWire]
  puts "expected: FAIL: spare_000_lo_0 has"
}
write_db $::env(BROKEN_ODB)
TCL
for fault in open_pin unrouted; do
  broken=$work/$fault.odb
  if ! GOOD_ODB=$routed BROKEN_ODB=$broken FAULT=$fault run_openroad "$work/break.tcl" >"$work/$fault.break.log" 2>&1; then
    echo "not ok: could not build the $fault case"
    failed=$((failed + 1))
    continue
  fi
  expected=$(sed -n 's/^expected: //p' "$work/$fault.break.log")
  if ODB=$broken run_openroad scripts/wire_connectivity.tcl >"$work/$fault.log" 2>&1; then
    echo "not ok: $fault passes"
    failed=$((failed + 1))
  elif grep -qF -- "$expected" "$work/$fault.log"; then
    echo "ok: $fault fails with '$expected'"
    passed=$((passed + 1))
  else
    echo "not ok: $fault fails, but not with '$expected'"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
