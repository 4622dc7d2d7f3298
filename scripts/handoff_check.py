import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
args = parser.parse_args()

CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
MODES = ["func", "shift", "bist"]
CHAINS = 8
EDGE_SEAL = (39, 0)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def view(level, name):
    path = os.path.join(args.handoff, level, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing view {level}/{name}")
        return None
    return path


def head(path, lines):
    with open(path, errors="replace") as handle:
        return [handle.readline() for _ in range(lines)]


# LAYOUTS
# The chip's GDS must hold the partition, the fill and a seal ring along the
# die edge: a cell with EdgeSeal shapes whose outline is the die's.
def check_gds(level, path, chip):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{level}/{os.path.basename(path)}: top cells {tops}, expected {level}")
        return
    if not chip:
        return
    top = layout.top_cell()
    children = {layout.cell(instance.cell_index).name: instance.cell_index for instance in top.each_inst()}
    if "rx_dsp" not in children:
        fail(f"{level}/{os.path.basename(path)}: no rx_dsp instance")
    if not any(name.startswith("FILL_") for name in children):
        fail(f"{level}/{os.path.basename(path)}: no fill cells")
    seal_layer = layout.find_layer(*EDGE_SEAL)
    seal_rings = []
    if seal_layer is not None:
        for name, index in children.items():
            cell = layout.cell(index)
            if not cell.bbox_per_layer(seal_layer).empty() and cell.bbox() == top.bbox():
                seal_rings.append(name)
    if not seal_rings:
        fail(f"{level}/{os.path.basename(path)}: no seal ring, no cell with EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]} along the die edge")
    else:
        print(f"{level}/{os.path.basename(path)}: seal ring {seal_rings[0]}, die {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")


# NETLISTS AND ABSTRACTS
def check_netlist(level, path):
    pattern = re.compile(rf"^\s*module\s+{level}\b")
    with open(path, errors="replace") as handle:
        if not any(pattern.match(line) for line in handle):
            fail(f"{level}/{os.path.basename(path)}: no module {level}")


def check_lef(level, path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(rf"^MACRO {level}\s*$", text, re.M) or not re.search(rf"^END {level}\s*$", text, re.M):
        fail(f"{level}/{os.path.basename(path)}: no MACRO {level}")


def check_liberty(level, corner, path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
        fail(f"{level}/{os.path.basename(path)}: not the library {level}_{corner}")
    if not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
        fail(f"{level}/{os.path.basename(path)}: no cell {level}")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    if not voltage or abs(float(voltage.group(1)) - CORNERS[corner]) > 1e-3:
        fail(f"{level}/{os.path.basename(path)}: nominal voltage {voltage.group(1) if voltage else 'missing'}, expected {CORNERS[corner]}")


# PARASITICS
# Each corner's SPEF scales the capacitance unit of the extraction.
def spef_capacitance_unit(level, path):
    lines = head(path, 40)
    if not any(line.strip() == f'*DESIGN "{level}"' for line in lines):
        fail(f"{level}/{os.path.basename(path)}: not the SPEF of {level}")
    for line in lines:
        match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)\s*$", line.strip())
        if match:
            return float(match.group(1)) * (1e-12 if match.group(2) == "PF" else 1e-15)
    fail(f"{level}/{os.path.basename(path)}: no *C_UNIT line")
    return None


def check_spef(level, paths):
    units = {corner: spef_capacitance_unit(level, path) for corner, path in paths.items()}
    if None in units.values() or "typ" not in units:
        return
    for corner, unit in units.items():
        scale = unit / units["typ"]
        if abs(scale - CAPACITANCE_SCALE[corner]) > 1e-3:
            fail(f"{level}/{os.path.basename(paths[corner])}: capacitance {scale:.3f} times typical, expected {CAPACITANCE_SCALE[corner]:.2f}")


# CONSTRAINTS
# A mode's SDC stands alone: the common file is in it, and anything else it
# sources is installed outside the hand-off.
def check_sdc(level, path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("create_clock") for line in lines):
        fail(f"{level}/{os.path.basename(path)}: no create_clock")
    for line in lines:
        match = re.match(r"^\s*source\s+(\S+)", line)
        if not match:
            continue
        sourced = match.group(1)
        if not os.path.isabs(sourced):
            fail(f"{level}/{os.path.basename(path)}: sources {sourced}, which the hand-off does not hold")
        elif not os.path.isfile(sourced):
            fail(f"{level}/{os.path.basename(path)}: sources {sourced}, which is not installed")
        else:
            print(f"{level}/{os.path.basename(path)}: sources {sourced} from the installation")


# SCAN CHAINS
def check_chains(level, path):
    chains = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{level}/{os.path.basename(path)}: unreadable line {line.strip()}")
                return
            chains.setdefault(fields[0], []).append(fields[2])
    if sorted(chains) != [str(chain) for chain in range(CHAINS)]:
        fail(f"{level}/{os.path.basename(path)}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    flops = [kinds.count("flop") for kinds in chains.values()]
    if flops:
        print(f"{level}/{os.path.basename(path)}: {len(chains)} chains, {min(flops)} to {max(flops)} flops")


# VIEWS
for level in ("rx_dsp", "mahlab_rx"):
    path = view(level, f"{level}.gds")
    if path:
        check_gds(level, path, chip=(level == "mahlab_rx"))
    path = view(level, f"{level}.v")
    if path:
        check_netlist(level, path)
    spefs = {}
    for corner in CORNERS:
        path = view(level, f"{level}_{corner}.spef")
        if path:
            spefs[corner] = path
    check_spef(level, spefs)
    for mode in MODES:
        path = view(level, f"{level}.{mode}.sdc")
        if path:
            check_sdc(level, path)
    path = view(level, f"{level}.scan_chains")
    if path:
        check_chains(level, path)

path = view("rx_dsp", "rx_dsp.lef")
if path:
    check_lef("rx_dsp", path)
for corner in CORNERS:
    path = view("rx_dsp", f"rx_dsp_{corner}.lib")
    if path:
        check_liberty("rx_dsp", corner, path)

if failures:
    print(f"FAIL hand-off: {len(failures)} problems")
    sys.exit(1)
print(f"PASS hand-off: {args.handoff}")
