#!/usr/bin/env python3
"""Resources per unit of fic_top from a synthesis run that keeps the unit boundaries."""

import argparse
import json
import os
import subprocess
import sys

# Units of the requirements' estimate table: name, count, LUTs, block RAMs, instance paths.
# A module belongs to the unit whose instance path is the longest prefix of its own.
UNITS = [
    ("Fabric link receiver and credit bridge", 2, 5000, 8,
     ["fic_top.link_a", "fic_top.link_b"]),
    ("Context lookup and tier-1 cache", 1, 6000, 16,
     ["fic_top.core.u_context"]),
    ("Spill, fill and lookahead prefetch", 1, 5500, 4,
     ["fic_top.core.u_context.u_lookahead", "fic_top.core.u_context.u_tier2"]),
    ("SRAM wrapper", 1, 1800, 0,
     ["fic_top.sram"]),
    ("Cell buffer manager with ECC", 1, 7000, 68,
     ["fic_top.core.u_cellbuf"]),
    ("Egress dequeue and port scheduler", 1, 4000, 8,
     ["fic_top.core.u_egress"]),
    ("Egress bridge and gigabit MAC", 8, 18400, 32,
     [f"fic_top.egress[{port}].bridge" for port in range(8)]),
    ("Trace capture and triggers", 1, 3500, 16,
     ["fic_top.core.u_trace"]),
    ("Host bridge and registers", 1, 2500, 2,
     ["fic_top.host", "fic_top.shell_registers", "fic_top.core.u_regs", "fic_top.core.u_drop_counters"]),
]

# Logic outside the estimate table
OTHERS = [
    ("Link supervisor (core)", ["fic_top.core.u_link_supervisor"]),
    ("PLLs and reset control", ["fic_top.resets", "fic_top.core_pll", "fic_top.egress_pll"]),
    ("Top level and core glue", ["fic_top", "fic_top.core"]),
]

LUT_TYPES = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
BRAM_TYPES = ("DP16KD", "PDPW16KD")


def log(message):
    print(f"resource_table: {message}", flush=True)


def instance_path(module_name):
    """Instance path of a module elaborated once per instance, as read_slang names it."""
    return module_name.split("$", 1)[1] if "$" in module_name else module_name


def select_pattern(path):
    # Yosys patterns treat brackets as a character class, so match them with '?'
    return "*$" + path.replace("[", "?").replace("]", "?")


def synthesize(args):
    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.join(args.build, "fic_top_units.json")
    kept = [path for _, _, _, _, paths in UNITS for path in paths]
    kept += [path for _, paths in OTHERS for path in paths if path != "fic_top"]
    script = os.path.join(args.build, "units.ys")
    with open(script, "w") as out:
        out.write("read_slang " + " ".join(args.slang.split() + ["--best-effort-hierarchy"]
                                           + args.cells + args.sources + ["--top", "fic_top"]) + "\n")
        out.write("hierarchy -top fic_top\n")
        for path in kept:
            out.write(f"setattr -mod -set keep_hierarchy 1 {select_pattern(path)}\n")
        out.write(f"synth_ecp5 -nowidelut -top fic_top -json {netlist}\n")
    log(f"synthesizing {len(args.sources)} files with {len(kept)} unit boundaries kept")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.build, "units.log"), "-s", script])
    if result.returncode != 0:
        sys.exit(f"resource_table: yosys failed with status {result.returncode}")
    return netlist


def count_cells(module, submodules):
    counts = {"LUT4": 0, "FF": 0, "BRAM": 0, "DPR": 0}
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind in submodules:
            continue
        counts["LUT4"] += LUT_TYPES.get(kind, 0)
        counts["FF"] += kind == "TRELLIS_FF"
        counts["BRAM"] += kind in BRAM_TYPES
        counts["DPR"] += kind == "TRELLIS_DPR16X4"
    return counts


def tally(netlist):
    try:
        with open(netlist) as source:
            modules = json.load(source)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"resource_table: cannot read {netlist}: {error}")

    # Library cells come as black-box modules, and only the others are levels of the design
    design = {name: module for name, module in modules.items()
              if not module.get("attributes", {}).get("blackbox") and not name.startswith("$")}

    groups = [(name, paths) for name, _, _, _, paths in UNITS] + OTHERS
    owner = {path: name for name, paths in groups for path in paths}
    totals = {name: {"LUT4": 0, "FF": 0, "BRAM": 0, "DPR": 0} for name, _ in groups}
    found = {path: False for path in owner}

    # Charge each module to the unit of its nearest listed ancestor
    for module_name, module in design.items():
        path = instance_path(module_name)
        ancestors = [listed for listed in owner
                     if path == listed or path.startswith(listed + ".")]
        if not ancestors:
            sys.exit(f"resource_table: module {module_name} belongs to no unit")
        listed = max(ancestors, key=len)
        if path == listed:
            found[listed] = True
        for key, value in count_cells(module, design).items():
            totals[owner[listed]][key] += value

    missing = [path for path, seen in found.items() if not seen]
    if missing:
        sys.exit("resource_table: no module for " + ", ".join(missing))
    empty = [name for name, _, _, _, _ in UNITS if totals[name]["LUT4"] == 0]
    if empty:
        sys.exit("resource_table: no LUTs counted for " + ", ".join(empty))
    return totals


def ratio(measured, estimate):
    return f"{measured / estimate:.2f}" if estimate else "n/a"


def write_table(totals, args):
    lines = [
        ".. Generated by scripts/resource_table.py (make resources). Do not edit.",
        "",
        f"Measured at commit {args.commit}, synth_ecp5 with every unit boundary kept.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 34 6 10 10 8 9 8 8 7",
        "",
        "   * - Unit",
        "     - Count",
        "     - LUT4",
        "     - Estimate",
        "     - Ratio",
        "     - FF",
        "     - EBR",
        "     - Estimate",
        "     - DPR16X4",
    ]
    sums = {"LUT4": 0, "FF": 0, "BRAM": 0, "DPR": 0, "lut_estimate": 0, "bram_estimate": 0}
    for name, count, luts, brams, _ in UNITS:
        measured = totals[name]
        lines += [f"   * - {name}", f"     - {count}", f"     - {measured['LUT4']:,}", f"     - {luts:,}",
                  f"     - {ratio(measured['LUT4'], luts)}", f"     - {measured['FF']:,}",
                  f"     - {measured['BRAM']}", f"     - {brams}", f"     - {measured['DPR']}"]
        sums["lut_estimate"] += luts
        sums["bram_estimate"] += brams
    for name, _ in OTHERS:
        measured = totals[name]
        lines += [f"   * - {name}", "     -", f"     - {measured['LUT4']:,}", "     -", "     -",
                  f"     - {measured['FF']:,}", f"     - {measured['BRAM']}", "     -",
                  f"     - {measured['DPR']}"]
    for measured in totals.values():
        for key in ("LUT4", "FF", "BRAM", "DPR"):
            sums[key] += measured[key]
    lines += ["   * - Total", "     -", f"     - {sums['LUT4']:,}", f"     - {sums['lut_estimate']:,}",
              f"     - {ratio(sums['LUT4'], sums['lut_estimate'])}", f"     - {sums['FF']:,}",
              f"     - {sums['BRAM']}", f"     - {sums['bram_estimate']}", f"     - {sums['DPR']}", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    log(f"wrote {args.output}: {sums['LUT4']} LUT4, {sums['FF']} FF, {sums['BRAM']} block RAMs")
    for name, count, luts, brams, _ in UNITS:
        measured = totals[name]
        flag = "" if abs(measured["LUT4"] - luts) <= luts / 3 else "  (LUTs off by more than a third)"
        log(f"{name}: {measured['LUT4']} LUT4 of {luts}, {measured['BRAM']} EBR of {brams}{flag}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/resources")
    parser.add_argument("--json", help="tally an existing netlist instead of synthesizing")
    parser.add_argument("--slang", default="-D SYNTHESIS --unroll-limit=1000000")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--sources", nargs="*", default=[])
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--output", default="doc/resources_table.rst")
    args = parser.parse_args()

    if args.json:
        netlist = args.json
    elif not args.sources:
        sys.exit("resource_table: no sources given")
    else:
        netlist = synthesize(args)
    log(f"tallying {netlist}")
    write_table(tally(netlist), args)


if __name__ == "__main__":
    main()
