import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instance")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# The macro's instance, under its escaped hierarchical name
instance_pattern = re.compile(r"^ *RM_IHPSG13_\w+ +\\" + re.escape(args.instance) + r" +\((.*?)\);", re.M | re.S)
match = instance_pattern.search(text)
if match is None:
    sys.exit(f"no SRAM instance {args.instance} in {args.netlist}")

pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}
write_enable = pins.get("A_WEN")
if not write_enable:
    sys.exit(f"{args.instance} has no A_WEN connection")

# An escaped name ends at white space.
if write_enable.startswith("\\"):
    write_enable += " "
old_body = match.group(1)
new_body = re.sub(r"\.A_REN\([^()]*\)", lambda _: f".A_REN({write_enable})", old_body)
if new_body == old_body:
    sys.exit("no A_REN connection changed")

start, end = match.span(1)
open(args.output, "w").write(text[:start] + new_body + text[end:])
print(f"A_REN of {args.instance} tied to its A_WEN net {write_enable.strip()}")
