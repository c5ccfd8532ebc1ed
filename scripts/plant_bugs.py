#!/usr/bin/env python3
"""Planted bugs: draw faults into a committed table, then check that CI catches each one."""

import argparse
import concurrent.futures
import difflib
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import threading

TABLE_HEADER = "id\tfile\toperator\tcheck\tline"

# Fault operators: name, pattern that must match the line, replacement applied to the first match
OPERATORS = [
    ("equality-invert", r"==", "!="),
    ("inequality-invert", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("negation-drop", r"!(?=[A-Za-z_(])", ""),
    ("constant-increment", r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("greater-equal-to-greater", r">=", ">"),
    ("lpf-iotype", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lpf-frequency-halve", r"FREQUENCY PORT \"(\w+)\" (\d+(?:\.\d+)?) MHZ", None),
    ("lpf-site-drop", r"^LOCATE COMP", "# LOCATE COMP"),
]

# Check that must fail for a fault in a file, first match wins
CHECKS = [
    ("constraints/*.lpf", "pinplan-check"),
    ("rtl/core/cellbuf_*.sv", "test-cellbuf"),
    ("rtl/core/fic_cellbuf.sv", "test-cellbuf"),
    ("rtl/core/context_*.sv", "test-context"),
    ("rtl/core/fic_context.sv", "test-context"),
    ("rtl/core/fic_trace.sv", "test-trace"),
    ("rtl/core/fic_drop_counters.sv", "test-drop-counters"),
    ("rtl/core/*.sv", "test-egress"),
    ("rtl/shell/link/*.sv", "test-link"),
    ("rtl/shell/egress/*.sv", "test-bridge"),
    ("rtl/shell/host/*.sv", "test-host"),
    ("rtl/shell/sram/*.sv", "test-sram"),
    ("rtl/macro/fpga/*.sv", "test-macro"),
]

DRAW_GLOBS = {
    "rtl": ["rtl/core/cellbuf_*.sv", "rtl/core/fic_egress.sv", "rtl/core/context_*.sv",
            "rtl/core/fic_context.sv", "rtl/shell/link/*.sv", "rtl/shell/egress/*.sv",
            "rtl/shell/sram/*.sv"],
    "constraints": ["constraints/*.lpf"],
    "counters-trace-egress": ["rtl/core/fic_drop_counters.sv", "rtl/core/fic_trace.sv",
                              "rtl/core/fic_egress.sv"],
}


def check_for(path):
    for pattern, check in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check
    return None


def is_code_line(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".sv"):
        return not stripped.startswith("//") and not stripped.startswith("`") \
            and "$display" not in stripped and "$error" not in stripped \
            and "localparam" not in stripped and "parameter" not in stripped
    return not stripped.startswith("#")


def apply_operator(operator, text):
    for name, pattern, replacement in OPERATORS:
        if name != operator:
            continue
        match = re.search(pattern, text)
        if not match:
            return None
        if name == "constant-increment":
            value = int(match.group(1))
            return text[:match.start(1)] + str(value + 1) + text[match.end(1):]
        if name == "lpf-frequency-halve":
            value = float(match.group(2)) / 2
            return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]
        return text[:match.start()] + replacement + text[match.end():]
    raise SystemExit(f"plant_bugs: unknown operator {operator}")


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != TABLE_HEADER:
        raise SystemExit(f"plant_bugs: {path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t", 4)
        if len(fields) != 5:
            raise SystemExit(f"plant_bugs: {path}:{number}: cannot parse row")
        rows.append(dict(zip(["id", "file", "operator", "check", "line"], fields)))
    return rows


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["line"].strip(), row["operator"]) for row in rows}
    generator = random.Random(args.seed)
    candidates = []
    for glob in DRAW_GLOBS[args.area]:
        for path in sorted(subprocess.run(["git", "ls-files", glob], capture_output=True,
                                          text=True, check=True).stdout.split()):
            with open(path) as handle:
                for text in handle.read().splitlines():
                    if not is_code_line(path, text):
                        continue
                    for name, pattern, _ in OPERATORS:
                        if re.search(pattern, text) and (path, text.strip(), name) not in taken:
                            candidates.append((path, name, text))
    if len(candidates) < args.count:
        raise SystemExit("plant_bugs: not enough candidate lines")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    new_table = not os.path.exists(args.table) or os.path.getsize(args.table) == 0
    with open(args.table, "a") as handle:
        if new_table:
            handle.write(TABLE_HEADER + "\n")
        for path, name, text in generator.sample(candidates, args.count):
            check = check_for(path)
            handle.write(f"{next_id}\t{path}\t{name}\t{check}\t{text.strip()}\n")
            print(f"plant_bugs: drew {next_id}: {name} in {path}: {text.strip()}")
            next_id += 1


def locate(lines, anchor):
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor), "exact"
    best = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.75)
    if best:
        return stripped.index(best[0]), "moved"
    return None, "gone"


def plant_one(args, row, lock):
    """Plant one fault in a scratch worktree and run its check; return (caught, message)."""
    with open(row["file"]) as handle:
        lines = handle.read().splitlines(keepends=True)
    index, how = locate(lines, row["line"])
    if index is None:
        return False, f"plant_bugs: fault {row['id']}: line no longer present, row must be reviewed"
    mutated = apply_operator(row["operator"], lines[index])
    if mutated is None or mutated == lines[index]:
        return False, f"plant_bugs: fault {row['id']}: operator no longer applies ({how})"
    work = tempfile.mkdtemp(prefix="plant-", dir=args.scratch)
    try:
        # Serialize the worktree bookkeeping, which shares the repository's lock files
        with lock:
            subprocess.run(["git", "worktree", "add", "--detach", "-q", work], check=True)
        for dirty in subprocess.run(["git", "ls-files", "-m", "-o", "--exclude-standard"],
                                    capture_output=True, text=True, check=True).stdout.split():
            if os.path.isfile(dirty):
                os.makedirs(os.path.dirname(os.path.join(work, dirty)) or work, exist_ok=True)
                shutil.copy2(dirty, os.path.join(work, dirty))
        target = os.path.join(work, row["file"])
        with open(target) as handle:
            copy = handle.read().splitlines(keepends=True)
        copy[index] = mutated
        with open(target, "w") as handle:
            handle.writelines(copy)
        build = os.path.join(work, "build")
        os.makedirs(build, exist_ok=True)
        result = subprocess.run(["make", "-C", work, f"BUILD={build}", row["check"]],
                                capture_output=True, text=True, timeout=args.timeout)
        log = os.path.join(args.scratch, f"fault-{row['id']}.log")
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            return True, f"plant_bugs: fault {row['id']} caught ({how} line)"
        return False, f"plant_bugs: fault {row['id']} NOT caught, log {log}"
    except subprocess.TimeoutExpired:
        return False, f"plant_bugs: fault {row['id']}: check timed out"
    finally:
        with lock:
            subprocess.run(["git", "worktree", "remove", "--force", work], check=False)
        shutil.rmtree(work, ignore_errors=True)


def read_listed_misses(path):
    """Faults that their check cannot catch, each with its reason."""
    listed = {}
    if not os.path.exists(path):
        return listed
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split(None, 1)
            if len(fields) != 2 or not fields[0].isdigit():
                raise SystemExit(f"plant_bugs: {path}:{number}: a listed miss needs a row id and its reason")
            listed[fields[0]] = fields[1]
    return listed


def run(args):
    rows = read_table(args.table)
    if not rows:
        print("plant_bugs: table is empty")
        print("0 passed, 1 failed")
        return 1
    selected = [row for row in rows if not args.only or row["id"] in args.only.split(",")]
    for row in selected:
        print(f"plant_bugs: fault {row['id']} ({row['operator']} in {row['file']}) against {row['check']}",
              flush=True)
    listed = read_listed_misses(args.listed)
    lock = threading.Lock()
    caught = 0
    missed = []
    expected = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(plant_one, args, row, lock): row for row in selected}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                was_caught, message = future.result()
            except Exception as error:
                was_caught, message = False, f"plant_bugs: fault {row['id']}: {error}"
            print(message, flush=True)
            if row["id"] in listed:
                if was_caught:
                    print(f"plant_bugs: fault {row['id']} is listed as missed in {args.listed} but was caught;"
                          " remove it from the list", flush=True)
                    missed.append(row["id"])
                else:
                    print(f"plant_bugs: fault {row['id']}: listed miss: {listed[row['id']]}", flush=True)
                    expected += 1
            elif was_caught:
                caught += 1
            else:
                missed.append(row["id"])
    if expected:
        print(f"plant_bugs: {expected} listed misses")
    print(f"{caught} passed, {len(missed)} failed")
    return 0 if not missed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/planted_bugs.tsv")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--area", choices=sorted(DRAW_GLOBS), required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--scratch", default=os.environ.get("TMPDIR", "/tmp"))
    run_parser.add_argument("--timeout", type=int, default=1200)
    run_parser.add_argument("--only", default="")
    run_parser.add_argument("--jobs", type=int, default=1)
    run_parser.add_argument("--listed", default="tests/planted_bugs_missed.txt")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
