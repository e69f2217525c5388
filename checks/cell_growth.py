#!/usr/bin/env python3
"""Top cell growth by kind"""

# Counts the top's own instances in two DEF files by the kind that their
# names and masters give, and prints both counts and the growth. Slices and
# other blocks are left out.

import re
import sys

kinds = [
    ("fill and decap", lambda name, master: re.match(r"(FILLER|DECAP)", master)),
    ("tap and boundary", lambda name, master: re.match(r"(TAPCELL|PHY_|TAP_)", name) or master.startswith("TAPCELL")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clkdelay|cts|delaybuf|clock_)", name)),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d", name)),
    ("slew and load repair", lambda name, master: re.match(r"(load_slew|max_cap|max_length|wire\d|fanout)", name)),
    ("setup repair", lambda name, master: re.match(r"(rebuffer|split|remap|gate_clone|sizeup)", name)),
    ("logic", lambda name, master: True),
]


def count(path):
    counts = {kind: 0 for kind, _ in kinds}
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master in blocks:
                continue
            for kind, test in kinds:
                if test(name, master):
                    counts[kind] += 1
                    break
    return counts


if len(sys.argv) < 3:
    sys.exit("usage: cell_growth.py EARLY.def LATE.def [BLOCK ...]")
blocks = set(sys.argv[3:]) or {"wtp_slice"}
print(f"cell growth: {sys.argv[1]} against {sys.argv[2]}")
early = count(sys.argv[1])
late = count(sys.argv[2])
print(f"{'kind':24s} {'early':>9s} {'late':>9s} {'growth':>9s}")
for kind, _ in kinds:
    print(f"{kind:24s} {early[kind]:9d} {late[kind]:9d} {late[kind] - early[kind]:+9d}")
own_early = sum(early[kind] for kind, _ in kinds[2:])
own_late = sum(late[kind] for kind, _ in kinds[2:])
print(f"{'placed cells':24s} {own_early:9d} {own_late:9d} {own_late - own_early:+9d}")
