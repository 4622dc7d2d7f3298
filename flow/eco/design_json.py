import argparse
import json

# Points a design file of the patched copy at that copy, from the project's
# root, so that sign-off reads the patched RTL, bench and cases.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--root", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.source))


def moved(path):
    return f"{arguments.root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
for key in ("spec", "model"):
    design[key] = moved(design[key])

with open(arguments.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
