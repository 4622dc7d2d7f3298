import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--size", type=int, default=900)
args = parser.parse_args()

for path in [args.def_file] + args.lef:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")

# LEF/DEF READER
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(args.def_file, options, True)
view.max_hier()

# LAYERS
# Routing and supply layers in fixed colours; cell outlines in grey.
colours = {
    "OUTLINE": 0x909090,
    "Metal1": 0x2060ff,
    "Metal4": 0xc08000,
    "Metal5": 0xd02090,
    "TopMetal1": 0xe04040,
    "TopMetal2": 0x20a040,
}
layout = view.cellview(cellview).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    if base not in colours:
        continue
    if name != base and not name.endswith("PIN") and not name.endswith("OBS") and not name.endswith("SPNET"):
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.name}@1" if info.name else f"{info.layer}/{info.datatype}@1"
    props.source_layer_index = index
    props.fill_color = colours[base]
    props.frame_color = colours[base]
    props.dither_pattern = 1 if base == "OUTLINE" else 5
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(args.png_file, args.size, args.size)
