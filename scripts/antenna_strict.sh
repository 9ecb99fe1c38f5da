#!/usr/bin/env bash
# Usage: antenna_strict.sh GDS TOP OUT [THREADS]
set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-8}
cd "$(dirname "$0")/.."
mkdir -p "$out"

# STRICT DECK
# A run-time copy of the kit's antenna deck that gives a diode credit only on
# the layers that join it, and reads the metal and gates inside the macros.
# The kit's own deck counts a diode that only a higher metal joins.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edits" -ne 4 ]; then
  echo "ANTENNA STRICT FAIL: the kit's antenna deck changed, $edits of 4 lines edited"
  exit 1
fi

# RUN
rm -f "$out/antenna.lyrdb"
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna.log" -rd threads="$threads" -rd run_mode=deep > "$out/antenna.out" 2>&1; then
  echo "ANTENNA STRICT FAIL: the deck stopped (see $out/antenna.out)"
  exit 1
fi
if grep -q '^ERROR' "$out/antenna.out" || [ ! -s "$out/antenna.lyrdb" ]; then
  echo "ANTENNA STRICT FAIL: the deck wrote no report (see $out/antenna.out)"
  exit 1
fi
"${PYTHON_EXE:-python3}" scripts/antenna_report.py "$out/antenna.lyrdb" "$gds" "$top"
