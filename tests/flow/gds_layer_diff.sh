#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
work=build/flow/tests/gds_layer_diff
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
signal_layers=Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

# TEST LAYOUTS
# The layer numbers come from the kit's KLayout layer properties at run time.
if ! "$python" - "$work" >"$work/build.log" 2>&1 <<'EOF'
import os
import re
import sys

import klayout.db as db

work = sys.argv[1]
properties = open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")).read()
numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in
           re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", properties)}


def build(path, change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(*numbers[name]) for name in
             ("Activ.drawing", "Metal1.drawing", "Via1.drawing", "Metal2.drawing", "Metal2.text", "TopMetal1.drawing")}
    top = layout.create_cell("chip")
    inverter = layout.create_cell("inverter")
    inverter.shapes(layer["Activ.drawing"]).insert(db.Box(0, 0, 1000, 2000))
    inverter.shapes(layer["Metal1.drawing"]).insert(db.Box(100, 100, 300, 1900))
    via = layout.create_cell("via1")
    via.shapes(layer["Metal1.drawing"]).insert(db.Box(-100, -100, 100, 100))
    via.shapes(layer["Via1.drawing"]).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layer["Metal2.drawing"]).insert(db.Box(-100, -100, 100, 100))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 5000, 4000)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(200, 1000)))
    top.shapes(layer["Metal2.drawing"]).insert(db.Path([db.Point(200, 1000), db.Point(5200, 1000)], 200))
    top.shapes(layer["Metal2.text"]).insert(db.Text("net_a", db.Trans(200, 1000)))
    top.shapes(layer["TopMetal1.drawing"]).insert(db.Box(0, 3000, 8000, 4800))
    if change == "metal2":
        top.shapes(layer["Metal2.drawing"]).insert(db.Box(2000, 2000, 2200, 3000))
    elif change == "topmetal1":
        top.shapes(layer["TopMetal1.drawing"]).insert(db.Box(0, 6000, 8000, 7800))
    elif change == "label":
        text = next(iter(top.shapes(layer["Metal2.text"]).each()))
        text.text_string = "net_b"
    elif change == "via":
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(5200, 1000)))
    elif change == "moved":
        moved = next(instance for instance in top.each_inst() if instance.cell.name == "inverter")
        moved.transform(db.Trans(1000, 0))
    elif change == "two_tops":
        spare = layout.create_cell("loose")
        spare.shapes(layer["Metal1.drawing"]).insert(db.Box(0, 0, 100, 100))
    layout.write(path)


build(os.path.join(work, "base.gds"))
for change in ("same", "metal2", "topmetal1", "label", "via", "moved", "two_tops"):
    build(os.path.join(work, change + ".gds"), change)
with open(os.path.join(work, "garbage.gds"), "w") as garbage:
    garbage.write("not a layout\n")
EOF
then
  echo "not ok: could not build the test layouts"
  cat "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# CASES
# name, revision file, allowed layers, expected result, a line the output must hold
expect() {
  local name=$1 revision=$2 allow=$3 result=$4 pattern=$5
  local log=$work/$name.log
  "$python" scripts/gds_layer_diff.py "$work/base.gds" "$revision" --allow "$allow" --report "$work/$name.rpt" >"$log" 2>&1
  local status=$?
  if [ "$result" = pass ] && [ "$status" -eq 0 ] && grep -q '^GDS LAYER DIFF PASS' "$log" && grep -q -- "$pattern" "$log"; then
    echo "ok: $name passes with '$pattern'"
    passed=$((passed + 1))
  elif [ "$result" = fail ] && [ "$status" -eq 1 ] && grep -q -- "^GDS LAYER DIFF FAIL.*$pattern" "$log"; then
    echo "ok: $name fails with '$pattern'"
    passed=$((passed + 1))
  else
    echo "not ok: $name should $result with '$pattern' (exit $status)"
    sed 's/^/  /' "$log"
    failed=$((failed + 1))
  fi
}

expect identical "$work/same.gds" "$signal_layers" pass 'PASS: no changed layer'
expect metal2_shape "$work/metal2.gds" Metal2 pass '^changed layer Metal2.drawing 10/0: 0 shapes only in the base, 1 only in the revision'
expect metal2_listed "$work/metal2.gds" Metal2 pass 'PASS: Metal2.drawing 10/0$'
expect topmetal1_shape "$work/topmetal1.gds" "$signal_layers" fail 'changed layer TopMetal1.drawing 126/0 is not allowed'
expect renamed_label "$work/label.gds" Metal2 pass '^changed layer Metal2.text 10/25: 1 shapes only in the base, 1 only in the revision'
expect added_via "$work/via.gds" "$signal_layers" pass 'PASS: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0$'
expect moved_instance "$work/moved.gds" "$signal_layers" fail 'instance of inverter at .* only in the revision'
expect missing_file "$work/absent.gds" "$signal_layers" fail 'revision file missing'
expect garbage_file "$work/garbage.gds" "$signal_layers" fail 'revision file unreadable'
expect two_top_cells "$work/two_tops.gds" "$signal_layers" fail 'has 2 top cells'
expect unknown_layer "$work/same.gds" Metal2,Metal9 fail 'Metal9, not in the kit'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
