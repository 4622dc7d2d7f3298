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

# Scan flop instances with their SCD and Q connections
flop_pattern = re.compile(r"^ *sg13g2_sdf\w+ +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
flops = []
for match in flop_pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops.append((match, pins))


def connection(pins, pin):
    return pins.get(pin, "").strip()


def follower(net):
    found = [(match, pins) for match, pins in flops if connection(pins, "SCD") == net]
    if len(found) != 1:
        sys.exit(f"expected one scan flop after {net}, found {len(found)}")
    return found[0]


head = f"scan_in[{args.chain}]"
first, first_pins = follower(head)
second, second_pins = follower(connection(first_pins, "Q"))

# A cut ties the first flop's scan input low. A skip feeds the second flop
# from the chain's input, which leaves the chain intact and one flop shorter.
if args.action == "cut":
    target, new_net = first, "1'b0"
else:
    target, new_net = second, head
old_body = target.group(2)
new_body = re.sub(r"\.SCD\([^()]*\)", f".SCD({new_net})", old_body)
if new_body == old_body:
    sys.exit("no SCD connection changed")

start, end = target.span(2)
open(args.output, "w").write(text[:start] + new_body + text[end:])
print(f"{args.action} chain {args.chain} at {target.group(1).strip()}")
