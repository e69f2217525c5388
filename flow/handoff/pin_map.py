#!/usr/bin/env python3
"""List a level's pins by edge and port group, from its final DEF

Usage: pin_map.py DEF GROUP=PATTERN[,PATTERN...] ...

Each group names shell patterns of port names; a pin belongs to the first
group that matches it. For each group the script prints its edges, its
pin count, its layers and the span of its pins along each edge, in um from
the die's south-west corner. Pins that no group matches are listed by name
with their positions. The integration notes' pin map is read from this
listing.
"""

import fnmatch
import re
import sys

def_path, group_args = sys.argv[1], sys.argv[2:]
text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_text = text[text.index("\nPINS "):text.index("END PINS")]
groups = []
for argument in group_args:
    name, patterns = argument.split("=", 1)
    groups.append((name, patterns.split(",")))

listed = {}
single = []
count = 0
for match in re.finditer(r"\n\s*- (\S+) \+ NET \S+(.*?);", pins_text, re.S):
    port, body = match.groups()
    if "USE POWER" in body or "USE GROUND" in body:
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    layer = re.search(r"\+ LAYER (\S+)", body)
    if not placed or not layer:
        sys.exit(f"pin map: {port} has no placed shape in {def_path}")
    count += 1
    x, y = int(placed.group(1)), int(placed.group(2))
    distances = {"South": y - die[1], "North": die[3] - y, "West": x - die[0], "East": die[2] - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > dbu:
        sys.exit(f"pin map: {port} at ({x}, {y}) is not on the die's edge")
    along = x if edge in ("North", "South") else y
    name = port.replace("\\", "")
    group = next((group for group, patterns in groups if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if group is None:
        single.append((edge, along / dbu, name, layer.group(1)))
        continue
    entry = listed.setdefault((group, edge), {"pins": 0, "layers": set(), "low": along, "high": along})
    entry["pins"] += 1
    entry["layers"].add(layer.group(1))
    entry["low"] = min(entry["low"], along)
    entry["high"] = max(entry["high"], along)

print(f"pin map: {count} signal pins in {def_path}, die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")
for (group, edge), entry in listed.items():
    axis = "x" if edge in ("North", "South") else "y"
    print(f"  {edge:5} {group:24} {entry['pins']:4} pins on {','.join(sorted(entry['layers']))}, "
          f"{axis} = {entry['low'] / dbu:.1f} to {entry['high'] / dbu:.1f} um")
for edge, along, name, layer in sorted(single):
    print(f"  {edge:5} {name:24} on {layer} at {along:.1f} um")
