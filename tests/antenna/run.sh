#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/tests/antenna
mkdir -p "$work"
python=${PYTHON_EXE:-python3}

# An inverter input with a Metal2 plate must fail, and pass once a diode joins
# it on Metal1.
$python tests/antenna/make_case.py "$work/plate.gds" antenna_plate || exit 1
$python tests/antenna/make_case.py "$work/diode.gds" antenna_diode diode || exit 1
failed=0
if scripts/antenna_strict.sh "$work/plate.gds" antenna_plate "$work/plate" 1 > "$work/plate.log" 2>&1; then
  echo "not ok: the plate passes the strict antenna check"
  failed=1
elif grep -q '^FAIL: Ant.b_Metal2 ' "$work/plate.log"; then
  echo "ok: the plate fails on $(grep '^FAIL' "$work/plate.log")"
else
  echo "not ok: the plate fails, but not on Ant.b_Metal2"
  cat "$work/plate.log"
  failed=1
fi
if scripts/antenna_strict.sh "$work/diode.gds" antenna_diode "$work/diode" 1 > "$work/diode.log" 2>&1; then
  echo "ok: the plate with a diode passes"
else
  echo "not ok: the plate with a diode fails"
  cat "$work/diode.log"
  failed=1
fi
exit $failed
