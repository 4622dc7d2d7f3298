import argparse
import json
import os
import re
import sys
from pathlib import Path


def fail(message):
    print(message)
    print("FAIL TopMetal2 spacing")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("missing tool: the klayout Python module (run with $PYTHON_EXE)")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--listed", type=int, default=20)
arguments = parser.parse_args()

# KIT RULE AND LAYERS
# TM2.bR is a recommended rule of the kit, so its DRC deck runs it only on
# request. We take its figures and layers from the kit's own tables.
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
layer_table = tech / "sg13g2.lyp"
rule_table = tech / "drc" / "rule_decks" / "sg13g2_tech_default.json"
for path in (layer_table, rule_table, Path(arguments.gds)):
    if not path.is_file():
        fail(f"missing input: {path}")


def kit_layer(name):
    found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)</source>", layer_table.read_text())
    if found is None:
        fail(f"{name} not in {layer_table}")
    return int(found.group(1)), int(found.group(2))


def kit_rule(name):
    def search(node):
        if isinstance(node, dict):
            if name in node:
                return node[name]
            for value in node.values():
                result = search(value)
                if result is not None:
                    return result
        return None

    value = search(json.loads(rule_table.read_text()))
    if value is None:
        fail(f"{name} not in {rule_table}")
    return float(value)


metal_layer = kit_layer("TopMetal2.drawing")
inductor_layer = kit_layer("IND.drawing")
spacing_um = kit_rule("TM2_bR")
width_um = kit_rule("TM2_bR_w")
run_um = kit_rule("TM2_bR_cr")

# SHAPES
# Fill keeps to its own spacing rule (TM2Fil.c), so only drawn TopMetal2
# counts, as in the kit's deck. Inductor areas are exempt there too.
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds}: {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


metal = shapes(*metal_layer) - shapes(*inductor_layer)
if metal.is_empty():
    fail(f"{arguments.gds}: no TopMetal2 shapes on {metal_layer[0]}/{metal_layer[1]}")
metal.merge()

# Wide parts survive an opening by half the width.
half_width = int(round(width_um / 2 / layout.dbu))
wide = metal.sized(-half_width).sized(half_width)
print(f"rule                 {spacing_um:g} um beside TopMetal2 wider than {width_um:g} um over more than {run_um:g} um")
print(f"shapes               {metal.count()} merged TopMetal2 polygons, {wide.count()} with wide parts")


# CHECK
# The wide parts lie inside the metal, and with shielding on KLayout takes
# their own outline as a screen and finds nothing, so shielding is off. A
# pair of wide lines is found from both sides and counted once.
def separation(distance_um):
    pairs = metal.separation_check(
        wide, int(round(distance_um / layout.dbu)), False, db.Metrics.Euclidian, None,
        int(round(run_um / layout.dbu)) + 1, None, False)
    found = {}
    for pair in pairs.each():
        ends = sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                      for edge in (pair.first, pair.second))
        found[tuple(ends)] = pair
    return list(found.values())


violations = separation(spacing_um)
print(f"violations           {len(violations)}")
listed = 0
for pair in violations:
    if listed == arguments.listed:
        print(f"violation            ... and {len(violations) - listed} more")
        break
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length())
    print(f"violation            {pair.distance() * layout.dbu:.3f} um over "
          f"{run * layout.dbu:.1f} um at "
          f"({box.center().x * layout.dbu:.1f}, {box.center().y * layout.dbu:.1f})")
    listed += 1

# The closest pair within twice the rule shows the margin of a passing layout.
nearby = separation(2 * spacing_um)
if not nearby:
    print(f"worst spacing        none under {2 * spacing_um:g} um beside a wide line over more than {run_um:g} um")
else:
    worst = min(nearby, key=lambda pair: pair.distance())
    box = worst.bbox()
    print(f"worst spacing        {worst.distance() * layout.dbu:.3f} um at "
          f"({box.center().x * layout.dbu:.1f}, {box.center().y * layout.dbu:.1f})")

if violations:
    print(f"FAIL TopMetal2 spacing: {len(violations)} {'violation' if len(violations) == 1 else 'violations'}")
    sys.exit(1)
print("PASS TopMetal2 spacing")
