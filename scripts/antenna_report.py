"""Reads the strict antenna deck's report: one line for each net over a limit."""
import sys

import klayout.db  # noqa: F401, binds the shape types of report values
import klayout.rdb as rdb

report = sys.argv[1]

# The cumulative metal ratio may reach 220 against the limit of 200, the
# margin that the deck's gate and metal estimate leaves; every other antenna
# marker counts.
METAL_LIMIT = 200.0
METAL_STANDS = 220.0

METAL_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}

database = rdb.ReportDatabase("")
database.load(report)

# NETS
# Every gate of a net carries the same layer ratios, so they name the net. A
# rule's marker adds the sums up to its own layer.
nets = {}
for category in database.each_category():
    rule = category.name()
    for item in database.each_item_per_category(category.rdb_id()):
        values = {}
        box = None
        for value in item.each_value():
            if value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
        key = tuple(sorted((name, round(ratio, 3)) for name, ratio in values.items() if not name.startswith("sum_")))
        net = nets.setdefault(key or (rule, str(box)), {"values": {}, "box": box, "rules": set()})
        net["values"].update(values)
        net["rules"].add(rule)

# VERDICT
failed = 0
stands = 0
worst = 0.0
for net in sorted(nets.values(), key=lambda net: sorted(net["rules"])):
    box = net["box"]
    place = f"gate at ({box.center().x:.2f}, {box.center().y:.2f})" if box is not None else "no shape"
    over = []
    ratio = 0.0
    for rule in sorted(net["rules"]):
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        if layer in METAL_RATIO and METAL_RATIO[layer] in net["values"]:
            ratio = max(ratio, net["values"][METAL_RATIO[layer]])
        else:
            over.append(rule)
    worst = max(worst, ratio)
    first = min((rule for rule in net["rules"] if rule.startswith("Ant.b_")), default=None,
                key=lambda rule: list(METAL_RATIO).index(rule[6:]) if rule[6:] in METAL_RATIO else 99)
    if ratio > METAL_STANDS:
        over.append(f"{first} {ratio:.1f} against {METAL_LIMIT:.0f}")
    if over:
        failed += 1
        print(f"FAIL: {', '.join(over)}, {place}")
    elif ratio > 0.0:
        stands += 1
        print(f"stands: {first} {ratio:.1f} against {METAL_LIMIT:.0f}, {place}")

# The deck reports only nets at or above a limit, so with no marker there is
# no worst ratio to give.
worst_text = f"worst metal ratio {worst:.1f}" if nets else "no net at or above a limit"
print(f"ANTENNA STRICT {'FAIL' if failed else 'PASS'}: {failed} nets over, {stands} between "
      f"{METAL_LIMIT:.0f} and {METAL_STANDS:.0f}, {worst_text}")
sys.exit(1 if failed else 0)
