#!/usr/bin/env python3
"""Check the block RAM cells of every RAM instance against the committed table."""

import argparse
import collections
import re
import sys

from netlist import load_top, parameter_int

# A block RAM of the FPGA macro sits at <instance>.g_row[r].g_column[c].g_<kind>.ram, and one of
# the registered dual-clock RAM at <instance>.g_column[c].ram
MACRO_CELL = re.compile(r"^(?P<instance>.+)\.g_row\[\d+\]\.g_column\[\d+\]\.g_(?:dp16kd|pdpw)\.ram$")
REGISTERED_CELL = re.compile(r"^(?P<instance>.+)\.g_column\[\d+\]\.ram$")
BLOCK_RAMS = ("DP16KD", "PDPW16KD")
REGISTER_MODES = ("NOREG", "OUTREG")


def register_mode(cell):
    """Output register of the read port: REGMODE of PDPW16KD, REGMODE_B of DP16KD."""
    parameters = cell.get("parameters", {})
    return parameters.get("REGMODE" if cell["type"] == "PDPW16KD" else "REGMODE_B", "NOREG")


def cell_path(name, cell):
    hdlname = cell.get("attributes", {}).get("hdlname")
    return ".".join(hdlname.split()) if hdlname else name


def read_table(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) == 4:
                fields.append("NOREG")
            if len(fields) != 5 or fields[1] not in BLOCK_RAMS or not fields[2].isdigit() \
                    or not fields[3].isdigit() or fields[4] not in REGISTER_MODES:
                sys.exit(f"{path}:{number}: expected 'instance primitive count width [register]', got: {text}")
            if fields[0] in table:
                sys.exit(f"{path}:{number}: second row for {fields[0]}")
            table[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if not table:
        sys.exit(f"{path}: empty table")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--prefix", default="", help="path of the netlist's top inside fic_top, such as u_core.")
    parser.add_argument("--list", action="store_true", help="print what the netlist holds and stop")
    args = parser.parse_args()

    print(f"check_bram_map: reading {args.json}")
    _, module = load_top(args.json)
    found = collections.defaultdict(collections.Counter)
    other = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"] not in BLOCK_RAMS:
            continue
        path = cell_path(name, cell)
        match = MACRO_CELL.match(path) or REGISTERED_CELL.match(path)
        width = parameter_int(cell, "DATA_WIDTH_A" if cell["type"] == "DP16KD" else "DATA_WIDTH_W")
        if width is None:
            sys.exit(f"check_bram_map: {path} has no data width parameter")
        mode = register_mode(cell)
        if match:
            found[args.prefix + match.group("instance")][(cell["type"], width, mode)] += 1
        else:
            other[(cell["type"], width, mode)] += 1

    if args.list:
        for instance in sorted(found):
            for (kind, width, mode), count in sorted(found[instance].items()):
                print(f"{instance}  {kind}  {count}  {width}  {mode}")
        return

    table = read_table(args.table)
    problems = []
    if not found:
        problems.append("no RAM instance block RAMs in the netlist, so there is nothing to check")
    for instance in sorted(set(found) | set(table)):
        shapes = found.get(instance, collections.Counter())
        if instance not in table:
            problems.append(f"{instance}: {dict(shapes)} found, but the instance is not in the table")
            continue
        kind, count, width, mode = table[instance]
        if shapes != collections.Counter({(kind, width, mode): count}):
            actual = ", ".join(f"{n} {k} x{w} {m}" for (k, w, m), n in sorted(shapes.items())) or "none"
            problems.append(f"{instance}: expected {count} {kind} x{width} {mode}, found {actual}")
        else:
            print(f"  {instance}: {count} {kind} x{width} {mode}")

    total = sum(sum(shapes.values()) for shapes in found.values())
    print(f"check_bram_map: {total} block RAMs in {len(found)} RAM instances, "
          f"{sum(other.values())} inferred elsewhere {dict(other) if other else ''}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_bram_map: FAIL, {len(problems)} problems")
        sys.exit(1)
    print("check_bram_map: PASS")


if __name__ == "__main__":
    main()
