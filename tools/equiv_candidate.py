#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE/PIN=NET")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Find the top module's port list
header = re.search(r"^module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
if header is None:
    sys.exit(f"equiv candidate: no module {arguments.top} in {arguments.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]

# Turn each removed output into an internal wire
for port in arguments.remove_port:
    if port not in ports:
        sys.exit(f"equiv candidate: {arguments.top} has no port {port}")
    ports.remove(port)
    text, count = re.subn(r"^([ \t]*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv candidate: {port} is not declared as an output")
    print(f"equiv candidate: output {port} taken off")
port_list = ",\n    ".join(ports)
text = text[:header.start(1)] + port_list + text[header.end(1):]

# Connect pins as the RTL does
# Stitching puts a chain in front of a lockup latch whose output is compared
# at a black box, so its input goes back to the net that the RTL gives it.
for connection in arguments.connect:
    pin_path, net = connection.split("=", 1)
    instance, pin = pin_path.rsplit("/", 1)
    name = instance if instance.isidentifier() else "\\" + instance
    cell = re.search(r"^[ \t]*\w+[ \t]+" + re.escape(name) + r"[ \t]*\((.*?)\);", text, flags=re.M | re.S)
    if cell is None:
        sys.exit(f"equiv candidate: no instance {instance}")
    pins, count = re.subn(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", f".{pin}({net})", cell.group(1), count=1)
    if count != 1:
        sys.exit(f"equiv candidate: {instance} has no pin {pin}")
    text = text[:cell.start(1)] + pins + text[cell.end(1):]
    print(f"equiv candidate: {instance}/{pin} connected to {net}")

# Drop cells without connections
# Tap and fill cells have no logic pins and no timing view, so the checker
# would refuse them as unknown cells.
dropped = {}


def drop(match):
    dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
    return ""


text = re.sub(r"^[ \t]*(?!module\b)(\w+)[ \t]+\S+[ \t]*\(\s*\);\n", drop, text, flags=re.M)
for master, count in sorted(dropped.items()):
    print(f"equiv candidate: {count} {master} without connections dropped")

with open(arguments.output, "w") as target:
    target.write(text)
