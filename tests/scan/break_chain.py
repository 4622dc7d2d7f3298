import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["cut", "skip"])
parser.add_argument("chain", type=int)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# Scan flops, and the buffers that repair and hold fixing put on their paths
instance_pattern = re.compile(r"^ *(sg13g2_\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
flops = []
buffers = []
for match in instance_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    if match.group(1).startswith("sg13g2_sdf"):
        flops.append((match, pins))
    elif re.match(r"sg13g2_(buf|dlygate)", match.group(1)):
        buffers.append(pins)


def follower(net):
    nets = {net}
    found = []
    while nets:
        found += [(match, pins) for match, pins in flops if pins.get("SCD") in nets]
        nets = {pins["X"] for pins in buffers if pins.get("A") in nets}
    if len(found) != 1:
        sys.exit(f"expected one scan flop after {net}, found {len(found)}")
    return found[0]


head = f"scan_in[{args.chain}]"
first, first_pins = follower(head)
second, second_pins = follower(first_pins["Q"])

# A cut ties the first flop's scan input low. A skip feeds the second flop
# from the first one's scan input, which leaves the chain intact and one
# flop shorter.
if args.action == "cut":
    target, new_net = first, "1'b0"
else:
    target, new_net = second, first_pins["SCD"]

# An escaped name ends at white space.
if new_net.startswith("\\"):
    new_net += " "
old_body = target.group(3)
new_body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({new_net})", old_body)
if new_body == old_body:
    sys.exit("no SCD connection changed")

start, end = target.span(3)
open(args.output, "w").write(text[:start] + new_body + text[end:])
print(f"{args.action} chain {args.chain} at {target.group(2).strip()}")
