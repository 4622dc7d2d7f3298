import argparse
import re

MODULE = re.compile(r"^module (\w+)\(.*?^endmodule\n", re.S | re.M)

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("resynthesized")
parser.add_argument("output")
parser.add_argument("--units", nargs="+", required=True)
arguments = parser.parse_args()

released = open(arguments.released).read()
resynthesized = open(arguments.resynthesized).read()
released_modules = {match.group(1): match.group(0) for match in MODULE.finditer(released)}
new_modules = {match.group(1): match.group(0) for match in MODULE.finditer(resynthesized)}

if set(released_modules) != set(new_modules):
    raise SystemExit(f"module sets differ: {sorted(set(released_modules) ^ set(new_modules))}")
missing = [unit for unit in arguments.units if unit not in new_modules]
if missing:
    raise SystemExit(f"no module {missing}")

# Units that the patch leaves alone keep the released netlist. Yosys numbers
# its internal names across the whole design, so a resynthesis maps even an
# unchanged unit differently, and the ECO would then have to prove the two
# mappings equal.
kept = []
with open(arguments.output, "w") as output:
    for match in MODULE.finditer(resynthesized):
        name = match.group(1)
        if name in arguments.units:
            output.write(match.group(0))
        else:
            output.write(released_modules[name])
            kept.append(name)
print(f"resynthesized: {' '.join(arguments.units)}; released: {' '.join(kept)}")
