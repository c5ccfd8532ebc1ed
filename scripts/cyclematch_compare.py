#!/usr/bin/env python3
"""Compare two macro-port traces cycle by cycle and stop at the first cycle that differs."""

import argparse
import collections
import sys


def read_trace(path, first_cycle, last_cycle):
    """Return {cycle: sorted lines} and the number of lines read."""
    cycles = collections.defaultdict(list)
    count = 0
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if not text:
                    continue
                fields = text.split(" ", 1)
                if len(fields) != 2 or not fields[0].isdigit():
                    sys.exit(f"cyclematch_compare: {path}:{number}: cannot parse: {text}")
                cycle = int(fields[0])
                if last_cycle is not None and not first_cycle < cycle <= last_cycle:
                    continue
                cycles[cycle].append(fields[1])
                count += 1
    except OSError as error:
        sys.exit(f"cyclematch_compare: cannot read {path}: {error}")
    if count == 0:
        sys.exit(f"cyclematch_compare: {path} is empty")
    for cycle in cycles:
        cycles[cycle].sort()
    return cycles, count


def record_cycles(path):
    """Return the first and last cycle of a record of core inputs."""
    first = None
    last = None
    try:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if fields:
                    if not fields[0].isdigit():
                        sys.exit(f"cyclematch_compare: {path}: cannot parse: {line.strip()}")
                    last = int(fields[0])
                    first = last if first is None else first
    except OSError as error:
        sys.exit(f"cyclematch_compare: cannot read {path}: {error}")
    if last is None:
        sys.exit(f"cyclematch_compare: {path} is empty")
    return first, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="trace of the prototype run")
    parser.add_argument("actual", help="trace of the core-alone replay")
    parser.add_argument("--record", help="recorded inputs, which give the cycles to compare")
    args = parser.parse_args()

    # The replay has no falling edge before its first rising edge, so the first recorded cycle has
    # no trace there and is left out.
    first_cycle, last_cycle = record_cycles(args.record) if args.record else (-1, None)
    expected, expected_count = read_trace(args.expected, first_cycle, last_cycle)
    actual, actual_count = read_trace(args.actual, first_cycle, last_cycle)
    print(f"cyclematch_compare: {expected_count} lines in {args.expected}, {actual_count} in {args.actual}"
          + (f", cycles {first_cycle + 1} to {last_cycle}" if last_cycle is not None else ""))

    for cycle in sorted(set(expected) | set(actual)):
        if expected.get(cycle, []) != actual.get(cycle, []):
            print(f"cyclematch_compare: FAIL, first difference at cycle {cycle}")
            missing = [line for line in expected.get(cycle, []) if line not in actual.get(cycle, [])]
            extra = [line for line in actual.get(cycle, []) if line not in expected.get(cycle, [])]
            for line in missing[:10]:
                print(f"  prototype only: {cycle} {line[:200]}")
            for line in extra[:10]:
                print(f"  replay only:    {cycle} {line[:200]}")
            sys.exit(1)

    print(f"cyclematch_compare: PASS, {expected_count} lines in {len(expected)} cycles match")


if __name__ == "__main__":
    main()
