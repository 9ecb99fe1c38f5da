#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree
from array import array

import klayout.db as db

EXAMPLES = 10                           # instance differences named per cell


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"GDS LAYER DIFF FAIL: {message}")
        sys.exit(1)


# KIT LAYER MAP
# The technology file names the layer properties file, which holds one
# entry per layer and datatype (Metal2.drawing is 10/0). The mask name is
# the part before the dot.
def kit_layers(technology):
    if not os.path.isfile(technology):
        raise Failure(f"kit technology file missing: {technology}")
    properties = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
    if not properties:
        raise Failure(f"no layer properties file named in {technology}")
    properties = os.path.join(os.path.dirname(technology), properties.strip())
    if not os.path.isfile(properties):
        raise Failure(f"kit layer properties file missing: {properties}")
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        raise Failure(f"no layers in {properties}")
    return names, properties


# CANONICAL SHAPES
# Boxes and polygons are compared as normalized polygons, so that a rectangle
# written as a boundary of four points matches the same box.
def shape_key(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        key = f"P{shape.polygon}"
    elif shape.is_path():
        key = f"W{shape.path}"
    elif shape.is_text():
        text = shape.text
        key = f"T{text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    else:
        key = f"S{shape.type()} {shape}"
    if shape.has_prop_id():
        key += f" {sorted(shape.properties().items(), key=repr)!r}"
    return key


def instance_key(instance, names):
    placement = f"{instance.cplx_trans}"
    if instance.is_regular_array():
        placement += f" array {instance.a} x{instance.na}, {instance.b} x{instance.nb}"
    if instance.has_prop_id():
        placement += f" {sorted(instance.properties().items(), key=repr)!r}"
    return names[instance.cell_index], placement, instance.size()


# SUMMARY OF ONE FILE
# Every cell keeps the sorted hashes of its own shapes per layer and its own
# instance list, and the layout is dropped before the next file is read.
def summarize(path, role):
    if not os.path.isfile(path):
        raise Failure(f"{role} file missing: {path}")
    if not os.access(path, os.R_OK):
        raise Failure(f"{role} file unreadable: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{role} file unreadable: {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        found = ", ".join(tops) if tops else "none"
        raise Failure(f"{role} file {path} has {len(tops)} top cells ({found}), expected exactly one")

    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index, layer in layers.items():
            if cell.shapes(index).is_empty():
                continue
            hashes = array("q", sorted(hash(shape_key(shape)) for shape in cell.shapes(index).each()))
            shapes[layer] = hashes
        instances = sorted(instance_key(instance, names) for instance in cell.each_inst())
        children = collections.Counter()
        for child, _, size in instances:
            children[child] += size
        cells[cell.name] = {"shapes": shapes, "instances": instances, "children": children}
    return {"path": path, "top": tops[0], "dbu": layout.dbu, "cells": cells}


# ROUTING CELLS
# The router writes its vias as cells, so a metal revision adds and removes
# via instances. A cell whose whole subtree lies on allowed layers is taken as
# routing: its instance changes count as shapes on those layers. Any other
# cell is a design cell, and a change to its instances fails.
def flat_counts(summary, name, memo):
    if name not in memo:
        cell = summary["cells"][name]
        counts = collections.Counter({layer: len(hashes) for layer, hashes in cell["shapes"].items()})
        for child, copies in cell["children"].items():
            for layer, count in flat_counts(summary, child, memo).items():
                counts[layer] += copies * count
        memo[name] = counts
    return memo[name]


def routing_cells(summary, allowed_layer):
    memo = {}
    return {name for name in summary["cells"]
            if all(allowed_layer(layer) for layer in flat_counts(summary, name, memo))}, memo


def multiset_difference(first, second):
    first = collections.Counter(first)
    second = collections.Counter(second)
    return first - second, second - first


def layer_label(layer, names):
    return f"{names.get(layer, 'unmapped')} {layer[0]}/{layer[1]}"


def main():
    parser = Parser(description="Lists the layers that differ between the GDS of a metal revision and its base.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--allow", required=True, help="comma-separated kit layer names, e.g. Metal1,Via1,Metal2")
    parser.add_argument("--report", help="file for the per-cell details")
    parser.add_argument("--technology", help="KLayout technology file of the kit (default: from PDK_ROOT)")
    args = parser.parse_args()

    lines = []
    details = []

    def say(line):
        print(line)
        lines.append(line)

    def write_report():
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines + [""] + details) + "\n")

    failures = []
    try:
        technology = args.technology
        if not technology:
            if "PDK_ROOT" not in os.environ:
                raise Failure("PDK_ROOT is not set and no --technology given")
            technology = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt")
        names, properties = kit_layers(technology)
        masks = {name.split(".")[0] for name in names.values()}
        allowed = [name.strip() for name in args.allow.split(",") if name.strip()]
        unknown = [name for name in allowed if name not in masks]
        if unknown:
            raise Failure(f"--allow names {', '.join(unknown)}, not in the kit's layer map {properties}")
        if not allowed:
            raise Failure("--allow names no layer")

        def allowed_layer(layer):
            return layer in names and names[layer].split(".")[0] in allowed

        say(f"base: {args.base}")
        say(f"revision: {args.revision}")
        say(f"allowed: {', '.join(allowed)}")
        base = summarize(args.base, "base")
        revision = summarize(args.revision, "revision")
    except Failure as failure:
        say(f"GDS LAYER DIFF FAIL: {failure}")
        write_report()
        return 1

    # HIERARCHY
    if base["top"] != revision["top"]:
        failures.append(f"top cell differs: {base['top']} in the base, {revision['top']} in the revision")
    if base["dbu"] != revision["dbu"]:
        failures.append(f"database unit differs: {base['dbu']} um in the base, {revision['dbu']} um in the revision")
    base_routing, base_counts = routing_cells(base, allowed_layer)
    revision_routing, revision_counts = routing_cells(revision, allowed_layer)
    for name in sorted(set(base["cells"]) - set(revision["cells"])):
        if name in base_routing:
            details.append(f"routing cell {name} only in the base")
        else:
            failures.append(f"cell {name} only in the base")
    for name in sorted(set(revision["cells"]) - set(base["cells"])):
        if name in revision_routing:
            details.append(f"routing cell {name} only in the revision")
        else:
            failures.append(f"cell {name} only in the revision")

    # SHAPES AND INSTANCES PER CELL
    only_base = collections.Counter()
    only_revision = collections.Counter()
    changed_cells = collections.defaultdict(set)
    for name in sorted(set(base["cells"]) & set(revision["cells"])):
        old = base["cells"][name]
        new = revision["cells"][name]
        for layer in sorted(set(old["shapes"]) | set(new["shapes"])):
            old_hashes = old["shapes"].get(layer, array("q"))
            new_hashes = new["shapes"].get(layer, array("q"))
            if old_hashes == new_hashes:
                continue
            removed, added = multiset_difference(old_hashes, new_hashes)
            only_base[layer] += sum(removed.values())
            only_revision[layer] += sum(added.values())
            changed_cells[layer].add(name)
            details.append(f"cell {name} {layer_label(layer, names)}: "
                           f"{sum(removed.values())} shapes only in the base, {sum(added.values())} only in the revision")
        if old["instances"] == new["instances"]:
            continue
        removed, added = multiset_difference(old["instances"], new["instances"])
        for side, difference, routing, counts in (("base", removed, base_routing, base_counts),
                                                  ("revision", added, revision_routing, revision_counts)):
            total = only_base if side == "base" else only_revision
            named = 0
            for (child, placement, size), copies in sorted(difference.items()):
                instance = f"instance of {child} at {placement}"
                if child in routing:
                    for layer, count in counts[child].items():
                        total[layer] += copies * size * count
                        changed_cells[layer].add(name)
                    details.append(f"cell {name}: routing {instance} only in the {side}")
                    continue
                if named < EXAMPLES:
                    failures.append(f"cell {name}: {instance} only in the {side}")
                else:
                    details.append(f"cell {name}: {instance} only in the {side}")
                named += 1
            if named > EXAMPLES:
                failures.append(f"cell {name}: {named - EXAMPLES} more instances only in the {side}")

    # CHANGED LAYERS
    changed = sorted(set(layer for layer in only_base if only_base[layer]) |
                     set(layer for layer in only_revision if only_revision[layer]))
    for layer in changed:
        cells = sorted(changed_cells[layer])
        shown = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
        say(f"changed layer {layer_label(layer, names)}: {only_base[layer]} shapes only in the base, "
            f"{only_revision[layer]} only in the revision (cells: {shown})")
        if not allowed_layer(layer):
            failures.append(f"changed layer {layer_label(layer, names)} is not allowed")

    for failure in failures:
        say(f"GDS LAYER DIFF FAIL: {failure}")
    if failures:
        write_report()
        return 1
    listed = ", ".join(layer_label(layer, names) for layer in changed) if changed else "no changed layer"
    say(f"GDS LAYER DIFF PASS: {listed}")
    write_report()
    return 0


if __name__ == "__main__":
    sys.exit(main())
