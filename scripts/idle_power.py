import argparse
import re
import sys

# VCD READING
# Each bit's toggles and time high over the dump, which covers exactly one
# window. The values dumped at the start set the initial state and count as
# no toggle.
VAR_LINE = re.compile(r"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


class Bit:
    __slots__ = ("toggles", "high", "rose", "value")

    def __init__(self):
        self.toggles = 0
        self.high = 0
        self.rose = 0
        self.value = 0


def read_vcd(path, scope):
    scopes = []
    variables = {}
    timescale_ps = None
    in_timescale = False
    header = True
    start = None
    now = 0
    initial = True

    with open(path) as vcd:
        for line in vcd:
            if header:
                words = line.split()
                if not words:
                    continue
                if in_timescale or words[0] == "$timescale":
                    in_timescale = "$end" not in words
                    text = " ".join(word for word in words if word not in ("$timescale", "$end"))
                    if text:
                        timescale_ps = timescale(text)
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    match = VAR_LINE.match(line.strip())
                    if not match:
                        raise ValueError(f"{path}: unparsed variable: {line.strip()}")
                    kind, width, code, name, msb, lsb = match.groups()
                    full = ".".join(scopes + [name])
                    if not full.startswith(scope + ".") or kind in ("real", "realtime", "event"):
                        continue
                    full = full[len(scope) + 1:]
                    width = int(width)
                    if msb is None:
                        indices = [None] if width == 1 else list(range(width - 1, -1, -1))
                    elif lsb is None:
                        indices = [int(msb)]
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        indices = list(range(int(msb), int(lsb) + step, step))
                    if len(indices) != width:
                        raise ValueError(f"{path}: width and range differ: {line.strip()}")
                    entry = variables.setdefault(code, {"names": [], "bits": [Bit() for _ in range(width)]})
                    entry["names"].append((full, indices))
                elif words[0] == "$enddefinitions":
                    header = False
                    if timescale_ps is None:
                        raise ValueError(f"{path}: no timescale")
                    if not variables:
                        raise ValueError(f"{path}: no variable under {scope}")
                continue

            if line[0] == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                elif now > start:
                    initial = False
                continue
            kind = line[0]
            if kind in "01xzXZ":
                change(variables, line[1:].strip(), kind, now, initial)
            elif kind in "bB":
                value, code = line[1:].split()
                change(variables, code, value, now, initial)
            elif kind in "rR":
                continue
            elif line.startswith("$"):
                continue
            elif line.strip():
                raise ValueError(f"{path}: unparsed line: {line.strip()}")

    if start is None or now <= start:
        raise ValueError(f"{path}: no time passes in the dump")
    for entry in variables.values():
        for bit in entry["bits"]:
            if bit.value:
                bit.high += now - bit.rose
    return variables, (now - start) * timescale_ps / 1000.0, timescale_ps


def timescale(text):
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.strip())
    if not match:
        raise ValueError(f"unparsed timescale: {text}")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * scale


def change(variables, code, value, now, initial):
    entry = variables.get(code)
    if entry is None:
        return
    bits = entry["bits"]
    value = value.lower().replace("x", "0").replace("z", "0")
    value = value.rjust(len(bits), "0")[-len(bits):]
    for position, character in enumerate(value):
        level = 1 if character == "1" else 0
        bit = bits[position]
        if level == bit.value and not initial:
            continue
        if initial:
            bit.value = level
            bit.rose = now
            continue
        bit.toggles += 1
        if level:
            bit.rose = now
        else:
            bit.high += now - bit.rose
        bit.value = level


# NAMES
# Synthesis names a register array's flops in one of several ways: by word
# and bit, as one flat vector with element 0 at the top, as that vector
# under word 0, or, for two dimensions, by first index with the rest flat.
# Each array takes the naming under which the netlists hold the most of its
# flops. Element indices come last in the dumped name.
ELEMENT = re.compile(r"^(.*?)((?:\[\d+\])+)$")
REGISTER = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(")


def netlist_registers(netlists):
    registers = set()
    for item in netlists:
        prefix, _, path = item.rpartition("=")
        with open(path) as netlist:
            for line in netlist:
                match = REGISTER.match(line)
                if not match or "$_" not in match.group(1):
                    continue
                name = match.group(1).lstrip("\\").split("$_")[0]
                registers.add(prefix + name.replace("/", "."))
    if not registers:
        raise ValueError("no registers in the netlists")
    return registers


def array_forms(base, elements, sizes, width, index):
    count = 1
    linear = 0
    for element, size in zip(elements, sizes):
        count *= size
        linear = linear * size + element
    flat = (count - 1 - linear) * width + index
    forms = {
        "natural": base + "".join(f"[{element}]" for element in elements) + f"[{index}]",
        "flat": f"{base}[{flat}]",
        "word": f"{base}[0][{flat}]",
    }
    if len(sizes) == 2:
        forms["rows"] = f"{base}[{elements[0]}][{(sizes[1] - 1 - elements[1]) * width + index}]"
    return forms


def array_dimensions(variables):
    sizes = {}
    for entry in variables.values():
        for full, _ in entry["names"]:
            match = ELEMENT.match(full)
            if not match:
                continue
            elements = [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
            known = sizes.setdefault(match.group(1), [0] * len(elements))
            if len(known) != len(elements):
                continue
            for position, element in enumerate(elements):
                known[position] = max(known[position], element + 1)
    return sizes


def activity_names(variables, registers):
    dimensions = array_dimensions(variables)
    plain = []
    arrays = {}
    for entry in variables.values():
        for full, indices in entry["names"]:
            match = ELEMENT.match(full)
            base = match.group(1) if match else None
            for index, bit in zip(indices, entry["bits"]):
                if base in dimensions and index is not None:
                    elements = [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
                    if len(elements) == len(dimensions[base]):
                        forms = array_forms(base, elements, dimensions[base], len(indices), index)
                        arrays.setdefault(base, []).append((forms, bit))
                        continue
                plain.append((full if index is None else f"{full}[{index}]", bit))

    for base, bits in arrays.items():
        scores = {}
        for form in bits[0][0]:
            scores[form] = sum(1 for forms, _ in bits if forms.get(form) in registers)
        best = max(scores, key=lambda form: (scores[form], form == "natural"))
        plain.extend((forms[best], bit) for forms, bit in bits)
    return plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("table")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="PREFIX=FILE, the instance path of the netlist's top in the chip and its file")
    args = parser.parse_args()

    try:
        variables, duration_ns, timescale_ps = read_vcd(args.vcd, args.scope)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    if abs(duration_ns - args.window_ns) > 1.0:
        print(f"error: the dump covers {duration_ns:.1f} ns, the window {args.window_ns:.1f} ns")
        return 1

    try:
        registers = netlist_registers(args.netlist)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    names = activity_names(variables, registers)
    known = {name for name, _ in names}
    traced = sum(1 for register in registers if register in known)

    written = 0
    with open(args.table, "w") as table:
        table.write(f"window_ns {duration_ns:.3f}\n")
        for name, bit in names:
            density = bit.toggles / duration_ns
            duty = bit.high * timescale_ps / 1000.0 / duration_ns
            table.write(f"{name} {density:.6g} {duty:.6g}\n")
            written += 1
    print(f"{args.table}: {written} names over {duration_ns:.1f} ns, "
          f"{traced} of {len(registers)} netlist registers among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
