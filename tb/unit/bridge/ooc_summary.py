#!/usr/bin/env python3
"""Out-of-context timing summary for one egress bridge and MAC."""

import json
import sys

REQUIRED_MHZ = {"core_clk": 50.0, "ethernet_clk": 125.0}
AIM_MHZ = {"ethernet_clk": 167.0}


def main():
    if len(sys.argv) < 3:
        print("usage: ooc_summary.py BUILD_DIR SEED...")
        return 1
    folder, seeds = sys.argv[1], sys.argv[2:]
    committed = seeds[0]
    failures = []

    print(f"{'seed':>6} {'ethernet_clk MHz':>18} {'core_clk MHz':>14} {'COMB':>6} {'FF':>6} {'EBR':>4}")
    for seed in seeds:
        path = f"{folder}/report_{seed}.json"
        try:
            with open(path) as handle:
                report = json.load(handle)
            fmax = {clock: report["fmax"][clock]["achieved"] for clock in REQUIRED_MHZ}
            used = {cell: report["utilization"][cell]["used"]
                    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
        except (OSError, KeyError, TypeError, ValueError) as error:
            failures.append(f"seed {seed}: report {path} unreadable ({error})")
            print(f"{seed:>6} {'missing':>18}")
            continue

        print(f"{seed:>6} {fmax['ethernet_clk']:>18.2f} {fmax['core_clk']:>14.2f} "
              f"{used['TRELLIS_COMB']:>6} {used['TRELLIS_FF']:>6} {used['DP16KD']:>4}")
        for clock, limit in REQUIRED_MHZ.items():
            if fmax[clock] < limit:
                failures.append(f"seed {seed}: {clock} {fmax[clock]:.2f} MHz below {limit} MHz")
        if seed == committed:
            for clock, aim in AIM_MHZ.items():
                if fmax[clock] < aim:
                    failures.append(f"seed {seed}: {clock} {fmax[clock]:.2f} MHz below the {aim} MHz aim")

    for failure in failures:
        print(f"ooc-mac: FAIL {failure}")
    print(f"ooc-mac: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
