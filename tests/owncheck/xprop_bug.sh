#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/owncheck/xprop_bug
patch_file=$root/tests/owncheck/xprop_transfer_toggle.patch

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
patch -s -p1 -d "$work" < "$patch_file"

status=0
"$root/scripts/xprop_sim.sh" --rtl-dir "$work/rtl" --out "$work/sim" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"

if [ "$status" -eq 0 ]; then
  echo "DEMO FAIL: xprop_sim passed on RTL with $(head -1 "$patch_file")"
  exit 1
fi
if ! grep -q '^XPROP FAIL: dut.u_spi_slave.transfer_toggle' "$work/run.log"; then
  echo "DEMO FAIL: xprop_sim failed without naming the transfer toggle"
  exit 1
fi
echo "DEMO PASS: xprop_sim exited $status and named the unreset toggle"
