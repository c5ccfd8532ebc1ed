"""Top-level port list of fic_top, read from the RTL."""

import re
import sys

PORT_PATTERN = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*(//.*)?$")


def read_ports(path):
    """Return a list of (direction, name, width) in source order."""
    with open(path) as source:
        text = source.read()
    header = re.search(r"module\s+fic_top\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no fic_top port list found")
    ports = []
    for line in header.group(1).splitlines():
        stripped = line.split("//")[0].strip()
        if not stripped:
            continue
        match = PORT_PATTERN.match(stripped)
        if not match:
            sys.exit(f"{path}: cannot parse port line: {line.strip()}")
        direction, msb, lsb, name, _ = match.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 1
        if msb is not None and int(lsb) != 0:
            sys.exit(f"{path}: port {name} does not start at bit 0")
        ports.append((direction, name, width))
    if not ports:
        sys.exit(f"{path}: empty port list")
    return ports


def port_bits(ports):
    """Expand ports into (direction, bit name) in the form the LPF uses."""
    bits = []
    for direction, name, width in ports:
        if width == 1:
            bits.append((direction, name))
        else:
            bits.extend((direction, f"{name}[{index}]") for index in range(width))
    return bits


def read_package(iodb_path, package):
    """Return {pin: {bank, row, col, pio, function}} for one package."""
    import json
    with open(iodb_path) as source:
        database = json.load(source)
    if package not in database.get("packages", {}):
        sys.exit(f"{iodb_path}: package {package} not found")
    metadata = {(entry["col"], entry["row"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][package].items():
        key = (location["col"], location["row"], location["pio"])
        if key not in metadata:
            sys.exit(f"{iodb_path}: pin {pin} has no PIO metadata")
        entry = metadata[key]
        pins[pin] = {
            "bank": entry["bank"],
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "function": entry.get("function", ""),
        }
    return pins


def complement(pins, pin):
    """Return the other leg of the pair of an A or C pin, or None."""
    other = {"A": "B", "C": "D"}.get(pins[pin]["pio"])
    if other is None:
        return None
    for name, info in pins.items():
        if info["row"] == pins[pin]["row"] and info["col"] == pins[pin]["col"] and info["pio"] == other:
            return name
    return None
