import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LEVELS = {"rx_dsp": "designs/rx_dsp.json", "mahlab_rx": "design.json"}
DECODER = "tcm_dec"

# Cells that the flow's counted_cells leaves out, and pads and macros
NOT_COUNTED = re.compile(r"^sg13g2_(buf|dlygate|tiehi|tielo|fill|decap|antenna)")
NOT_LOGIC = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|RM_IHPSG13_)")
FLOP = re.compile(r"^sg13g2_s?df")
MUX = re.compile(r"^sg13g2_mux")

ADDERS = {"$add", "$sub", "$neg", "$alu", "$macc"}
COMPARATORS = {"$lt", "$le", "$gt", "$ge"}


def fail(message):
    sys.exit(f"size_breakdown: {message}")


def read_json(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as file:
        return json.load(file)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# MAPPED CELLS
def read_stat(path):
    modules = read_json(path).get("modules")
    if not modules:
        fail(f"{path} has no modules")
    return {plain(name): {plain(kind): count for kind, count in module["num_cells_by_type"].items()}
            for name, module in modules.items()}


def count_cells(cells, modules, blocks):
    counts = Counter()
    for kind, number in cells.items():
        if kind in modules or kind in blocks or NOT_LOGIC.match(kind):
            continue
        if not kind.startswith("sg13g2_"):
            fail(f"cell type {kind} is neither a kit cell nor a module")
        if NOT_COUNTED.match(kind):
            continue
        counts["cells"] += number
        if FLOP.match(kind):
            counts["flops"] += number
        elif MUX.match(kind):
            counts["muxes"] += number
    return counts


# OPERATORS
# A comparison with a constant becomes a few gates and is not counted. A
# product with a constant becomes shifts and adds, and counts as an adder.
def constant(bits):
    return all(bit in ("0", "1", "x", "z") for bit in bits)


def read_operators(path):
    operators = {}
    sizes = Counter()
    for name, module in read_json(path)["modules"].items():
        if "blackbox" in module.get("attributes", {}):
            continue
        found = Counter()
        for cell in module.get("cells", {}).values():
            kind = cell["type"]
            signals = not constant(cell["connections"].get("A", [])) and not constant(cell["connections"].get("B", []))
            if kind == "$mul" and signals:
                found["multipliers"] += 1
                widths = sorted((cell["parameters"]["A_WIDTH"], cell["parameters"]["B_WIDTH"]), reverse=True)
                sizes[(plain(name).split("$")[0], *widths)] += 1
            elif kind in ADDERS or kind == "$mul" or (kind in COMPARATORS and signals):
                found["adders"] += 1
        operators[plain(name)] = found
    return operators, sizes


# A module's instance path: a unit's from its instance, a submodule's from
# its name
def path_of(module, level, units):
    if module == level:
        return level
    if "$" in module:
        path = module.split("$", 1)[1]
    else:
        path = next((f"{level}.{name}" for name, unit in units.items() if unit == module), None)
    if path is None or path.split(".")[0] != level:
        fail(f"module {module} is not under {level}")
    return path


def unit_of(module, level, units):
    path = path_of(module, level, units).split(".")
    return units.get(path[1]) if len(path) > 1 else None


# The kept module nearest above a module of the RTL
def owner(module, kept, level, units):
    path = path_of(module, level, units)
    candidates = [name for name in kept if path == path_of(name, level, units) or path.startswith(path_of(name, level, units) + ".")]
    return max(candidates, key=lambda name: len(path_of(name, level, units)), default=None)


def instance_units(path, level):
    netlist = {plain(name): module for name, module in read_json(path)["modules"].items()}
    if level not in netlist:
        fail(f"{path} has no module {level}")
    units = {}
    for name, cell in netlist[level]["cells"].items():
        kind = plain(cell["type"])
        if "$" not in kind and kind in netlist and "blackbox" not in netlist[kind].get("attributes", {}):
            units[plain(name)] = kind
    return units


# TABLES
def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {item}" for item in row[1:]]
    return "\n".join(lines)


def figures(counts, bold=False):
    items = [counts["cells"], counts["flops"], counts["muxes"], counts["cells"] - counts["flops"] - counts["muxes"],
             counts["multipliers"], counts["adders"]]
    return [f"**{item:,}**" if bold else f"{item:,}" for item in items]


def rtl_commit():
    files = []
    for design in LEVELS.values():
        files += read_json(Path(design))["files"]
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *files],
                            capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", *files],
                             capture_output=True, text=True, check=True).stdout.strip()
    if not commit:
        fail("no commit holds the RTL")
    return commit + (" with uncommitted changes" if changed else "")


def unit_rows(level, flow, operators, units, blocks):
    unit_operators = {}
    for module, found in operators.items():
        unit = unit_of(module, level, units)
        unit_operators[unit] = unit_operators.get(unit, Counter()) + found

    counts = {}
    for module in flow:
        unit = None if module == level else module
        counts[unit] = count_cells(flow[module], flow, blocks) + unit_operators.get(unit, Counter())

    rows = []
    for unit, unit_counts in sorted(counts.items(), key=lambda item: (item[0] is None, -item[1]["cells"])):
        if unit_counts["cells"]:
            rows.append([f"``{unit}``" if unit else "level's own logic", f"``{level}``"] + figures(unit_counts))
    return rows, counts


def decoder_rows(level, mapped, operators, units, blocks, flow_counts):
    counts = {module: count_cells(cells, mapped, blocks) for module, cells in mapped.items()}
    nested = {}
    for module, found in operators.items():
        if unit_of(module, level, units) == DECODER:
            above = owner(module, counts, level, units)
            counts[above] += found
            if above != module:
                nested.setdefault(above.split("$")[0], Counter())[module.split("$")[0]] += 1

    parts = {}
    for module, module_counts in counts.items():
        if unit_of(module, level, units) == DECODER:
            part = parts.setdefault(module.split("$")[0], [0, Counter()])
            part[0] += 1
            part[1] += module_counts

    rows = []
    for name, (instances, part_counts) in sorted(parts.items(), key=lambda item: -item[1][1]["cells"]):
        label = f"``{name}``, own logic" if name == DECODER else f"``{name}``"
        inside = [f"{number} ``{kind}``" for kind, number in sorted(nested.get(name, {}).items())]
        if inside:
            label += f", {', '.join(inside)} inside"
        rows.append([label, str(instances)] + figures(part_counts))
    total = sum((part_counts for _, part_counts in parts.values()), Counter())
    rows.append(["total, submodules kept", ""] + figures(total, bold=True))
    rows.append([f"``{DECODER}`` in the flow netlist", "1"] + figures(flow_counts))
    return rows


def main():
    if len(sys.argv) != 2:
        fail("usage: size_breakdown.py BUILD_DIRECTORY")
    directory = Path(sys.argv[1])

    units_table = []
    decoder_table = []
    agreement_table = []
    sizes = Counter()
    both_levels = Counter()
    for level in LEVELS:
        flow = read_stat(directory / f"{level}.flow.json")
        mapped = read_stat(directory / f"{level}.mapped.json")
        operators, level_sizes = read_operators(directory / f"{level}.operators.json")
        units = instance_units(directory / f"{level}.operators.json", level)
        blocks = set(LEVELS) - {level}
        if level not in flow or level not in mapped:
            fail(f"{level} is not a module of its netlists")
        if set(flow) - {level} != set(units.values()):
            fail(f"the units of {level}'s flow netlist are not those of its RTL")

        rows, counts = unit_rows(level, flow, operators, units, blocks)
        total = sum(counts.values(), Counter())
        units_table += rows + [[f"total, ``{level}``", ""] + figures(total, bold=True)]
        both_levels += total
        sizes += level_sizes

        if DECODER in counts:
            decoder_table += decoder_rows(level, mapped, operators, units, blocks, counts[DECODER])

        mapped_cells = sum(count_cells(cells, mapped, blocks)["cells"] for cells in mapped.values())
        difference = 100.0 * (mapped_cells - total["cells"]) / total["cells"]
        agreement_table.append([f"``{level}``", f"{total['cells']:,}", f"{mapped_cells:,}", f"{difference:+.1f}%"])

    if not decoder_table:
        fail(f"no {DECODER} in the netlists")
    units_table.append(["both levels", ""] + figures(both_levels, bold=True))
    sizes_table = [[f"``{module}``", f"{a} x {b}", str(number)]
                   for (module, a, b), number in sorted(sizes.items(), key=lambda item: (item[0][0], -item[0][1], -item[0][2]))]

    header = ["cells", "flops", "muxes", "other logic", "multipliers", "adders"]
    print(f"Generated by scripts/size_breakdown.py (make size-breakdown) from the RTL at commit {rtl_commit()}.")
    print()
    print(table(["unit", "level"] + header, units_table, [18, 10, 8, 7, 7, 8, 10, 7]))
    print()
    print(table(["``tcm_dec`` part", "instances"] + header, decoder_table, [22, 9, 8, 7, 7, 8, 10, 7]))
    print()
    print(table(["module", "operand bits", "multipliers"], sizes_table, [20, 12, 12]))
    print()
    print(table(["level", "flow netlist", "breakdown synthesis", "difference"], agreement_table, [12, 12, 14, 10]))


if __name__ == "__main__":
    main()
