import argparse
import re
import sys

# SAIF READING
# The simulator writes one NET line for each bit of each signal, inside
# INSTANCE blocks. Its counts start when the dump is opened, and its
# DURATION runs from time zero, so densities and duties are taken over the
# window given here.
INSTANCE = re.compile(r"\(INSTANCE\s+(\S+)$")
BIT = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r'\((SAIFILE|SAIFVERSION "[^"]*"|DIRECTION "[^"]*"|PROGRAM_NAME "[^"]*"|DIVIDER \S* ?)\)?$')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    timescale_ps = None
    duration = None
    scopes = []
    in_net = False
    bits = {}
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = INSTANCE.match(text)
            if match:
                scopes.append(unescape(match.group(1)))
                continue
            if text == "(NET":
                in_net = True
                continue
            if text == ")":
                if in_net:
                    in_net = False
                elif scopes:
                    scopes.pop()
                continue
            if in_net:
                match = BIT.match(text)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {text}")
                if scopes[:len(scope)] == scope:
                    name = ".".join(scopes[len(scope):] + [unescape(match.group(1))])
                    bits[name] = (int(match.group(3)), int(match.group(7)))
                continue
            match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
            if match:
                timescale_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3,
                                                       "ps": 1.0, "fs": 1e-3}[match.group(2)]
                continue
            match = re.fullmatch(r"\(DURATION\s+(\d+)\)", text)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER.fullmatch(text):
                continue
            raise ValueError(f"{path}: unparsed line: {text}")
    if timescale_ps is None or duration is None:
        raise ValueError(f"{path}: no TIMESCALE or DURATION")
    if not bits:
        raise ValueError(f"{path}: no signal under {'/'.join(scope)}")
    return bits, duration * timescale_ps / 1000.0, timescale_ps


# NETLISTS
# The flattened chip names each cell pin's wire INSTANCE.PIN under the
# instance path of its level, so a dumped name is split at its last dot and
# kept when the instance is one of that level's netlist. A port of a lower
# level is a pin of its instance at the level above.
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;")


def read_netlist(path):
    instances = set()
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match:
                msb, lsb, name = match.groups()
                name = name.lstrip("\\")
                if msb is None:
                    ports.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "wire", "assign"):
                instances.add(match.group(2).lstrip("\\"))
    if not instances or not ports:
        raise ValueError(f"{path}: no instances or no ports")
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("table")
    parser.add_argument("--scope", required=True, help="SAIF instance path of the chip, with / between levels")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="LEVEL=PREFIX=FILE: a level, its instance path in the chip and its netlist")
    args = parser.parse_args()

    window_ns = args.end_ns - args.start_ns
    try:
        if window_ns <= 0.0:
            raise ValueError(f"empty window {args.start_ns} to {args.end_ns} ns")
        bits, duration_ns, timescale_ps = read_saif(args.saif, args.scope.split("/"))
        if abs(duration_ns - args.end_ns) > 1.0:
            raise ValueError(f"{args.saif}: the dump ends at {duration_ns:.1f} ns, not at {args.end_ns:.1f} ns")
        levels = []
        for item in args.netlist:
            level, prefix, path = item.split("=", 2)
            levels.append((level, prefix, *read_netlist(path)))
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    ports_at = {prefix: ports for _, prefix, _, ports in levels if prefix}

    written = {level: 0 for level, _, _, _ in levels}
    window_ps = window_ns * 1000.0 / timescale_ps
    with open(args.table, "w") as table:
        table.write(f"window_ns {window_ns:.3f}\n")
        for name, (high, toggles) in bits.items():
            if high > window_ps * 1.000001:
                print(f"error: {name} is high for longer than the window")
                return 1
            head, _, pin = name.rpartition(".")
            for level, prefix, instances, _ in levels:
                if prefix and not head.startswith(prefix + "."):
                    continue
                instance = head[len(prefix) + 1:] if prefix else head
                if instance in ports_at and pin not in ports_at[instance]:
                    continue
                if instance in instances:
                    table.write(f"{level}\t{instance}\t{pin}\t{toggles / window_ns:.6g}\t{high / window_ps:.6g}\n")
                    written[level] += 1
    for level, count in written.items():
        print(f"{args.table}: {level} {count} pins over {window_ns:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
