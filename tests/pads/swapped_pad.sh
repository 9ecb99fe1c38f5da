#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: tests/pads/swapped_pad.sh [--odb FILE]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=build/flow/results/ihp-sg13g2/omegna_acq/base_eco/6_final.odb
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    *) usage ;;
  esac
done
cd "$root"
work=build/handoff-dev/swapped_pad
rm -rf "$work"
mkdir -p "$work"

# SWAP
# spi_miso and spi_mosi change places on the east side, each pad cell with its
# bond pad, while the port pins stay where they were.
cat > "$work/swap.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach pair {{u_pad_spi_miso u_pad_spi_mosi} {IO_BOND_u_pad_spi_miso IO_BOND_u_pad_spi_mosi}} {
  lassign \$pair first second
  set first [\$block findInst \$first]
  set second [\$block findInst \$second]
  set first_location [\$first getLocation]
  set second_location [\$second getLocation]
  set status [\$first getPlacementStatus]
  foreach inst [list \$first \$second] {
    \$inst setPlacementStatus PLACED
  }
  \$first setLocation {*}\$second_location
  \$second setLocation {*}\$first_location
  foreach inst [list \$first \$second] {
    \$inst setPlacementStatus \$status
  }
  puts "swapped [\$first getName] and [\$second getName]"
}
write_db $work/swapped.odb
puts "SWAP DONE"
TCL
openroad -no_init -no_splash -threads 4 -exit "$work/swap.tcl" > "$work/swap.log" 2>&1 || true
cat "$work/swap.log"
if ! grep -q '^SWAP DONE' "$work/swap.log"; then
  echo "DEMO FAIL: the swapped database was not written"
  exit 1
fi

# CHECK
status=0
ODB=$work/swapped.odb PADS=$work/pads.rst openroad -no_init -no_splash -threads 4 -exit scripts/pad_list.tcl \
  > "$work/pad_list.log" 2>&1 || status=$?
cat "$work/pad_list.log"

if [ "$status" -eq 0 ]; then
  echo "DEMO FAIL: pad_list.tcl exited 0 on the swapped database"
  exit 1
fi
if ! grep -q '^PAD_LIST FAIL' "$work/pad_list.log"; then
  echo "DEMO FAIL: pad_list.tcl printed no PAD_LIST FAIL line"
  exit 1
fi
for pad in spi_miso spi_mosi; do
  if ! grep -q "FAIL: $pad is pin" "$work/pad_list.log"; then
    echo "DEMO FAIL: pad_list.tcl did not name $pad as out of place"
    exit 1
  fi
done
if [ -e "$work/pads.rst" ]; then
  echo "DEMO FAIL: pad_list.tcl wrote a pad list for the swapped database"
  exit 1
fi
echo "DEMO PASS: pad_list.tcl exited $status and named both swapped pads"
