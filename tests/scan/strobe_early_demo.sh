#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/flow/results/ihp-sg13g2/omegna_acq/pass7_eco3/6_final.v
chains=$root/build/flow/reports/ihp-sg13g2/omegna_acq/pass7/scan_chains.txt
out_dir=$root/build/scansim/strobe_demo
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "usage: tests/scan/strobe_early_demo.sh [--netlist FILE] [--chains FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done
mkdir -p "$out_dir"

# REFERENCE
# The tester's strobe, 35 ns after the capture edge, must pass first.
echo "=== strobe at 35 ns"
if ! "$root/scripts/scan_shift_sim.sh" --netlist "$netlist" --chains "$chains" \
    --out "$out_dir/reference" > "$out_dir/reference.log" 2>&1; then
  grep '^SCAN TB\|^SCAN ERROR\|scan_shift_sim' "$out_dir/reference.log" | tail -n 8
  echo "strobe_early_demo: FAIL (the reference strobe does not pass, so the demonstration proves nothing)"
  exit 1
fi
grep '^SCAN TB PASS strobes' "$out_dir/reference.log"

# EARLY STROBE
# One capture period after the capture edge is inside a single-cycle check,
# but earlier than the two-period multicycle to scan_out and spi_miso allows.
echo "=== strobe at 10 ns"
if "$root/scripts/scan_shift_sim.sh" --netlist "$netlist" --chains "$chains" \
    --out "$out_dir/early" --plusarg +capture_strobe=10 > "$out_dir/early.log" 2>&1; then
  echo "strobe_early_demo: FAIL (the simulation passed with the strobe 10 ns after the capture edge)"
  exit 1
fi
grep '^SCAN TB FAIL strobe\|^SCAN TB DONE\|scan_shift_sim' "$out_dir/early.log" | head -n 4
if ! grep -q '^SCAN TB FAIL strobe in capture' "$out_dir/early.log"; then
  echo "strobe_early_demo: FAIL (the early run failed, but not on the capture strobe)"
  exit 1
fi
echo "strobe_early_demo: PASS (the capture strobe assertion failed on the early strobe)"
