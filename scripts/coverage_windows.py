import argparse
import os
import re
import sys
import time
from pathlib import Path

import numpy


def fail(message):
    print(f"coverage_windows: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("missing tool: the klayout Python module (run with $PYTHON_EXE)")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer", action="append", default=[], help="kit layer name, such as Metal2")
parser.add_argument("--window", type=float, default=800.0, help="window side in um")
parser.add_argument("--step", type=float, default=25.0, help="window step in um; also the tile side")
parser.add_argument("--area", nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                    help="area to measure in um; default: the top cell's boundary (prBoundary), else its box")
parser.add_argument("--minimum", type=float, help="lowest allowed coverage in percent")
parser.add_argument("--maximum", type=float, help="highest allowed coverage in percent")
parser.add_argument("--map", help="write each layer's tile coverage to this file (NumPy .npz)")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

# KIT LAYERS
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
layer_table = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
for path in (layer_table, Path(arguments.gds)):
    if not path.is_file():
        fail(f"missing input: {path}")
layer_text = layer_table.read_text()


def kit_layer(name):
    found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)</source>", layer_text)
    if found is None:
        fail(f"{name} not in {layer_table}")
    return int(found.group(1)), int(found.group(2))


if not arguments.layer:
    fail("no --layer given")

# LAYOUT
started = time.time()
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu

if arguments.area:
    left, bottom, right, top_edge = arguments.area
else:
    boundary = top.dbbox(layout.layer(*kit_layer("prBoundary.drawing")))
    if boundary.empty():
        boundary = top.dbbox()
    left, bottom, right, top_edge = boundary.left, boundary.bottom, boundary.right, boundary.top

# Windows slide by whole tiles, so the area must hold a whole number of
# tiles and the window a whole number of steps.
step = arguments.step
columns = round((right - left) / step)
rows = round((top_edge - bottom) / step)
span = round(arguments.window / step)
if abs(columns * step - (right - left)) > 1e-6 or abs(rows * step - (top_edge - bottom)) > 1e-6:
    fail(f"area {right - left:.3f} x {top_edge - bottom:.3f} um is not a whole number of {step} um tiles")
if abs(span * step - arguments.window) > 1e-6:
    fail(f"window {arguments.window} um is not a whole number of {step} um steps")
if span > columns or span > rows:
    fail(f"window {arguments.window} um is larger than the area")


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.area = numpy.full((rows, columns), numpy.nan)

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area[iy, ix] = value * dbu * dbu


# TILE COVERAGE
# Drawn metal and fill count, slits do not; pin shapes lie on their drawn wires.
maps = {}
failed = []
print(f"{'layer':10s} {'overall':>8s} {'lowest':>8s} {'at (um)':>18s} {'highest':>8s} {'at (um)':>18s} {'below':>6s} {'above':>6s}")
for name in arguments.layer:
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = dbu
    processor.tile_size(step, step)
    processor.tile_origin(left, bottom)
    processor.tiles(columns, rows)
    for purpose, variable in (("drawing", "drawn"), ("filler", "fill"), ("slit", "slit")):
        processor.input(variable, layout, top.cell_index(), layout.layer(*kit_layer(f"{name}.{purpose}")))
    tiles = Tiles()
    processor.output("tiles", tiles)
    processor.queue("_output(tiles, ((drawn + fill) - slit).area(_tile.bbox))")
    processor.execute(f"coverage of {name}")
    if numpy.isnan(tiles.area).any():
        fail(f"{name}: {numpy.isnan(tiles.area).sum()} tiles were not measured")
    maps[name] = tiles.area / (step * step)

    # Window sums from the running sum over rows and columns
    summed = numpy.zeros((rows + 1, columns + 1))
    summed[1:, 1:] = tiles.area.cumsum(0).cumsum(1)
    windows = summed[span:, span:] - summed[:-span, span:] - summed[span:, :-span] + summed[:-span, :-span]
    coverage = 100.0 * windows / (arguments.window * arguments.window)
    low = numpy.unravel_index(coverage.argmin(), coverage.shape)
    high = numpy.unravel_index(coverage.argmax(), coverage.shape)
    below = int((coverage < arguments.minimum).sum()) if arguments.minimum is not None else 0
    above = int((coverage > arguments.maximum).sum()) if arguments.maximum is not None else 0
    at_low = f"({left + low[1] * step:.0f}, {bottom + low[0] * step:.0f})"
    at_high = f"({left + high[1] * step:.0f}, {bottom + high[0] * step:.0f})"
    overall = 100.0 * tiles.area.sum() / ((right - left) * (top_edge - bottom))
    print(f"{name:10s} {overall:7.2f}% {coverage.min():7.2f}% {at_low:>18s} {coverage.max():7.2f}% {at_high:>18s} {below:6d} {above:6d}")
    if below or above:
        failed.append(name)

if arguments.map:
    numpy.savez_compressed(arguments.map, left=left, bottom=bottom, step=step, **maps)
print(f"{columns - span + 1} x {rows - span + 1} windows of {arguments.window:.0f} um at a {step:.0f} um step, "
      f"measured in {time.time() - started:.0f} s")
if failed:
    fail(f"coverage outside the limits on {', '.join(failed)}")
