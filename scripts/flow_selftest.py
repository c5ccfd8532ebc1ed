#!/usr/bin/env python3
"""Run the flow checks on the design, and on bad inputs that each check must reject."""

import argparse
import filecmp
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# A flip-flop clocked by a fabric divider, which the clock check must reject
DIVIDED_CLOCK = """
module divided_clock (input logic clk, input logic d, output logic q);
  logic half;
  always_ff @(posedge clk) half <= ~half;
  always_ff @(posedge half) q <= d;
endmodule
"""


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok):
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed else 0)


def run(command, expect=None):
    """Run a command and return its exit status. With expect, a failure must print that text."""
    print("  $ " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines()[-12:]:
        print("    " + line)
    if expect is not None and result.returncode != 0 and expect not in result.stdout:
        print(f"    failed without naming {expect}")
        return 0
    return result.returncode


def script(name):
    return [sys.executable, os.path.join(HERE, name)]


def pinplan(args, results):
    for committed, generated in ((args.lpf, os.path.join(args.build, "fic_top.lpf")),
                                 (args.doc, os.path.join(args.build, "pinplan.rst"))):
        same = os.path.exists(committed) and os.path.exists(generated) and \
            filecmp.cmp(committed, generated, shallow=False)
        results.record(f"{committed} matches the generator", same)

    check = script("check_lpf.py") + ["--iodb", args.iodb, "--top", args.top]
    results.record("check_lpf accepts the committed LPF", run(check + ["--lpf", args.lpf]) == 0)

    with open(args.lpf) as source:
        lines = source.read().splitlines(keepends=True)
    bad_inputs = {
        "missing IO_TYPE": [line for line in lines if not line.startswith('IOBUF PORT "sram_write_n"')],
        "missing LOCATE": [line for line in lines if not line.startswith('LOCATE COMP "link_b_data[3]"')],
        "3.3 V signal in a 2.5 V bank": [line.replace('"A3"', '"W24"') if '"reset_n"' in line else line
                                         for line in lines],
    }
    for name, bad_lines in bad_inputs.items():
        path = os.path.join(args.build, "bad_" + name.replace(" ", "_").replace(".", "") + ".lpf")
        with open(path, "w") as output:
            output.writelines(bad_lines)
        results.record(f"check_lpf rejects an LPF with {name}", run(check + ["--lpf", path]) != 0)


def netlist(args, results):
    os.makedirs(args.build, exist_ok=True)
    bram = script("check_bram_map.py") + ["--json", args.json]
    results.record("R13 block RAM map matches the table", run(bram + ["--table", args.table]) == 0)

    # Change the first row's count and expect a failure
    with open(args.table) as source:
        lines = source.read().splitlines(keepends=True)
    changed = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            fields[2] = str(int(fields[2]) + 1)
            lines[index] = "  ".join(fields) + "\n"
            changed = f"{fields[0]}: expected {fields[2]}"
            break
    wrong_table = os.path.join(args.build, "wrong_bram_map.txt")
    with open(wrong_table, "w") as output:
        output.writelines(lines)
    results.record("R13 check rejects a wrong table", run(bram + ["--table", wrong_table], changed) != 0)

    clocks = script("check_clocks.py")
    results.record("every clock comes from a PLL, divider, edge clock or pin", run(clocks + ["--json", args.json]) == 0)

    source_path = os.path.join(args.build, "divided_clock.sv")
    json_path = os.path.join(args.build, "divided_clock.json")
    with open(source_path, "w") as output:
        output.write(DIVIDED_CLOCK)
    synthesized = run(["yosys", "-q", "-p", f"read_slang {source_path} --top divided_clock; "
                       f"synth_ecp5 -nowidelut -top divided_clock -json {json_path}"]) == 0
    results.record("clock check rejects a fabric-divided clock",
                   synthesized and run(clocks + ["--json", json_path]) != 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("pinplan", "netlist"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--top", default="rtl/shell/fic_top.sv")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    parser.add_argument("--doc", default="doc/pinplan.rst")
    parser.add_argument("--json")
    parser.add_argument("--table", default="scripts/bram_map.txt")
    args = parser.parse_args()

    results = Results()
    print(f"flow_selftest: {args.mode} checks")
    if args.mode == "pinplan":
        pinplan(args, results)
    else:
        if not args.json:
            sys.exit("flow_selftest: --json is needed for the netlist checks")
        netlist(args, results)
    results.finish()


if __name__ == "__main__":
    main()
