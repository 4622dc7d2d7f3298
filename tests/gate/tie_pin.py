import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instance")
parser.add_argument("pin")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--to-pin", help="another pin of the instance, whose net the pin then takes")
source.add_argument("--to-value", help="a constant such as 1'b1")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# The instance, under its escaped hierarchical name
instance_pattern = re.compile(r"^ *\w+ +\\" + re.escape(args.instance) + r" +\((.*?)\);", re.M | re.S)
match = instance_pattern.search(text)
if match is None:
    sys.exit(f"no instance {args.instance} in {args.netlist}")

pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}
if args.pin not in pins:
    sys.exit(f"{args.instance} has no {args.pin} connection")
if args.to_pin:
    new_net = pins.get(args.to_pin)
    if not new_net:
        sys.exit(f"{args.instance} has no {args.to_pin} connection")
else:
    new_net = args.to_value

# An escaped name ends at white space.
if new_net.startswith("\\"):
    new_net += " "
old_body = match.group(1)
new_body = re.sub(r"\." + args.pin + r"\([^()]*\)", lambda _: f".{args.pin}({new_net})", old_body)
if new_body == old_body:
    sys.exit(f"no {args.pin} connection changed")

start, end = match.span(1)
open(args.output, "w").write(text[:start] + new_body + text[end:])
print(f"{args.pin} of {args.instance} tied to {new_net.strip()}")
