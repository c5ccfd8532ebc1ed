#!/usr/bin/env python3
"""Utilization summary of the synthesized fic_top."""

import argparse
import collections
import re

from netlist import load_top

# LFE5U-85F resources
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "Block RAM": 208, "MULT18X18D": 156, "EHXPLLL": 4, "Pins": 259}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    args = parser.parse_args()

    name, module = load_top(args.json)
    types = collections.Counter(cell["type"] for cell in module["cells"].values())

    # Count LUTs as nextpnr does, two per carry cell and four per distributed RAM cell
    luts = types["LUT4"] + 2 * types["CCU2C"] + 4 * types["TRELLIS_DPR16X4"]
    block_rams = types["DP16KD"] + types["PDPW16KD"]
    pins = sum(len(port["bits"]) for port in module["ports"].values())
    with open(args.lpf) as lpf:
        differential = sum(1 for line in lpf if re.search(r"IO_TYPE=LVDS\b", line))
    used = {
        "LUT4": luts,
        "TRELLIS_FF": types["TRELLIS_FF"],
        "Block RAM": block_rams,
        "MULT18X18D": types["MULT18X18D"],
        "EHXPLLL": types["EHXPLLL"],
        "Pins": pins + differential,
    }

    print(f"Utilization of {name}")
    print(f"{'Resource':<12} {'Used':>7} {'Device':>7} {'Share':>6}")
    for resource, capacity in DEVICE.items():
        print(f"{resource:<12} {used[resource]:>7} {capacity:>7} {100.0 * used[resource] / capacity:>5.1f}%")
    print(f"Block RAM: {types['DP16KD']} DP16KD, {types['PDPW16KD']} PDPW16KD")
    print(f"LUT4 {types['LUT4']}, CCU2C {types['CCU2C']}, TRELLIS_DPR16X4 {types['TRELLIS_DPR16X4']}")
    print(f"Pins: {pins} port bits and {differential} LVDS negative legs")
    other = sorted(f"{kind} {count}" for kind, count in types.items()
                   if kind not in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "PDPW16KD",
                                   "MULT18X18D", "EHXPLLL"))
    print("Other cells: " + (", ".join(other) if other else "none"))


if __name__ == "__main__":
    main()
