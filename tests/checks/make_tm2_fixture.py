import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--gap", type=float, required=True, help="um between the two lines")
parser.add_argument("--length", type=float, default=100.0, help="um of the second line beside the first")
arguments = parser.parse_args()

# Two 10 um wide TopMetal2 lines (134/0 in the kit's layer table), the first
# 100 um long and the second beside it over the given length
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_fixture")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
top.shapes(metal).insert(db.DBox(0.0, 10.0 + arguments.gap, arguments.length, 20.0 + arguments.gap))
layout.write(arguments.output)
