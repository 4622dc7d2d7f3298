import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and removed, over the cells that it kept.")
parser.add_argument("released_def")
parser.add_argument("eco_def")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--margin", type=float, default=40.0, help="um around the changed cells")
parser.add_argument("--size", type=int, default=1200)
args = parser.parse_args()

for path in [args.released_def, args.eco_def] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))


# COMPONENTS
def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        found[name] = (master, float(x) / units, float(y) / units, orient)
    if not found:
        sys.exit(f"no placed components in {path}")
    return found


released = components(args.released_def)
patched = components(args.eco_def)
fill = re.compile(r"^sg13g2_(fill|decap)")
added = {name for name, cell in patched.items() if name not in released and not fill.match(cell[0])}
removed = {name for name, cell in released.items() if name not in patched and not fill.match(cell[0])}
if not added and not removed:
    sys.exit("no cell added or removed")


def box(cell):
    master, x, y, orient = cell
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


changed = db.DBox()
for name in added:
    changed += box(patched[name])
for name in removed:
    changed += box(released[name])
window = changed.enlarged(args.margin, args.margin)

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["kept", "macro", "removed", "added"], 1)}
for name, cell in patched.items():
    if name in added or fill.match(cell[0]):
        continue
    shape = box(cell)
    if shape.overlaps(window):
        kind = "macro" if cell[0].startswith("RM_") else "kept"
        top.shapes(layers[kind]).insert(shape)
for name in removed:
    top.shapes(layers["removed"]).insert(box(released[name]))
for name in added:
    top.shapes(layers["added"]).insert(box(patched[name]))

# PICTURE
# Kept cells in grey, SRAMs in light blue, removed cells in blue and added
# cells in red.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = {"kept": 0xb0b0b0, "macro": 0xc8dcf0, "removed": 0x2050ff, "added": 0xe02020}
for kind, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{kind}@1"
    props.source_layer_index = layer
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(window)
width = args.size
height = max(200, int(args.size * window.height() / window.width()))
view.save_image(args.png_file, width, height)
print(f"{len(added)} cells added, {len(removed)} removed, window {window.width():.0f} x {window.height():.0f} um at ({window.left:.0f}, {window.bottom:.0f})")
