#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
odb=${ODB:-build/flow/results/ihp-sg13g2/omegna_acq/pass7_eco3/6_final.odb}
spef=${SPEF:-}
out_dir=${OUT_DIR:-build/exceptions-dev/bad_false_path}
mkdir -p "$out_dir"

# FALSE PATH INSIDE CORE_CLK
# The restart counter of the search controller counts on itself, so a false
# path between its own flops cuts register paths that core_clk launches and
# captures.
cp constraints/func.sdc "$out_dir/func.sdc"
cat >> "$out_dir/func.sdc" <<'SDC'

set_false_path -from [get_cells {u_search_ctrl.restart_count*}] -to [get_cells {u_search_ctrl.restart_count*}]
SDC

ODB=$odb SPEF=$spef MODE=func CORNER=slow SDC=$out_dir/func.sdc OUT=$out_dir/func.slow.rpt \
  openroad -threads 4 -no_init -exit scripts/exception_report.tcl > "$out_dir/run.log" 2>&1
status=$?
grep -E '^(EXCEPTION|EXCEPTIONS FAIL|CORE_CLK|exception_report)' "$out_dir/run.log" | grep -E 'restart_count|FAIL|CORE_CLK|exception_report' | head -8

if [ $status -ne 0 ] && grep -q '^EXCEPTIONS FAIL: .*core_clk register path' "$out_dir/run.log"; then
  echo "bad_false_path: PASS (the report failed on the false path, exit $status)"
  exit 0
fi
echo "bad_false_path: FAIL (the report did not fail on the false path, exit $status)"
exit 1
