#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/xprop_sim.sh [--rtl-dir DIR] [--out DIR]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
out_dir=$root/build/owncheck/xprop
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) usage ;;
  esac
done
mkdir -p "$out_dir"

# SOURCES
# design.json gives the file order. --rtl-dir swaps in a copy of rtl/ with the same names.
rtl_files=()
while read -r file; do
  rtl_files+=("$rtl_dir/$(basename "$file")")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# BUILD
# The kit's cell models make Icarus print one "sorry" per timing arc. Those go
# to the log only.
if ! iverilog -g2012 -DFUNCTIONAL -s omegna_acq_xprop_tb -o "$out_dir/xprop.vvp" \
    "$root/tests/xprop/omegna_acq_xprop_tb.sv" "${rtl_files[@]}" "${models[@]}" \
    > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry:' "$out_dir/compile.log" >&2 || true
  echo "XPROP FAIL: compilation failed, see $out_dir/compile.log"
  exit 1
fi

# RUN
vvp -n "$out_dir/xprop.vvp" > "$out_dir/sim.log" 2>&1 || true

# VERDICT
# Assertions of the RTL fire on the unknown power-up state, so only those
# after the reset release count.
awk '
  /^XPROP RESET RELEASED/ { released = 1 }
  /^XPROP / { print; next }
  released && /^ERROR:/ { print "XPROP FAIL: assertion after reset: " $0; assertions++ }
  END { if (assertions) print "XPROP FAIL: " assertions " assertion messages after reset" }
' "$out_dir/sim.log" | tee "$out_dir/verdict.log"

if grep -q '^XPROP FAIL' "$out_dir/verdict.log" || ! grep -q '^XPROP PASS' "$out_dir/verdict.log"; then
  echo "xprop_sim: FAIL (log in $out_dir/sim.log)"
  exit 1
fi
echo "xprop_sim: PASS"
