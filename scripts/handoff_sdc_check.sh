#!/usr/bin/env bash
# usage: scripts/handoff_sdc_check.sh HANDOFF_DIR [NETLIST]
# Fails unless every mode's hand-off SDC reads in a plain OpenSTA session with
# only the hand-off's own files, defines its clocks and names no missing object.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$1
netlist=${2:-$handoff/netlist/omegna_acq.v}
mkdir -p "$handoff/logs"
failed=0
for mode in func scan_shift scan_capture; do
  log=$handoff/logs/sdc_$mode.log
  HANDOFF_DIR=$handoff MODE=$mode NETLIST=$netlist sta -no_init -no_splash -exit "$root/scripts/handoff_sdc_check.tcl" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^HANDOFF SDC PASS $mode" "$log"; then
    grep -m 3 "^HANDOFF SDC FAIL\|rror" "$log" || tail -n 5 "$log"
    echo "HANDOFF SDC FAIL $mode: see $log"
    failed=1
  elif grep -Eq "^(Warning|Error).*(not found|no valid objects)" "$log"; then
    grep -E "^(Warning|Error).*(not found|no valid objects)" "$log" | head -n 3
    echo "HANDOFF SDC FAIL $mode: the SDC names objects that the netlist lacks"
    failed=1
  else
    grep "^HANDOFF SDC PASS $mode" "$log"
  fi
done
exit $failed
