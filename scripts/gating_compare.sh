#!/usr/bin/env bash
# Runs bench tests on the RTL twice, as built and with every clock gate but the
# engine gate held open (tests/power/clock_gate_open.sv), and compares a digest
# of the chip's outputs at every core_clk edge. The gates must change no
# output in any cycle, so the two digests must be equal and both runs pass.
# usage: scripts/gating_compare.sh [--out DIR]
# GATED_REPLACE=FILE.sv:PATH swaps an RTL file of the gated build, to show the
# comparison failing on a broken gate.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$root/build/owncheck/gating_compare
[ "${1:-}" = "--out" ] && out_dir=$2
mkdir -p "$out_dir"
tests=("+test=workload" "+test=lock +grid_rows=512" "+test=nolock +grid_rows=512" "+test=spi"
       "+test=resets +seed=1" "+test=buffers" "+test=lastpass +grid_rows=512")

REPLACE="${GATED_REPLACE:-}" "$root/scripts/rtl_bench.sh" "$out_dir/gated" "$root/scripts/port_digest_probe.sv" &
gated=$!
REPLACE="clock_gate.sv:$root/tests/power/clock_gate_open.sv" \
  "$root/scripts/rtl_bench.sh" "$out_dir/open" "$root/scripts/port_digest_probe.sv" &
open=$!
status=0
wait $gated || status=1
wait $open || status=1
if [ "$status" -ne 0 ]; then
  echo "GATING COMPARE FAIL: a bench did not build"
  exit 1
fi

failed=0
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr -d '+' | tr ' =' '_-')
  for build in gated open; do
    (cd "$root" && "$out_dir/$build/obj/bench" +verilator+seed+1 +period_ns=10 $test) > "$out_dir/$build.$name.log" 2>&1
  done
  digests=()
  for build in gated open; do
    log=$out_dir/$build.$name.log
    if ! grep -q '^BENCH PASS' "$log"; then
      echo "FAIL $test: the $build run did not pass, see $log"
      failed=$((failed + 1))
    fi
    digests+=("$(sed -n 's/^DIGEST //p' "$log")")
  done
  if [ -z "${digests[0]}" ] || [ -z "${digests[1]}" ]; then
    echo "FAIL $test: no digest printed"
    failed=$((failed + 1))
  elif [ "${digests[0]}" != "${digests[1]}" ]; then
    echo "FAIL $test: outputs differ, gated ${digests[0]}, held open ${digests[1]}"
    failed=$((failed + 1))
  else
    echo "ok   $test: outputs equal at every edge (${digests[0]})"
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "GATING COMPARE FAIL: $failed of ${#tests[@]} tests"
  exit 1
fi
echo "GATING COMPARE PASS: ${#tests[@]} tests"
