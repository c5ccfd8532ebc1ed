"""Reading of Yosys JSON netlists."""

import json
import sys


def load_top(path):
    """Return (name, module) of the top module of a Yosys JSON netlist."""
    try:
        with open(path) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: cannot read netlist: {error}")
    tops = [(name, module) for name, module in design.get("modules", {}).items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def parameter_int(cell, name):
    """Return an integer cell parameter, which Yosys writes as a binary string."""
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return None
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError:
        return None
