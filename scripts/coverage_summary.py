#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage file."""

import argparse
import os
import re
import sys

RTL_DIRECTORIES = ("rtl/core", "rtl/shell", "rtl/macro/fpga")
KNOWN_TYPES = {"line", "branch", "toggle", "expr", "user"}
POINT = re.compile(r"^C '(.*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")


def fail(message):
    sys.exit(f"coverage_summary: {message}")


def parse_key(text, where):
    fields = {}
    for item in text.split("\x01"):
        if not item:
            continue
        name, separator, value = item.partition("\x02")
        if not separator:
            fail(f"{where}: field without a value: {item!r}")
        fields[name] = value
    for name in ("f", "l", "t"):
        if name not in fields:
            fail(f"{where}: no '{name}' field")
    return fields


def span_lines(fields, where):
    if "S" not in fields:
        return [int(fields["l"])]
    lines = []
    for part in fields["S"].split(","):
        match = SPAN.match(part)
        if not match:
            fail(f"{where}: bad line span {fields['S']!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            fail(f"{where}: reversed line span {fields['S']!r}")
        lines.extend(range(first, last + 1))
    return lines


def rtl_path(path):
    path = os.path.normpath(path)
    if os.path.isabs(path):
        path = os.path.relpath(path)
    for directory in RTL_DIRECTORIES:
        if path.startswith(directory + "/"):
            return path, directory
    return None, None


def read_points(data_file):
    # Sum each point over instances, keyed without the hierarchy
    counts = {}
    seen_header = False
    with open(data_file, encoding="latin-1") as handle:
        for number, raw in enumerate(handle, 1):
            where = f"{data_file}:{number}"
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                if line.startswith("# SystemC::Coverage-"):
                    seen_header = True
                continue
            match = POINT.match(line)
            if not match:
                fail(f"{where}: unparsed line: {line[:80]!r}")
            fields = parse_key(match.group(1), where)
            if fields["t"] not in KNOWN_TYPES:
                fail(f"{where}: unknown point type {fields['t']!r}")
            if not fields["l"].isdigit():
                fail(f"{where}: bad line number {fields['l']!r}")
            key = (fields["f"], fields["l"], fields.get("n", ""), fields["t"],
                   fields.get("o", ""), fields.get("S", ""))
            lines = span_lines(fields, where)
            total, _ = counts.get(key, (0, lines))
            counts[key] = (total + int(match.group(2)), lines)
    if not seen_header:
        fail(f"{data_file}: no coverage header line")
    if not counts:
        fail(f"{data_file}: no coverage points")
    return counts


def line_coverage(counts):
    # Count a line as covered when any line or branch point spanning it was reached
    files = {}
    for (path, _, _, point_type, _, _), (count, lines) in counts.items():
        if point_type not in ("line", "branch"):
            continue
        relative, _ = rtl_path(path)
        if relative is None:
            continue
        reached = files.setdefault(relative, {})
        for line in lines:
            reached[line] = reached.get(line, False) or count > 0
    return files


def percent(covered, coverable):
    return 100.0 * covered / coverable if coverable else 0.0


def ranges(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="coverage.dat written by verilator_coverage --write")
    parser.add_argument("--threshold", type=float, default=90.0,
                        help="lowest passing total, percent of coverable lines")
    parser.add_argument("--output", help="also write the summary to this file")
    parser.add_argument("--uncovered", help="write the uncovered lines of each file here")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="compiled source files, to list the RTL files without line points")
    arguments = parser.parse_args()

    if not 0.0 <= arguments.threshold <= 100.0:
        fail(f"threshold {arguments.threshold} is not a percentage")
    if not os.path.isfile(arguments.data):
        fail(f"{arguments.data}: no such file")

    print(f"coverage_summary: reading {arguments.data}")
    counts = read_points(arguments.data)
    files = line_coverage(counts)
    if not files:
        fail("no line coverage points in rtl/core, rtl/shell or rtl/macro/fpga")
    print(f"coverage_summary: {len(counts)} points, {len(files)} RTL files")

    # Tabulate per file, per directory and in total
    rows = []
    directories = {directory: [0, 0] for directory in RTL_DIRECTORIES}
    for path in sorted(files):
        reached = files[path]
        covered = sum(reached.values())
        coverable = len(reached)
        rows.append((path, covered, coverable, percent(covered, coverable)))
        _, directory = rtl_path(path)
        directories[directory][0] += covered
        directories[directory][1] += coverable
    covered = sum(row[1] for row in rows)
    coverable = sum(row[2] for row in rows)
    if coverable == 0:
        fail("no coverable RTL lines")
    total = percent(covered, coverable)

    report = [f"{'file':<44} {'covered':>8} {'coverable':>10} {'percent':>8}"]
    report += [f"{path:<44} {hit:>8} {lines:>10} {share:>7.1f}%" for path, hit, lines, share in rows]
    report.append("")
    for directory, (hit, lines) in directories.items():
        report.append(f"{directory + '/':<44} {hit:>8} {lines:>10} {percent(hit, lines):>7.1f}%")
    report.append(f"{'total':<44} {covered:>8} {coverable:>10} {total:>7.1f}%")
    # Name the compiled RTL files that hold no procedural code
    structural = []
    for source in arguments.sources:
        relative, _ = rtl_path(source)
        if relative is None:
            continue
        if not os.path.isfile(source):
            fail(f"{source}: no such source file")
        if relative not in files:
            structural.append(relative)
    if structural:
        report.append("")
        report.append("no line points (instances and continuous assignments only)")
        report += [f"  {path}" for path in sorted(set(structural))]

    report.append("")
    report.append("least covered")
    for path, hit, lines, share in sorted(rows, key=lambda row: (row[3], row[0]))[:10]:
        report.append(f"  {path:<42} {hit:>5} / {lines:<5} {share:>6.1f}%")
    text = "\n".join(report)
    print(text)
    if arguments.output:
        with open(arguments.output, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")

    # List uncovered lines for review
    if arguments.uncovered:
        with open(arguments.uncovered, "w", encoding="utf-8") as handle:
            for path in sorted(files):
                missed = [line for line, hit in files[path].items() if not hit]
                if missed:
                    handle.write(f"{path}: {ranges(missed)}\n")

    if total < arguments.threshold:
        print(f"coverage_summary: total {total:.1f}% is below {arguments.threshold:g}%")
        return 1
    print(f"coverage_summary: total {total:.1f}% meets {arguments.threshold:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
