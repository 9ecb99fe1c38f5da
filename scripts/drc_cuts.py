#!/usr/bin/env python3
"""Runs the kit's main and maximal DRC decks on windows cut out of the chip GDS.

Sign-off runs the main rules over the whole die but reads no cut inside a pad
cell, and it leaves the maximal deck and the recommended rules out at this
size. The windows hold the pad ring, the supply straps and the core ring on
every side, where the pads' own vias meet ours. Usage:

    drc_cuts.py --gds FILE --top CELL --out DIR [--jobs N] [--threads N]

It prints one line per rule with markers and ends on DRC CUTS PASS or
DRC CUTS FAIL. A deck that does not finish fails.
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

# The kit's decks, and the project's TM2.bR, which the main deck as written
# does not report in KLayout 0.30.
DECKS = {
    "main": "ihp-sg13g2.drc",
    "maximal": "rule_decks/sg13g2_maximal.drc",
    "tm2_wide": None,
}
OWN_DECKS = {"tm2_wide": "tm2_wide_space.drc"}

# WINDOWS
# Each side from the pad cells' outer edge to 2 um short of the core, over the
# whole side, corner cells included (um from the die's edge). No SRAM or row
# is cut, since the kit's SRAMs break some rules by themselves and a cut cell
# would hide which.
PAD_OUTER = 140.0
CORE_INNER = 368.0

# A marker within this distance of a window edge that lies inside the die is
# taken as made by the cut, and is listed but not counted.
CUT_MARGIN = 1.0

# The kit's bond pad and I/O cells break the recommended Pad.fR rules by
# themselves, as sign-off notes for the whole die; these are listed, not
# counted.
NOTED_RULES = ("Pad.fR",)


def windows(die):
    left, bottom, right, top = die.left, die.bottom, die.right, die.top
    return {
        "south": db.DBox(left + PAD_OUTER, bottom + PAD_OUTER, right - PAD_OUTER, bottom + CORE_INNER),
        "north": db.DBox(left + PAD_OUTER, top - CORE_INNER, right - PAD_OUTER, top - PAD_OUTER),
        "west": db.DBox(left + PAD_OUTER, bottom + PAD_OUTER, left + CORE_INNER, top - PAD_OUTER),
        "east": db.DBox(right - CORE_INNER, bottom + PAD_OUTER, right - PAD_OUTER, top - PAD_OUTER),
    }


def cut(layout, top, box, path):
    index = layout.clip(top.cell_index(), box)
    layout.cell(index).name = top.name + "_cut"
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    layout.write(path, options)
    return top.name + "_cut"


def run_deck(kit_drc, deck, gds, cell, out, name, threads):
    report = os.path.join(out, f"{name}_{deck}.lyrdb")
    log = os.path.join(out, f"{name}_{deck}.log")
    if os.path.exists(report):
        os.remove(report)
    if deck in OWN_DECKS:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), OWN_DECKS[deck])
    else:
        script = os.path.join(kit_drc, DECKS[deck])
    command = [
        "klayout", "-b", "-r", script,
        "-rd", f"input={gds}", "-rd", f"topcell={cell}", "-rd", f"report={report}",
        "-rd", f"log={log}", "-rd", f"threads={threads}", "-rd", "run_mode=deep",
    ]
    output = os.path.join(out, f"{name}_{deck}.out")
    with open(output, "w") as stdout:
        status = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT).returncode
    # KLayout exits 0 when the report cannot be written.
    with open(output) as stdout:
        if any(line.startswith("ERROR") for line in stdout):
            status = status or 1
    return name, deck, status, report


# A deep run reports a marker in the cell that holds it, so each is taken to
# the top through every placement of that cell.
def placements(database, cell_id, top_id):
    if cell_id == top_id:
        return [db.DCplxTrans()]
    found = []
    for reference in database.cell_by_id(cell_id).each_reference():
        for outer in placements(database, reference.parent_cell_id, top_id):
            found.append(outer * reference.trans)
    return found


def marker_boxes(item):
    boxes = []
    for value in item.each_value():
        for kind in ("box", "polygon", "edge_pair", "edge"):
            if getattr(value, f"is_{kind}")():
                shape = getattr(value, kind)()
                boxes.append(shape.bbox())
                break
    return boxes


def near_cut(box, window, die):
    inner_edges = []
    if abs(window.left - die.left) > CUT_MARGIN:
        inner_edges.append(abs(box.left - window.left))
    if abs(window.right - die.right) > CUT_MARGIN:
        inner_edges.append(abs(window.right - box.right))
    if abs(window.bottom - die.bottom) > CUT_MARGIN:
        inner_edges.append(abs(box.bottom - window.bottom))
    if abs(window.top - die.top) > CUT_MARGIN:
        inner_edges.append(abs(window.top - box.top))
    return any(distance <= CUT_MARGIN for distance in inner_edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_drc = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"DRC CUTS FAIL: no cell {args.top} in {args.gds}")
    die = top.dbbox()

    # CUTS
    jobs = []
    cut_windows = windows(die)
    for name, box in cut_windows.items():
        path = os.path.join(args.out, f"{name}.gds")
        cell = cut(layout, top, box, path)
        for deck in DECKS:
            jobs.append((kit_drc, deck, path, cell, args.out, name, args.threads))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_deck(*job), jobs))

    # MARKERS
    failed = False
    counted = 0
    for name, deck, status, report in sorted(results):
        if status != 0 or not os.path.exists(report):
            print(f"{name} {deck}: the deck did not finish (exit {status})")
            failed = True
            continue
        database = rdb.ReportDatabase("")
        database.load(report)
        top_id = database.cell_by_qname(database.top_cell_name).rdb_id()
        for category in database.each_category():
            items = list(database.each_item_per_category(category.rdb_id()))
            if not items:
                continue
            rule = category.name()
            real, at_cut = [], 0
            for item in items:
                boxes = marker_boxes(item)
                transforms = placements(database, item.cell_id(), top_id)
                if not boxes or not transforms:
                    print(f"{name} {deck} {rule}: a marker without a shape or a place")
                    failed = True
                    continue
                local = boxes[0]
                for other in boxes[1:]:
                    local += other
                for transform in transforms:
                    box = transform * local
                    if near_cut(box, cut_windows[name], die):
                        at_cut += 1
                    else:
                        real.append(box)
            noted = rule.startswith(NOTED_RULES)
            places = "; ".join(f"({b.center().x:.2f}, {b.center().y:.2f})" for b in real[:3])
            verdict = "noted" if noted else ("FAIL" if real else "cut only")
            print(f"{name} {deck} {rule}: {len(real)} markers, {at_cut} at the cut, {verdict} {places}")
            if real and not noted:
                counted += len(real)
                failed = True

    print(f"DRC CUTS {'FAIL' if failed else 'PASS'}: {counted} markers counted in {len(cut_windows)} windows")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
