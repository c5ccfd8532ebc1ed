#!/usr/bin/env python3
"""Per-clock Fmax, setup and hold slack, and worst paths of each place-and-route seed."""

import argparse
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"pnr_report: {message}")


def number(value, where):
    if not isinstance(value, (int, float)):
        fail(f"{where}: expected a number, got {value!r}")
    return float(value)


def read_run(directory):
    """Return a dict with the seed, status, clocks and paths of one run directory."""
    match = re.search(r"seed-(\d+)$", directory.rstrip("/"))
    run = {"directory": directory, "seed": match.group(1) if match else "?", "clocks": [], "paths": []}
    report_path = os.path.join(directory, "report.json")
    log_path = os.path.join(directory, "pnr.log")
    config_path = os.path.join(directory, "fic_top.config")

    run["hold"] = None
    if not os.path.exists(report_path):
        run["status"] = "FAIL"
        reason = "no report"
        if os.path.exists(log_path):
            with open(log_path) as log:
                errors = [line.strip() for line in log if line.startswith(("ERROR", "pnr: "))]
            reason = errors[-1] if errors else "nextpnr stopped without an error line"
        run["reason"] = reason
        return run

    try:
        with open(report_path) as source:
            report = json.load(source)
    except ValueError as error:
        fail(f"{report_path}: {error}")
    if "fmax" not in report or "critical_paths" not in report:
        fail(f"{report_path}: no fmax or critical_paths section")
    if not report["fmax"]:
        fail(f"{report_path}: empty fmax section")

    for clock, figures in sorted(report["fmax"].items()):
        if not isinstance(figures, dict):
            fail(f"{report_path}: fmax entry of {clock} is not an object")
        achieved = number(figures.get("achieved"), f"{report_path} {clock} achieved")
        constraint = number(figures.get("constraint"), f"{report_path} {clock} constraint")
        slack = 1000.0 / constraint - 1000.0 / achieved
        run["clocks"].append((clock, achieved, constraint, slack))

    for path in report["critical_paths"]:
        if not isinstance(path, dict) or "path" not in path:
            fail(f"{report_path}: critical path without steps")
        steps = path["path"]
        if not steps:
            continue
        total = sum(number(step.get("delay"), f"{report_path} path delay") for step in steps)
        start = steps[0].get("from", {}).get("cell", "?")
        end = steps[-1].get("to", {}).get("cell", "?")
        routing = sum(number(step["delay"], "routing delay") for step in steps if step.get("type") == "routing")
        run["paths"].append((path.get("from", "?"), path.get("to", "?"), total, routing, len(steps), start, end))

    met = all(achieved >= constraint for _, achieved, constraint, _ in run["clocks"])
    routed = os.path.exists(config_path)
    run["status"] = "PASS" if met and routed else "FAIL"
    run["reason"] = "" if met else "a clock misses its constraint"
    if met and not routed:
        run["reason"] = "no routed configuration written"

    # Hold comes from scripts/hold_report.py on the routed files, and a seed without it fails
    run["hold"] = None
    hold_path = os.path.join(directory, "hold.json")
    if os.path.exists(hold_path):
        try:
            with open(hold_path) as source:
                run["hold"] = json.load(source)
        except ValueError as error:
            fail(f"{hold_path}: {error}")
        if not isinstance(run["hold"].get("clocks"), dict) or run["hold"].get("status") not in ("PASS", "FAIL"):
            fail(f"{hold_path}: no status or clocks section")
    if run["status"] == "PASS":
        if run["hold"] is None:
            run["status"], run["reason"] = "FAIL", "hold not analysed (no hold.json)"
        elif run["hold"]["status"] != "PASS":
            run["status"], run["reason"] = "FAIL", "; ".join(run["hold"].get("errors") or ["hold check failed"])
    return run


def hold_cells(run, clock):
    """Hold slack and endpoint count of one clock, as table cells."""
    if run["hold"] is None:
        return "not analysed", ""
    entry = run["hold"]["clocks"].get(clock)
    if entry is None:
        return "not found", "0"
    if "slack" not in entry:
        return "no path", str(entry.get("endpoints", 0))
    return f"{entry['slack']:.3f}", str(entry["endpoints"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directories", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", required=True, help="committed seed")
    parser.add_argument("--require-one-other", action="store_true",
                        help="pass when the committed seed and at least one other seed meet timing")
    parser.add_argument("--no-fail", action="store_true", help="report only, for the timing-allow-fail run")
    args = parser.parse_args()

    runs = [read_run(directory) for directory in args.directories]
    lines = ["# Place and route results", ""]
    lines.append("Generated by scripts/pnr_report.py from the nextpnr report files of each seed.")
    lines.append("")
    lines.append("Hold slack is the worst over the endpoints of each clock, from scripts/hold_report.py on the "
                 "routed netlist and SDF at the min corner. A clock that nextpnr does not list has no setup "
                 "figures.")
    lines.append("")
    lines.append("| Seed | Clock | Fmax (MHz) | Target (MHz) | Slack (ns) | Hold slack (ns) | Hold endpoints | Result |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for run in runs:
        if not run["clocks"]:
            lines.append(f"| {run['seed']} | none | | | | | | {run['status']}: {run['reason']} |")
        for clock, achieved, constraint, slack in run["clocks"]:
            hold, endpoints = hold_cells(run, clock)
            held = run["hold"] is not None and "slack" in run["hold"]["clocks"].get(clock, {}) \
                and run["hold"]["clocks"][clock]["slack"] >= 0
            result = "PASS" if achieved >= constraint and held else "FAIL"
            lines.append(f"| {run['seed']} | `{clock}` | {achieved:.2f} | {constraint:.2f} | {slack:.3f} | "
                         f"{hold} | {endpoints} | {result} |")
        listed = {clock for clock, _, _, _ in run["clocks"]}
        for clock, entry in sorted((run["hold"] or {}).get("clocks", {}).items()):
            if clock in listed:
                continue
            hold, endpoints = hold_cells(run, clock)
            result = "no same-clock path" if "slack" not in entry else "PASS" if entry["slack"] >= 0 else "FAIL"
            lines.append(f"| {run['seed']} | `{clock}` | | | | {hold} | {endpoints} | {result} |")
    lines.append("")

    committed = [run for run in runs if run["seed"] == str(args.seed)]
    for run in committed:
        lines.append(f"## Worst paths, seed {run['seed']}")
        lines.append("")
        lines.append("| From | To | Delay (ns) | Routing (ns) | Steps | Start | End |")
        lines.append("|---|---|---|---|---|---|---|")
        for source, sink, total, routing, steps, start, end in sorted(run["paths"], key=lambda p: -p[2]):
            lines.append(f"| {source} | {sink} | {total:.3f} | {routing:.3f} | {steps} | `{start}` | `{end}` |")
        lines.append("")
        if run["hold"] is None:
            continue
        lines.append(f"## Worst hold paths, seed {run['seed']}")
        lines.append("")
        lines.append("| Clock | Source | Sink | Arrival (ns) | Requirement (ns) | Slack (ns) | Edges |")
        lines.append("|---|---|---|---|---|---|---|")
        for clock, entry in sorted(run["hold"]["clocks"].items()):
            if "slack" in entry:
                lines.append(f"| `{clock}` | `{entry['source']}` | `{entry['sink']}` | {entry['arrival']:.3f} | "
                             f"{entry['requirement']:.3f} | {entry['slack']:.3f} | {entry['edges']} |")
        lines.append("")
        lines.extend(f"- {note}" for note in run["hold"].get("notes", ()))
        lines.append("")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines))

    for run in runs:
        print(f"pnr_report: seed {run['seed']} {run['status']} {run['reason']}")
    if args.no_fail:
        return
    if not committed:
        fail(f"committed seed {args.seed} is not among the runs")
    committed_passes = committed[0]["status"] == "PASS"
    others = [run for run in runs if run["seed"] != str(args.seed)]
    other_passes = sum(1 for run in others if run["status"] == "PASS")
    if args.require_one_other:
        print(f"pnr_report: committed seed {'meets' if committed_passes else 'misses'} timing, "
              f"{other_passes} of {len(others)} other seeds meet it")
        if not committed_passes or other_passes == 0:
            sys.exit(1)
    elif not committed_passes:
        sys.exit(1)


if __name__ == "__main__":
    main()
