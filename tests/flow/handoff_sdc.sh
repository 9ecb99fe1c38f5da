#!/usr/bin/env bash
# The hand-off SDC check on this tree's constraints, copied as make handoff
# copies them, and on two broken copies: one that sources a file outside the
# hand-off, one that names a port the netlist lacks.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=build/flow/results/ihp-sg13g2/omegna_acq/base/1_2_yosys.v
work=build/flow/tests/handoff_sdc
if [ ! -s "$netlist" ]; then
  echo "not ok: no synthesized netlist $netlist for the hand-off SDC check"
  exit 1
fi

copy() {
  rm -rf "$1"
  mkdir -p "$1/constraints"
  for mode in func scan_shift scan_capture; do
    for file in constraints/$mode.sdc $(sed -n 's/^source \(constraints\/[^ ]*\)$/\1/p' constraints/$mode.sdc); do
      cp "$file" "$1/constraints/" || return 1
    done
  done
}

failed=0
copy "$work/good" && copy "$work/outside" && copy "$work/missing" || { echo "not ok: could not copy the SDCs"; exit 1; }
sed -i '1i source /opt/signoff/sdc.tcl' "$work/outside/constraints/scan_shift.sdc"
echo 'set_input_delay -clock core_clk 1.0 [get_ports no_such_port]' >> "$work/missing/constraints/func.sdc"

if scripts/handoff_sdc_check.sh "$work/good" "$netlist" > "$work/good.log" 2>&1; then
  echo "ok: this tree's SDCs read from a hand-off copy"
else
  echo "not ok: this tree's SDCs fail the hand-off SDC check"; cat "$work/good.log"; failed=1
fi
for case in "outside:HANDOFF SDC FAIL scan_shift: .*not in the hand-off" "missing:HANDOFF SDC FAIL func: the SDC names objects"; do
  name=${case%%:*}
  expected=${case#*:}
  if scripts/handoff_sdc_check.sh "$work/$name" "$netlist" > "$work/$name.log" 2>&1; then
    echo "not ok: the $name case passes the hand-off SDC check"; failed=1
  elif grep -q "^$expected" "$work/$name.log"; then
    echo "ok: the $name case fails with '$expected'"
  else
    echo "not ok: the $name case fails, but not on '$expected'"; cat "$work/$name.log"; failed=1
  fi
done
exit $failed
