#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/scan_shift_sim.sh [--netlist FILE] [--chains FILE] [--out DIR] [--plusarg +NAME=VALUE]..." >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/flow/results/ihp-sg13g2/omegna_acq/base/6_final.v
chains=$root/build/flow/reports/scan_chains.txt
out_dir=$root/build/scansim/run
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    *) usage ;;
  esac
done
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN ERROR $file not found"
    echo "scan_shift_sim: FAIL"
    exit 1
  fi
done
mkdir -p "$out_dir"
trap 'echo "scan_shift_sim: FAIL (a step stopped, logs in $out_dir)"' ERR

# INPUTS
# A later flow run can rewrite both files, so the run works on copies.
cp "$netlist" "$out_dir/netlist.v"
cp "$chains" "$out_dir/scan_chains.txt"
echo "SCAN netlist $netlist ($(date -r "$netlist" '+%F %T'))"
echo "SCAN chains  $chains ($(date -r "$chains" '+%F %T'))"

# CELL MODELS
SCAN_MODEL_FILE=$out_dir/cells.v yosys -q -l "$out_dir/models.log" -c "$root/tests/scan/cell_models.tcl" > /dev/null
models=("$out_dir/cells.v" "$root/tests/scan/clock_gate_model.v")

# CHAINS FROM THE NETLIST
status=0
python3 "$root/tests/scan/chain_trace.py" --netlist "$out_dir/netlist.v" --chains "$out_dir/scan_chains.txt" \
  --models "${models[@]}" --latency-file "$out_dir/latency.args" > "$out_dir/trace.log" || status=1
cat "$out_dir/trace.log"

# BUILD
# The cell models from read_liberty update their flops with non-blocking
# assignments, so the zero-delay clock tree cannot race the scan data, and
# Icarus keeps X, so an open scan input shows at scan_out.
if ! iverilog -g2005 -s scan_shift_tb -o "$out_dir/scan.vvp" \
    "$root/tests/scan/scan_shift_tb.v" "${models[@]}" "$out_dir/netlist.v" > "$out_dir/compile.log" 2>&1; then
  grep -v 'timescale\|time unit' "$out_dir/compile.log" | head -20
  echo "SCAN ERROR compilation failed, see $out_dir/compile.log"
  echo "scan_shift_sim: FAIL"
  exit 1
fi

# RUN
mapfile -t latency_args < "$out_dir/latency.args"
vvp -n "$out_dir/scan.vvp" "${latency_args[@]}" "${plusargs[@]}" > "$out_dir/sim.log" 2>&1 || true
grep '^SCAN TB' "$out_dir/sim.log" || true

# VERDICT
if grep -q '^SCAN TB FAIL\|^SCAN TB ERROR' "$out_dir/sim.log" || ! grep -q '^SCAN TB DONE .* 0 failing$' "$out_dir/sim.log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "scan_shift_sim: FAIL (logs in $out_dir)"
  exit 1
fi
echo "scan_shift_sim: PASS"
