#!/usr/bin/env python3
"""Region of each unit in a routed fic_top, from the placed cells' hierarchical names."""

import argparse
import collections
import json
import re
import sys

# Units by instance path prefix, first match wins
UNITS = [
    ("core.u_context.u_lookahead", "lookahead queues"),
    ("core.u_context.u_tier2", "tier-2 queue and fill table"),
    ("core.u_context", "context lookup and tier 1"),
    ("core.u_cellbuf", "cell buffer"),
    ("core.u_egress", "egress scheduler"),
    ("core.u_trace", "trace"),
    ("core.u_regs", "core registers"),
    ("core.u_link_supervisor", "link supervisor"),
    ("core.", "other core"),
    ("link_a.", "link A"),
    ("link_b.", "link B"),
    ("sram.", "SRAM wrapper"),
    ("egress[", "egress bridges and MACs"),
    ("host.", "host bridge"),
    ("shell_registers.", "shell registers"),
    ("resets.", "reset control"),
]
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return None


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    args = parser.parse_args()

    print(f"placement_regions: reading {args.routed}", flush=True)
    try:
        with open(args.routed) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"placement_regions: cannot read {args.routed}: {error}")
    if len(modules) != 1:
        sys.exit("placement_regions: expected one flattened module")
    cells = next(iter(modules.values()))["cells"]

    # Gather tile positions per unit
    logic = collections.defaultdict(list)
    rams = collections.defaultdict(list)
    unplaced = 0
    unnamed = 0
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_regions: cannot parse bel {bel} of {name}")
        position = (int(match.group(1)), int(match.group(2)))
        width, height = max(width, position[0] + 1), max(height, position[1] + 1)
        label = unit_of(name)
        if label is None:
            unnamed += cell["type"] in LOGIC
            continue
        if cell["type"] in LOGIC:
            logic[label].append(position)
        elif cell["type"] == "DP16KD":
            rams[label].append(position)
    if unplaced:
        sys.exit(f"placement_regions: {unplaced} cells are not placed")
    if not logic:
        sys.exit("placement_regions: no unit cells found")

    print(f"placement_regions: die {width} x {height} tiles, X from the left, Y from the top")
    print("placement_regions: unit, logic cells, box of all cells, box of the middle 90 percent,"
          " centre, block RAMs, their box and their count per row")
    for _, label in UNITS:
        positions = logic.get(label, [])
        if not positions:
            print(f"  {label:<28} no cells")
            continue
        xs = [x for x, _ in positions]
        ys = [y for _, y in positions]
        whole = f"X{min(xs)}-{max(xs)} Y{min(ys)}-{max(ys)}"
        middle = (f"X{percentile(xs, 0.05)}-{percentile(xs, 0.95)}"
                  f" Y{percentile(ys, 0.05)}-{percentile(ys, 0.95)}")
        centre = f"({sum(xs) // len(xs)}, {sum(ys) // len(ys)})"
        line = f"  {label:<28} {len(positions):>6}  {whole:<18} {middle:<18} {centre:<10}"
        blocks = rams.get(label, [])
        if blocks:
            bxs = [x for x, _ in blocks]
            bys = [y for _, y in blocks]
            rows = collections.Counter(bys)
            row_list = " ".join(f"Y{row}:{rows[row]}" for row in sorted(rows))
            line += f" {len(blocks):>3} X{min(bxs)}-{max(bxs)} Y{min(bys)}-{max(bys)}  {row_list}"
        print(line)
    print(f"placement_regions: {unnamed} logic cells carry no unit name (nextpnr's own carry and"
          " buffer cells)")


if __name__ == "__main__":
    main()
