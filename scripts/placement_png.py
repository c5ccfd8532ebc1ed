#!/usr/bin/env python3
"""Placement picture: one pixel block per tile, coloured by the unit that owns most of its cells."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

# Unit colours, by instance path prefix, first match wins
UNITS = [
    ("core.u_context", (220, 60, 60), "context lookup and tier 1"),
    ("core.u_cellbuf", (240, 160, 40), "cell buffer"),
    ("core.u_egress", (230, 220, 60), "egress scheduler"),
    ("core.u_trace", (160, 100, 200), "trace"),
    ("core.", (250, 130, 170), "other core"),
    ("link_a", (60, 120, 230), "link A"),
    ("link_b", (60, 190, 230), "link B"),
    ("sram", (60, 180, 90), "SRAM wrapper"),
    ("egress", (150, 150, 150), "egress bridges and MACs"),
    ("host", (120, 80, 40), "host bridge"),
]
OTHER = (90, 90, 90)
EMPTY = (20, 20, 20)
SCALE = 4


def unit_colour(name):
    for prefix, colour, _ in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                           (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            handle.write(struct.pack(">I", len(data)) + kind + data
                         + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    print(f"placement_png: reading {args.routed}", flush=True)
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_png: expected one flattened module")
    cells = next(iter(modules.values()))["cells"]

    # Tally cells per tile and unit
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_png: cannot parse bel {bel}")
        tiles[(int(match.group(1)), int(match.group(2)))][unit_colour(name)] += 1
        placed += 1
    if not placed:
        sys.exit("placement_png: no placed cells")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            counter = tiles.get((x, y))
            colour = counter.most_common(1)[0][0] if counter else EMPTY
            row.extend(list(colour) * SCALE)
        rows.extend([row] * SCALE)
    write_png(args.png, width * SCALE, height * SCALE, rows)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {args.png}")
    for _, colour, label in UNITS:
        print(f"placement_png: rgb{colour} {label}")


if __name__ == "__main__":
    main()
