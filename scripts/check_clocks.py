#!/usr/bin/env python3
"""Check that no fabric logic drives a clock in the synthesized fic_top."""

import argparse
import collections
import re
import sys

from netlist import load_top

CLOCK_PIN = re.compile(r"^(CLK\w*|SCLK|ECLK|ECLKI|WCK)$")

# Cell outputs that may drive a clock
CLOCK_SOURCES = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB"},
    "ECLKSYNCB": {"ECLKO"},
    "CLKDIVF": {"CDIVX"},
    "ECLKBRIDGECS": {"ECLKO"},
    "OSCG": {"OSC"},
}

# Buffers that pass a clock from one input to their output
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "TRELLIS_IO": ("O", "B")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    print(f"check_clocks: reading {args.json}")
    _, module = load_top(args.json)

    # Map every net bit to its driver
    drivers = {}
    for port_name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                drivers[bit] = ("port", port_name, None)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    def source_of(bit, depth=0):
        """Follow clock buffers back to a clock source, or return the reason there is none."""
        if isinstance(bit, str):
            return None, f"constant {bit}"
        if bit not in drivers:
            return None, "undriven"
        kind, name, pin = drivers[bit]
        if kind == "port":
            return f"pin {name}", None
        cell = module["cells"][name]
        if pin in CLOCK_SOURCES.get(cell["type"], ()):
            return f"{cell['type']} {name}.{pin}", None
        if cell["type"] in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[cell["type"]][0] and depth < 8:
            if cell["type"] == "DCCA" and cell["connections"].get("CE", ["1"]) != ["1"]:
                return None, f"gated by DCCA {name}"
            return source_of(cell["connections"][CLOCK_BUFFERS[cell["type"]][1]][0], depth + 1)
        return None, f"driven by {cell['type']} {name}.{pin}"

    sinks = collections.Counter()
    problems = []
    checked = 0
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if not CLOCK_PIN.match(pin) or directions.get(pin) != "input":
                continue
            if cell["type"] in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[cell["type"]][1]:
                continue
            checked += 1
            source, reason = source_of(bits[0])
            if source is None:
                problems.append(f"{cell['type']} {name}.{pin}: {reason}")
            else:
                sinks[source] += 1

    for source, count in sorted(sinks.items()):
        print(f"  {source}: {count} clock pins")
    if checked == 0:
        problems.append("no clocked cells in the netlist, so there is nothing to check")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    if problems:
        print(f"check_clocks: FAIL, {len(problems)} clock pins not driven by a PLL, divider, edge clock or pin")
        sys.exit(1)
    print(f"check_clocks: PASS, {checked} clock pins from {len(sinks)} sources")


if __name__ == "__main__":
    main()
