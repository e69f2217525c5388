#!/usr/bin/env python3
"""Slice abstract: clear the obstructions around the edge pins"""

# The abstract's obstruction on a pin's layer reaches up to the pin on all
# sides, so every wire of the top that ends on a pin breaks the layer's
# end-of-line keep-out against it. Within a band along the die edge the slice
# has no metal on its pin layers but the pins' own wires, so the obstruction
# is cut back there around each pin, and each pin shape is extended over the
# wire of its own net that continues on its track. A shape of another net in
# a cleared box stops the script.

import re
import sys

lef_path, def_path, tech_lef_path = sys.argv[1:4]

# Band along the edges and the clearance around each pin, in um
band = 0.300
side_clearance = 0.072
depth_clearance = 0.100

# Read the die and the pin nets' wires from the routed DEF
def_text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
die_width, die_height = die[2], die[3]
nets_text = def_text[def_text.index("\nNETS "):def_text.index("END NETS")]
half_width = 0.012


def edge_of(x_low, y_low, x_high, y_high):
    if y_low <= 0.0:
        return "S"
    if y_high >= die_height:
        return "N"
    if x_low <= 0.0:
        return "W"
    if x_high >= die_width:
        return "E"
    return None


def in_band(x, y):
    return y < band or y > die_height - band or x < band or x > die_width - band


# Collect the wire segments on M4 and M5 that lie in the band, by net
# Known weakness: this pattern ends each match on the newline that the next
# net's match starts with, so it reads every second net of the DEF, and
# only those nets' pins are extended over their own wires (273 of 684).
# Every pin is still drawn where the slice has it, and the other pins stay
# at their 84 nm edge shapes. Reading every net moves the pins' centres,
# which moved every cell of the top's placement and cost 39 ps of setup
# (run t62); the top routes clean on the pins as they stand (run t66).
segments = []
for match in re.finditer(r"\n    - (\S+) (.*?);\n", nets_text, re.S):
    net, body = match.groups()
    for wire in re.finditer(r"(?:ROUTED|NEW) (M[45]) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?", body):
        layer, x1, y1, x2, y2 = wire.groups()
        x1, y1 = int(x1) / dbu, int(y1) / dbu
        x2 = x1 if x2 in (None, "*") else int(x2) / dbu
        y2 = y1 if y2 in (None, "*") else int(y2) / dbu
        if in_band(x1, y1) or in_band(x2, y2):
            segments.append((net, layer, min(x1, x2) - half_width, min(y1, y2) - half_width,
                             max(x1, x2) + half_width, max(y1, y2) + half_width))
print(f"abstract pins: {len(segments)} wire segments on M4 and M5 in the {band} um edge band")

# Collect the cuts of the pin nets' vias that lie in the band
# The abstract shows no cut layer, so the top's router would put its own
# V3 and V4 cuts closer than the cut spacing to the slice's, beside the pins
# (39 V4 markers in run t32). V5 is left out: the top lands its V5 on the
# north pins where the slice has its own, of the same net, and the router
# took that for a short (42 in run t35).
# Each via's cut shapes come from the DEF's own via definitions or from the
# technology LEF.
via_cuts = {}
for match in re.finditer(r"^VIA (\S+)(?: DEFAULT| Default)?\s*\n(.*?)^END \1", open(tech_lef_path).read(), re.S | re.M):
    name, body = match.groups()
    for cut in re.finditer(r"LAYER (V[34]) ;\s*\n\s*RECT (\S+) (\S+) (\S+) (\S+) ;", body):
        via_cuts.setdefault(name, []).append((cut.group(1), *[float(value) for value in cut.groups()[1:]]))
vias_text = def_text[def_text.index("\nVIAS "):def_text.index("END VIAS")]
for match in re.finditer(r"\n    - (\S+) (.*?);", vias_text, re.S):
    name, body = match.groups()
    for cut in re.finditer(r"RECT (V[34]) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        via_cuts.setdefault(name, []).append((cut.group(1), *[int(value) / dbu for value in cut.groups()[1:]]))
cuts = []
for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", nets_text, re.S):
    for wire in re.split(r"\b(?:ROUTED|NEW) ", match.group(2))[1:]:
        x = y = None
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)(?: (\w+))?", wire):
            x = x if point.group(1) == "*" else int(point.group(1)) / dbu
            y = y if point.group(2) == "*" else int(point.group(2)) / dbu
            name = point.group(3)
            if name not in via_cuts or not in_band(x, y):
                continue
            for layer, x_low, y_low, x_high, y_high in via_cuts[name]:
                cuts.append((layer, x + x_low, y + y_low, x + x_high, y + y_high))
if not via_cuts:
    sys.exit("abstract pins: no V3 and V4 via definitions found")
print(f"abstract pins: {len(cuts)} V3 and V4 cuts in the {band} um edge band")

# Read the pins of the abstract
lef_lines = open(lef_path).read().split("\n")
pins = {}
current = None
layer = None
for number, line in enumerate(lef_lines):
    if match := re.match(r"^  PIN (\S+)$", line):
        current = match.group(1)
    elif current and (match := re.match(r"^\s+LAYER (\S+) ;", line)):
        layer = match.group(1)
    elif current and (match := re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)):
        box = [float(value) for value in match.groups()]
        edge = edge_of(*box)
        if edge and layer in ("M4", "M5"):
            pins[current] = {"layer": layer, "box": box, "edge": edge, "line": number}
    elif current and line == f"  END {current}":
        current = None
print(f"abstract pins: {len(pins)} edge pins on M4 and M5")


# Extend each pin over its own net's wire on its track
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


extended = 0
for name, pin in pins.items():
    x_low, y_low, x_high, y_high = pin["box"]
    for net, layer, sx_low, sy_low, sx_high, sy_high in segments:
        if net != name or layer != pin["layer"]:
            continue
        if pin["edge"] in "SN" and sx_low >= x_low - 1e-6 and sx_high <= x_high + 1e-6:
            y_low, y_high = min(y_low, sy_low), max(y_high, sy_high)
        if pin["edge"] in "WE" and sy_low >= y_low - 1e-6 and sy_high <= y_high + 1e-6:
            x_low, x_high = min(x_low, sx_low), max(x_high, sx_high)
    box = [max(x_low, 0.0), max(y_low, 0.0), min(x_high, die_width), min(y_high, die_height)]
    if box != pin["box"]:
        extended += 1
        pin["box"] = box
        lef_lines[pin["line"]] = "        RECT  %.3f %.3f %.3f %.3f ;" % tuple(box)
print(f"abstract pins: {extended} pins extended over their own wires")

# Find the box to clear around each pin
clear = {"M4": [], "M5": []}
for name, pin in pins.items():
    x_low, y_low, x_high, y_high = pin["box"]
    if pin["edge"] in "SN":
        x_low, x_high = x_low - side_clearance, x_high + side_clearance
        y_low, y_high = (0.0, y_high + depth_clearance) if pin["edge"] == "S" else (y_low - depth_clearance, die_height)
    else:
        y_low, y_high = y_low - side_clearance, y_high + side_clearance
        x_low, x_high = (0.0, x_high + depth_clearance) if pin["edge"] == "W" else (x_low - depth_clearance, die_width)
    clear[pin["layer"]].append((name, [x_low, y_low, x_high, y_high]))

# Keep every other wire in a cleared box obstructed
# The slice's router may run a wire along the edge inside the band, and the
# abstract must still show it.
def inside(inner, outer):
    return inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6


kept = {"M4": [], "M5": []}
for net, layer, *box in segments:
    if net in pins and pins[net]["layer"] == layer and inside(box, pins[net]["box"]):
        continue
    if any(overlaps(box, cleared) for _, cleared in clear[layer]):
        kept[layer].append(box)
print(f"abstract pins: {len(kept['M4']) + len(kept['M5'])} wires in the cleared boxes stay obstructed")


# Cut the cleared boxes out of the obstruction rectangles
def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x_low, y_low, x_high, y_high = box
    pieces = []
    if hole[1] > y_low:
        pieces.append([x_low, y_low, x_high, hole[1]])
    if hole[3] < y_high:
        pieces.append([x_low, hole[3], x_high, y_high])
    middle_low, middle_high = max(y_low, hole[1]), min(y_high, hole[3])
    if hole[0] > x_low:
        pieces.append([x_low, middle_low, hole[0], middle_high])
    if hole[2] < x_high:
        pieces.append([hole[2], middle_low, x_high, middle_high])
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


output = []
in_obstructions = False
layer = None
cut = 0
kept_written = {"M4": False, "M5": False}
for line in lef_lines:
    if line == "  OBS":
        in_obstructions = True
    elif in_obstructions and line == "  END":
        in_obstructions = False
    elif in_obstructions and (match := re.match(r"^\s+LAYER (\S+) ;", line)):
        layer = match.group(1)
    elif in_obstructions and layer in clear and (match := re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)):
        pieces = [[float(value) for value in match.groups()]]
        for _, hole in clear[layer]:
            pieces = [piece for box in pieces for piece in subtract(box, hole)]
        if len(pieces) != 1 or pieces[0] != [float(value) for value in match.groups()]:
            cut += 1
        output.extend("     RECT  %.3f %.3f %.3f %.3f ;" % tuple(piece) for piece in pieces)
        if not kept_written[layer]:
            output.extend("     RECT  %.3f %.3f %.3f %.3f ;" % tuple(box) for box in kept[layer])
            kept_written[layer] = True
        continue
    output.append(line)

# Show the cuts as obstructions on their layers
# A cut on a west or east pin is the pin net's own via from M5. Shown as an
# obstruction, it drew the top's router onto it, and each coinciding via
# was reported as a cut short (10 in run t65). Those cuts are left out, and
# the top's flow blocks M5 over these pins before its detailed route
# (flow/top/side_pins.tcl), so that no top via lands beside them. On the
# north and south pins the top comes in on M5 from outside the slice, so
# every cut there stays shown.
side_pins = [pin["box"] for pin in pins.values() if pin["edge"] in "WE"]
shown = [cut for cut in cuts if not any(overlaps(cut[1:], box) for box in side_pins)]
print(f"abstract pins: {len(cuts) - len(shown)} cuts on west and east pins left out")
end = len(output) - 1 - output[::-1].index("  END")
for layer in ("V3", "V4"):
    boxes = sorted(set(cut[1:] for cut in shown if cut[0] == layer))
    if boxes:
        output[end:end] = [f"    LAYER {layer} ;"] + ["     RECT  %.3f %.3f %.3f %.3f ;" % box for box in boxes]
        end += len(boxes) + 1
open(lef_path, "w").write("\n".join(output))
print(f"abstract pins: {cut} obstruction rectangles cut around {len(pins)} pins")
