import argparse
import json
import os
import re
import sys
import time
from pathlib import Path


def fail(message):
    print(f"chip_fill: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("missing tool: the klayout Python module (run with $PYTHON_EXE)")

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--block", action="append", default=[], help="hardened block that owns every layer below TopMetal2 under its outline")
arguments = parser.parse_args()

# KIT TABLES
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
layer_table = tech / "sg13g2.lyp"
rule_table = tech / "drc" / "rule_decks" / "sg13g2_tech_default.json"
for path in (layer_table, rule_table, Path(arguments.input)):
    if not path.is_file():
        fail(f"missing input: {path}")
layer_text = layer_table.read_text()
rules = json.loads(rule_table.read_text())["drc_rules"]


def kit_layer(name):
    found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)</source>", layer_text)
    if found is None:
        fail(f"{name} not in {layer_table}")
    return int(found.group(1)), int(found.group(2))


def rule(name):
    if name not in rules:
        fail(f"{name} not in {rule_table}")
    return float(rules[name])


# LAYOUT
started = time.time()
layout = db.Layout()
layout.read(arguments.input)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.input} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu


def nm(microns):
    return round(microns / dbu)


def index(name):
    return layout.layer(*kit_layer(name))


def shapes(name, skipped=()):
    found = top.begin_shapes_rec(index(name))
    if skipped:
        found.unselect_cells(list(skipped))
    return db.Region(found)


def box(left, bottom, right, top_edge):
    return db.Box(nm(left), nm(bottom), nm(right), nm(top_edge))


# FILL AREA
# Fill stays inside the seal ring, as far from it as the kit wants Activ to be.
seal = shapes("EdgeSeal.drawing").merged()
if seal.is_empty():
    fail(f"{arguments.input} has no seal ring (EdgeSeal)")
inside = seal.holes().merged().sized(-nm(rule("Seal_b")))
pads = shapes("dfpad.drawing").merged().sized(nm(rule("Pad_d1R")))

blocks = []
for name in arguments.block:
    if not layout.has_cell(name):
        fail(f"{arguments.input} has no block {name}")
    blocks.append(layout.cell(name).cell_index())
block_outlines = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell_index in blocks])
if len(blocks) and block_outlines.is_empty():
    fail(f"no block of {', '.join(arguments.block)} is placed in {top.name}")

# Every cell with a device layer keeps its whole outline free of Activ and
# GatPoly fill; the seal ring is the one such cell that is skipped.
device_layers = [index(name) for name in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "NWell.drawing", "pSD.drawing")]
seal_layer = index("EdgeSeal.drawing")
device_cells = set()
for cell in layout.each_cell():
    if cell.bbox(seal_layer).empty() and any(not cell.bbox(layer).empty() for layer in device_layers):
        device_cells.add(cell.cell_index())
cell_outlines = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell_index in device_cells]).merged()


def fill(name, pattern, pitch_x, pitch_y, region):
    """Place the pattern cell on a grid from the origin wherever its box fits; return the boxes placed."""
    cell = layout.create_cell(name)
    for layer, shape in pattern:
        cell.shapes(layer).insert(shape)
    footprint = cell.bbox()
    holder = layout.create_cell(f"{name}_ARRAY")
    holder.fill_region(region, cell.cell_index(), footprint, db.Vector(nm(pitch_x), 0), db.Vector(0, nm(pitch_y)), db.Point(0, 0))
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    placed = db.Region()
    for instance in holder.each_inst():
        for trans in instance.cell_inst.each_trans():
            placed.insert(footprint.transformed(trans))
    return placed


report = []

# ACTIV AND GATPOLY
# One tile on a 5 um grid: a 3.4 um Activ square crossed by a GatPoly bar
# that overhangs it by 0.35 um at either end (the end cap of GFil.j) and
# leaves 0.2 um of Activ above and below.
activ_fill = index("Activ.filler")
poly_fill = index("GatPoly.filler")
front_space = rule("GFil_d")
keepout = cell_outlines.sized(nm(front_space)) + pads
for name in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "pSD.drawing", "nSD.block", "SalBlock.drawing", "NWell.drawing", "nBuLay.drawing"):
    keepout += shapes(name, device_cells).sized(nm(front_space))
keepout += shapes("PWell.block", device_cells).sized(nm(rule("AFil_i")))
keepout += shapes("TRANS.drawing").sized(nm(rule("GFil_f")))
keepout += shapes("Activ.filler").sized(nm(rule("AFil_b")))
keepout += shapes("GatPoly.filler").sized(nm(rule("GFil_c")))
keepout += shapes("Activ.nofill") + shapes("GatPoly.nofill")
tile = [(activ_fill, box(0.8, 0.8, 4.2, 4.2)), (poly_fill, box(0.45, 1.0, 4.55, 4.0))]
placed = fill("FILL_ACTIV_GATPOLY", tile, 5.0, 5.0, inside - keepout)
report.append(("Activ", placed.count(), placed.count() * 3.4 * 3.4))
report.append(("GatPoly", placed.count(), placed.count() * 4.1 * 3.0))

# METAL1 TO METAL5
# Squares of 4 um, and 2 um squares where the large ones do not fit. The
# block keeps these layers, so its outline counts as drawn metal.
for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    skipped = blocks
    drawn = shapes(f"{metal}.drawing", skipped) + shapes(f"{metal}.pin", skipped) + block_outlines
    keepout = drawn.sized(nm(rule("MFil_c"))) + pads
    keepout += shapes(f"{metal}.filler", skipped).sized(nm(rule("MFil_b")))
    keepout += shapes(f"{metal}.nofill") + shapes(f"{metal}.slit") + shapes("NoMetFiller.drawing")
    keepout += shapes("TRANS.drawing").sized(nm(rule("MFil_d")))
    layer = index(f"{metal}.filler")
    space = rule("MFil_b")
    large = fill(f"FILL_{metal.upper()}", [(layer, box(0, 0, 4.0, 4.0))], 4.0 + space, 4.0 + space, inside - keepout)
    small_size = rule("MFil_a1")
    small = fill(f"FILL_{metal.upper()}_SMALL", [(layer, box(0, 0, small_size, small_size))], small_size + space, small_size + space,
                 inside - keepout - large.sized(nm(space)))
    report.append((metal, large.count() + small.count(), large.count() * 16.0 + small.count() * small_size**2))

# TOPMETAL1 AND TOPMETAL2
# The kit's own pattern of 5 x 10 um. It keeps 3.05 um, not the rule's 3.0,
# because its generator found the exact value unsafe. The block has no
# TopMetal2, so the top fills that layer over it, clear of the block's own
# TopMetal2 fill.
for metal in ("TopMetal1", "TopMetal2"):
    owned = metal != "TopMetal2"
    skipped = blocks if owned else []
    prefix = "TM1" if metal == "TopMetal1" else "TM2"
    space = rule(f"{prefix}Fil_b") + 0.05
    drawn = shapes(f"{metal}.drawing", skipped) + shapes(f"{metal}.pin", skipped)
    if owned:
        drawn += block_outlines
    keepout = drawn.sized(nm(rule(f"{prefix}Fil_c") + 0.05)) + pads
    keepout += shapes(f"{metal}.filler", skipped).sized(nm(space))
    keepout += shapes(f"{metal}.nofill") + shapes(f"{metal}.slit") + shapes("NoMetFiller.drawing")
    keepout += shapes("TRANS.drawing").sized(nm(rule(f"{prefix}Fil_d")))
    layer = index(f"{metal}.filler")
    placed = fill(f"FILL_{metal.upper()}", [(layer, box(0, 0, 5.0, 10.0))], 5.0 + space, 10.0 + space, inside - keepout)
    report.append((metal, placed.count(), placed.count() * 50.0))

# OUTPUT
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(arguments.output, options)
for metal, count, area in report:
    print(f"{metal:10s} {count:9d} shapes {area / 1e6:8.4f} mm2")
print(f"filled {top.name} in {time.time() - started:.0f} s")
