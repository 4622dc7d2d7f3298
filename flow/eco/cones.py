import argparse
import random
import fnmatch
import re
import sys

# NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[()\[\],;.=:{}]|'[^ ,;)]*|\d+")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for token in TOKEN.findall(text):
        # An escaped name keeps its brackets as characters, which the
        # database writes with a backslash before each.
        if token.startswith("\\"):
            yield token[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield token


def read_netlist(path):
    """Flat structural Verilog as written by OpenROAD: instances, ports and aliases."""
    stream = list(tokens(open(path).read()))
    instances = {}
    ports = {}
    aliases = []
    position = 0

    def bus(range_token, name):
        high, low = (int(value) for value in range_token[1:-1].split(":"))
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position].startswith("["):
                width = stream[position]
                position += 1
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    if token != "wire":
                        for bit in bus(width, name) if width else [name]:
                            ports[bit] = token
                position += 1
        elif token == "assign":
            aliases.append((stream[position + 1], stream[position + 3]))
            position += 4
        elif token in ("module", "endmodule"):
            while token == "module" and stream[position] != ";":
                position += 1
        elif stream[position + 1] not in ("(", ";") and stream[position + 2] == "(":
            master, name = token, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == "{":
                        bits = []
                        position += 1
                        while stream[position] != "}":
                            if stream[position] != ",":
                                bits.append(stream[position])
                            position += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                        position += 2
                    elif stream[position] != ")":
                        pins[pin] = stream[position]
                        position += 2
                    else:
                        position += 1
                else:
                    position += 1
            instances[name] = (master, pins)
        position += 1
    return instances, ports, aliases


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(liberty_paths):
    """Each cell's output functions from Liberty, as Python expressions."""
    functions = {}
    for path in liberty_paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


# GRAPH
class Design:
    def __init__(self, path, directions):
        self.instances, self.ports, aliases = read_netlist(path)
        self.directions = directions
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                direction = self.pin_direction(master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.driver[net] = (None, port)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_direction(self, master, pin):
        bare = re.sub(r"\[\d+\]$", "", pin)
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f"no LEF for {master}")
        if pin in table:
            return table[pin]
        if bare in table:
            return table[bare]
        raise SystemExit(f"no pin {pin} on {master}")

    def is_boundary(self, name):
        master = self.instances[name][0]
        return not COMBINATIONAL.match(master)

    def input_pins(self, name):
        master, pins = self.instances[name]
        return [(pin, self.find(net)) for pin, net in pins.items() if self.pin_direction(master, pin) != "OUTPUT"]


# Sequential cells, latches, clock gates and macros bound a cone; every
# other kit cell is combinational.
COMBINATIONAL = re.compile(r"^sg13g2_(?!s?df|dl(?!ygate)|lgcp|slgcp|sighold|antenna|fill|decap)")


def leaf_of(design, net):
    name, pin = design.driver.get(net, (None, None))
    if pin is None:
        return f"undriven:{net}"
    if name is None:
        return f"port:{pin}"
    return f"cell:{name}/{pin}"


def signatures(design):
    """Each net's support: the cone's leaves, as a frozenset."""
    memo = {}
    sys.setrecursionlimit(100000)

    def support(net):
        if net in memo:
            return memo[net]
        name, pin = design.driver.get(net, (None, None))
        if name is None or design.is_boundary(name):
            memo[net] = frozenset([leaf_of(design, net)])
            return memo[net]
        memo[net] = frozenset()
        inputs = design.input_pins(name)
        if not inputs:
            result = frozenset([f"constant:{design.instances[name][0]}"])
        else:
            result = frozenset().union(*(support(input_net) for _, input_net in inputs))
        memo[net] = result
        return result

    return support


# Random simulation: every leaf takes the same random word in both designs,
# so that nets with the same function read the same word. Half the bits are
# unbiased and the rest lean to 0 or 1 (1/8, 7/8, 1/32, 31/32), since a
# wide AND or OR reads one value on nearly every unbiased pattern: with 256
# unbiased bits two read-data terms passed for equal and were not.
SEGMENT = 1024
WIDTH = 8 * SEGMENT
MASK = (1 << WIDTH) - 1


def biased_bits(generator, ones):
    """SEGMENT bits that are 1 with probability ones (1/2, 1/8, 7/8, 1/32, 31/32)."""
    depth = {0.5: 1, 0.125: 3, 0.875: 3, 0.03125: 5, 0.96875: 5}[ones]
    words = [generator.getrandbits(SEGMENT) for _ in range(depth)]
    result = words[0]
    for word in words[1:]:
        result = result & word if ones < 0.5 else result | word
    return result


def simulation(design, functions):
    memo = {}

    def leaf_word(leaf):
        generator = random.Random(leaf)
        word = 0
        for index, ones in enumerate([0.5, 0.5, 0.5, 0.5, 0.125, 0.875, 0.03125, 0.96875]):
            word |= biased_bits(generator, ones) << (index * SEGMENT)
        return word

    def word(net):
        if net in memo:
            return memo[net]
        name, pin = design.driver.get(net, (None, None))
        if name is None or design.is_boundary(name):
            memo[net] = leaf_word(leaf_of(design, net))
            return memo[net]
        master, pins = design.instances[name]
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            raise SystemExit(f"no function for {master}/{pin}")
        values = {input_pin: word(input_net) for input_pin, input_net in design.input_pins(name)}
        if expression.strip() == "1":
            result = MASK
        else:
            result = eval(expression, {"__builtins__": {}}, values) & MASK
        memo[net] = result
        return result

    return word


def endpoints(design):
    """Inputs of boundary cells and output ports, each with its net."""
    found = {}
    for name in design.instances:
        if design.is_boundary(name):
            for pin, net in design.input_pins(name):
                found[f"cell:{name}/{pin}"] = net
    for port, direction in design.ports.items():
        if direction == "output":
            found[f"port:{port}"] = design.find(port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="flat netlist of the routed partition")
    parser.add_argument("--patched", required=True, help="flat netlist of the resynthesized RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that the back end rewires, not compared")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    released = Design(arguments.released, directions)
    patched = Design(arguments.patched, directions)
    functions = read_functions(arguments.liberty)
    released_support = signatures(released)
    patched_support = signatures(patched)

    # Released boundary cells that the patched netlist lacks would mean that
    # the patch removes registers, which this stage does not do. The scan
    # pins of the released flops have no counterpart and are not compared.
    released_boundary = {name for name in released.instances if released.is_boundary(name)}
    patched_boundary = {name for name in patched.instances if patched.is_boundary(name)}
    lost = sorted(name for name in patched_boundary ^ released_boundary
                  if name in released_boundary and not re.match(r"scan_\d+_lockup", name))
    if lost:
        raise SystemExit(f"registers or macros missing from the patched netlist: {lost[:10]}")
    new_cells = sorted(patched_boundary - released_boundary)

    def translate(leaves):
        return frozenset(leaf for leaf in leaves)

    released_endpoints = endpoints(released)
    changed = []
    for endpoint, net in sorted(endpoints(patched).items()):
        cell = endpoint[5:].rsplit("/", 1)[0] if endpoint.startswith("cell:") else None
        if cell in new_cells:
            continue
        if endpoint.startswith("port:") and any(fnmatch.fnmatch(endpoint[5:], pattern) for pattern in arguments.inserted):
            continue
        if endpoint not in released_endpoints:
            raise SystemExit(f"endpoint {endpoint} has no released counterpart")
        before = released_support(released_endpoints[endpoint])
        after = patched_support(net)
        if translate(after) != before:
            changed.append((endpoint, net, sorted(after - before), sorted(before - after)))

    # CONES
    # Every combinational cell behind a changed endpoint or a new register's
    # inputs, back to the boundary cells and ports.
    roots = [net for _, net, _, _ in changed]
    for name in new_cells:
        roots.extend(net for _, net in patched.input_pins(name))
    # A net of the patched netlist whose word some released net reads too
    # is taken from the released design, and the cone ends there. Constants
    # are not matched, and equiv proves the result.
    released_word = simulation(released, functions)
    patched_word = simulation(patched, functions)
    # Of released nets with one function, a register's or port's own net is
    # taken first and a delay cell's last, so that a cone does not start
    # behind a hold buffer.
    def rank(net):
        name, _ = released.driver[net]
        if name is None or released.is_boundary(name):
            return 0
        master = released.instances[name][0]
        if master.startswith("sg13g2_dlygate"):
            return 3
        if master.startswith("sg13g2_buf"):
            return 2
        return 1

    # A released net must also read the same leaves as the patched one.
    released_nets = {}
    for net in sorted(set(released.driver), key=lambda net: (rank(net), net)):
        value = released_word(net)
        if value not in (0, MASK):
            released_nets.setdefault(value, []).append(net)

    def released_match(net):
        for candidate in released_nets.get(patched_word(net), []):
            if released_support(candidate) == patched_support(net):
                return candidate
        return None

    cone = {}
    boundary = {}
    reused = {}
    stack = list(roots)
    root_nets = set(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        match = None if net in root_nets else released_match(net)
        if match is not None:
            reused[net] = match
            continue
        name, pin = patched.driver.get(net, (None, None))
        if pin is None:
            raise SystemExit(f"undriven net {net} in a cone")
        if name is None or patched.is_boundary(name):
            if name in new_cells:
                continue
            boundary[net] = (name, pin)
            continue
        cone[name] = patched.instances[name]
        stack.extend(input_net for _, input_net in patched.input_pins(name))

    # Each new register's data nets, and the released registers on the same
    # clock and reset nets, which the stage takes its clock leaf from
    def quoted(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco/cones.py from the released and the patched netlist.\n")
        tcl.write("set eco_registers {\n")
        for name in new_cells:
            master, pins = patched.instances[name]
            clock = patched.find(pins["CLK"])
            reset = patched.find(pins["RESET_B"])
            peers = sorted(load for load, pin in patched.loads.get(clock, [])
                           if pin == "CLK" and load in released_boundary
                           and patched.find(patched.instances[load][1].get("RESET_B", "")) == reset)
            connections = " ".join(f"{pin} {quoted(patched.find(net))}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{quoted(name)} {master} {{{connections}}} {{{' '.join(quoted(peer) for peer in peers)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_cells {\n")
        for name, (master, pins) in sorted(cone.items()):
            connections = " ".join(f"{pin} {quoted(patched.find(net))}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{quoted(name)} {master} {{{connections}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_boundary {\n")
        for net, (name, pin) in sorted(boundary.items()):
            kind = "port" if name is None else "cell"
            tcl.write(f"  {{{quoted(net)} {kind} {quoted(name or '')} {quoted(pin)}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_reused {\n")
        for net, released_net in sorted(reused.items()):
            tcl.write(f"  {{{quoted(net)} {quoted(released_net)}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for endpoint, net, _, _ in changed:
            if endpoint.startswith("port:"):
                tcl.write(f"  {{port {{}} {quoted(endpoint[5:])} {quoted(net)}}}\n")
            else:
                cell, pin = endpoint[5:].rsplit("/", 1)
                tcl.write(f"  {{cell {quoted(cell)} {quoted(pin)} {quoted(net)}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"new registers {len(new_cells)}\n")
        for name in new_cells:
            report.write(f"  {name}\n")
        report.write(f"changed endpoints {len(changed)}\n")
        for endpoint, net, added, removed in changed:
            report.write(f"  {endpoint}: +{len(added)} -{len(removed)} leaves, e.g. {added[:3]} {removed[:3]}\n")
        report.write(f"cone cells {len(cone)}\n")
        report.write(f"boundary nets {len(boundary)}\n")
        report.write(f"released nets reused {len(reused)}\n")
    print(f"new registers {len(new_cells)}, changed endpoints {len(changed)}, cone cells {len(cone)}, "
          f"boundary nets {len(boundary)}, released nets reused {len(reused)}")


main()
