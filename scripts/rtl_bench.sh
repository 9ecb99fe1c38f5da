#!/usr/bin/env bash
# Builds the testbench on the RTL with Verilator, as sign-off builds it, with
# extra files (probes, replacement models) added after the RTL.
# usage: scripts/rtl_bench.sh OUT_DIR [EXTRA_FILE ...]; the binary is OUT_DIR/obj/bench
# REPLACE=FILE.sv:PATH builds with PATH in place of the RTL file FILE.sv.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$1
shift
mkdir -p "$out_dir"

mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$root/design.json")
if [ -n "${REPLACE:-}" ]; then
  replaced=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "${REPLACE%%:*}" ]; then
      sources[$index]=${REPLACE#*:}
      replaced=1
    fi
  done
  if [ "$replaced" -eq 0 ]; then
    echo "RTL BENCH FAIL: no RTL file ${REPLACE%%:*} to replace"
    exit 1
  fi
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$root/scripts/power_window_models.v"
  "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$root/tests/scan/clock_gate_model.v"
)

rm -rf "$out_dir/obj"
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 4 --build-jobs 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$out_dir/obj" --top-module omegna_acq_tb -o bench -Itb -Irtl \
    "${models[@]}" "${sources[@]}" "$@" > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log" >&2
  echo "RTL BENCH FAIL: the bench did not build, see $out_dir/build.log"
  exit 1
fi
