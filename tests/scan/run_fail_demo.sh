#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tests/scan/run_fail_demo.sh [--netlist FILE] [--chains FILE]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/flow/results/ihp-sg13g2/omegna_acq/base/6_final.v
chains=$root/build/flow/reports/scan_chains.txt
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    *) usage ;;
  esac
done
out_dir=$root/build/scansim/fail_demo
mkdir -p "$out_dir"
cp "$netlist" "$out_dir/netlist.v"
cp "$chains" "$out_dir/scan_chains.txt"

# Flop at a position of a chain, by the chain report, without the Tcl escapes
flop_at() {
  awk -v chain="$1" -v position="$2" '
    $1 == "chain" { current = $2; count = 0; next }
    $1 == "flop" && current == chain { if (count == position) { gsub(/\\/, "", $2); print $2; exit } count++ }
  ' "$out_dir/scan_chains.txt"
}

# Net on one pin of a netlist instance
pin_net() {
  awk -v name="\\$1 " -v pin=".$2(" '
    index($0, name) && $1 ~ /^sg13g2_/ { inside = 1 }
    inside && index($0, pin) { line = substr($0, index($0, pin) + length(pin)); sub(/ *\).*/, "", line); print line; exit }
    inside && /\);/ { inside = 0 }
  ' "$out_dir/netlist.v"
}

# Copy of the netlist with one instance pin moved to another net
set_pin() {
  awk -v name="\\$1 " -v pin=".$2(" -v net="$3" -v reason="$4" '
    index($0, name) && $1 ~ /^sg13g2_/ { inside = 1 }
    inside && index($0, pin) {
      start = index($0, pin) + length(pin)
      rest = substr($0, start)
      sub(/^[^)]*\)/, "", rest)
      if (substr(net, 1, 1) == "\\") net = net " "
      $0 = substr($0, 1, start - 1) net ")" rest " // deliberate test bug: " reason
    }
    inside && /\);/ { inside = 0 }
    { print }
  '
}

run_case() {
  local label=$1
  local result=0
  echo "=== $label"
  "$root/scripts/scan_shift_sim.sh" --netlist "$out_dir/$label.v" --chains "$out_dir/scan_chains.txt" \
    --out "$out_dir/$label" > "$out_dir/$label.log" || result=1
  grep -v '^SCAN TB PASS\|^SCAN NETLIST chain\|^SCAN netlist\|^SCAN chains' "$out_dir/$label.log" || true
  if [ $result -eq 0 ]; then
    echo "run_fail_demo: the check passed on $label"
    return 1
  fi
}

# REFERENCE
# The unmodified netlist must pass, or the bad copies prove nothing.
echo "=== reference"
if ! "$root/scripts/scan_shift_sim.sh" --netlist "$out_dir/netlist.v" --chains "$out_dir/scan_chains.txt" \
    --out "$out_dir/reference" > "$out_dir/reference.log"; then
  tail -n 12 "$out_dir/reference.log"
  echo "run_fail_demo: FAIL (the reference netlist does not pass, so the demonstration cannot run)"
  exit 1
fi
tail -n 1 "$out_dir/reference.log"

# CUT SCAN INPUT
# The 600th flop of chain 2 loses its scan input.
cut_flop=$(flop_at 2 600)
echo "cutting SCD of $cut_flop"
set_pin "$cut_flop" SCD "" "scan input cut" < "$out_dir/netlist.v" > "$out_dir/cut.v"
grep -c 'deliberate test bug' "$out_dir/cut.v" > /dev/null

# SWAPPED SCAN INPUTS
# Flops 300 and 301 of chain 1 exchange their scan inputs, so the first one
# loops onto itself and drops out of the chain.
first=$(flop_at 1 300)
second=$(flop_at 1 301)
first_net=$(pin_net "$first" SCD)
second_net=$(pin_net "$second" SCD)
echo "swapping SCD of $first ($first_net) and $second ($second_net)"
set_pin "$first" SCD "$second_net" "scan input swapped" < "$out_dir/netlist.v" \
  | set_pin "$second" SCD "$first_net" "scan input swapped" > "$out_dir/swap.v"
[ "$(grep -c 'deliberate test bug' "$out_dir/swap.v")" -eq 2 ]

status=0
run_case cut || status=1
run_case swap || status=1
if [ $status -ne 0 ]; then
  echo "run_fail_demo: FAIL"
  exit 1
fi
echo "run_fail_demo: PASS (scan_shift_sim failed on both bad netlists)"
