#!/usr/bin/env python3
"""Tally of a detailed router's marker report (detailed_route -output_drc).

Counts markers by type and by layer, the markers that touch a clock net
(a source named clknet* or *_clk), and prints a map of markers per 20 um
tile, north up. Exits non-zero when the report is missing, holds no marker
section it can read, or holds a marker it cannot parse, so that a broken
report never reads as a clean one.

    python3 scripts/drc_markers.py REPORT
"""

import collections
import re
import sys

TILE = 20.0
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"drc_markers: cannot read {path}: {error}")
        return 2
    entries = text.split("violation type: ")
    if entries[0].strip():
        print("drc_markers: text before the first marker, not a marker report")
        return 2
    markers = entries[1:]
    types = collections.Counter()
    layers = collections.Counter()
    tiles = collections.Counter()
    clock = 0
    for number, marker in enumerate(markers, 1):
        box = BOX.search(marker)
        if not box:
            print(f"drc_markers: marker {number} has no box and layer")
            return 2
        types[marker.split("\n", 1)[0].strip()] += 1
        layers[box.group(5)] += 1
        x, y = float(box.group(1)), float(box.group(2))
        tiles[(int(x // TILE), int(y // TILE))] += 1
        sources = re.findall(r"net:(\S+)", marker)
        if any(s.startswith("clknet") or s.endswith("_clk") for s in sources):
            clock += 1
    print(f"markers: {len(markers)}")
    print(f"touching a clock net: {clock}")
    print("by type: " + ", ".join(f"{name} {count}" for name, count in types.most_common()))
    print("by layer: " + ", ".join(f"{name} {count}" for name, count in layers.most_common()))
    if tiles:
        columns = max(i for i, _ in tiles) + 1
        rows = max(j for _, j in tiles) + 1
        print(f"markers per {TILE:.0f} um tile, north up, x from 0:")
        for j in range(rows - 1, -1, -1):
            print(f"{j * TILE:5.0f} " + "".join(f"{tiles.get((i, j), 0):6d}" for i in range(columns)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
