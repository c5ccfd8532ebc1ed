#!/usr/bin/env python3
"""Run the flow checks on the design, and on bad inputs that each check must reject."""

import argparse
import filecmp
import json
import os
import shutil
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

    # Drop the output register of the first registered row and expect a failure
    with open(args.table) as source:
        lines = source.read().splitlines(keepends=True)
    changed = None
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 5 and fields[4] == "OUTREG":
            fields[4] = "NOREG"
            lines[index] = "  ".join(fields) + "\n"
            changed = f"{fields[0]}: expected {fields[2]} {fields[1]} x{fields[3]} NOREG"
            break
    no_register_table = os.path.join(args.build, "no_register_bram_map.txt")
    with open(no_register_table, "w") as output:
        output.writelines(lines)
    results.record("R13 check rejects a missing output register",
                   changed is not None and run(bram + ["--table", no_register_table], changed) != 0)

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


def floorplan(args, results):
    """The block RAM floorplan's rules against the netlist, and against netlists they must reject."""
    plan = os.path.join(os.path.dirname(HERE), "constraints", "bram_floorplan.py")
    check = [sys.executable, plan]
    results.record("block RAM floorplan fits the netlist", run(check + [args.json]) == 0)

    with open(args.json) as source:
        modules = json.load(source)["modules"]
    top = [m for m in modules.values() if m.get("attributes", {}).get("top")][0]
    block_rams = {name: cell["type"] for name, cell in top["cells"].items()
                  if cell["type"] in ("DP16KD", "PDPW16KD")}

    def netlist_with(rams, label):
        path = os.path.join(args.build, f"floorplan_{label}.json")
        cells = {name: {"type": kind} for name, kind in rams.items()}
        with open(path, "w") as output:
            json.dump({"modules": {"top": {"attributes": {"top": 1}, "cells": cells}}}, output)
        return path

    # One frame FIFO RAM renamed, so its rule finds three RAMs for four sites
    renamed = dict(block_rams)
    victim = sorted(name for name in renamed if name.startswith("egress[3].bridge.bridge.frame_fifo."))[0]
    renamed["moved." + victim] = renamed.pop(victim)
    results.record("floorplan rejects a FIFO with a block RAM missing",
                   run(check + [netlist_with(renamed, "renamed")], "3 block RAMs named egress[3]") != 0)

    # No link B FIFO at all
    no_link_b = {name: kind for name, kind in block_rams.items() if not name.startswith("link_b.")}
    results.record("floorplan rejects a rule that matches no block RAM",
                   run(check + [netlist_with(no_link_b, "no_link_b")], "no block RAM named link_b") != 0)

    # A site given to two block RAMs
    with open(plan) as source:
        text = source.read()
    twice = text.replace("[80, 82, 84, 87]", "[80, 82, 84, 84]")
    twice_plan = os.path.join(args.build, "bram_floorplan_twice.py")
    with open(twice_plan, "w") as output:
        output.write(twice)
    results.record("floorplan rejects a site given twice",
                   twice != text and run([sys.executable, twice_plan, args.json], "X84/Y22 is given twice") != 0)


def hold(args, results):
    os.makedirs(args.build, exist_ok=True)
    cases = args.cases
    netlist = os.path.join(cases, "hold_design.json")
    report = os.path.join(cases, "hold_design_report.json")
    check = script("hold_report.py")

    def hold_run(sdf, netlist=netlist, report=report, expect=None):
        return run(check + ["--sdf", os.path.join(cases, sdf), "--netlist", netlist, "--report", report], expect)

    # The good case passes only if the negedge launch is given its half period
    results.record("hold check accepts a design that meets hold on both edges", hold_run("hold_met.sdf") == 0)
    results.record("hold check rejects a path shorter than the hold time plus clock skew",
                   hold_run("hold_missed.sdf", expect="misses hold by 0.344 ns at capture/DI") == 1)
    results.record("hold check rejects an SDF construct it does not read",
                   hold_run("hold_unknown_construct.sdf", expect="unparsed SDF construct") == 2)

    # Plant faults in copies of the netlist and the report
    with open(netlist) as source:
        design = json.load(source)
    with open(report) as source:
        clocks = json.load(source)
    unknown_type = json.loads(json.dumps(design))
    unknown_type["modules"]["top"]["cells"]["logic"]["type"] = "MULT18X18D"
    fabric_clock = json.loads(json.dumps(design))
    fabric_clock["modules"]["top"]["cells"]["half"]["connections"]["CLK"] = [5]
    extra_clock = json.loads(json.dumps(clocks))
    extra_clock["fmax"]["$glbnet$other"] = {"achieved": 200.0, "constraint": 100.0}
    planted = {
        "a cell type it does not know": ("unknown_type.json", unknown_type, "netlist",
                                         "which this script does not know"),
        "a clock from fabric logic, which it cannot name": ("fabric_clock.json", fabric_clock, "netlist",
                                                            "so it has no name"),
        "a listed clock with no endpoint": ("extra_clock_report.json", extra_clock, "report",
                                            "no endpoint checked for $glbnet$other"),
    }
    for label, (name, content, role, expect) in planted.items():
        path = os.path.join(args.build, name)
        with open(path, "w") as output:
            json.dump(content, output)
        files = {"netlist": path} if role == "netlist" else {"report": path}
        results.record(f"hold check rejects {label}", hold_run("hold_met.sdf", expect=expect, **files) != 0)

    # A seed that misses hold, or was never checked for it, must fail the place-and-route report
    for label, sdf, expect in (("misses hold", "hold_missed.sdf", "misses hold"),
                               ("has no hold result", None, "hold not analysed")):
        seed = os.path.join(args.build, "seed-1")
        os.makedirs(seed, exist_ok=True)
        for name in ("hold.json", "fic_top.config"):
            if os.path.exists(os.path.join(seed, name)):
                os.remove(os.path.join(seed, name))
        shutil.copy(report, os.path.join(seed, "report.json"))
        open(os.path.join(seed, "fic_top.config"), "w").close()
        if sdf:
            run(check + ["--sdf", os.path.join(cases, sdf), "--netlist", netlist, "--report", report,
                         "--json", os.path.join(seed, "hold.json")])
        summary = script("pnr_report.py") + ["--output", os.path.join(args.build, "pnr.md"), "--seed", "1", seed]
        results.record(f"place-and-route report fails a seed that {label}", run(summary, expect) != 0)


def io_budget(args, results):
    os.makedirs(args.build, exist_ok=True)
    cases = args.cases
    check = script("io_budget.py") + ["--interfaces", "link_a_receive,sram_clock,sram_address,host_input,"
                                      "host_output,host_release"]
    with open(os.path.join(cases, "io_budget.lpf")) as source:
        lpf = source.read()
    with open(os.path.join(cases, "io_budget_design.json")) as source:
        design = json.load(source)
    with open(args.timing_database) as source:
        database = json.load(source)

    def write(name, content):
        path = os.path.join(args.build, name)
        with open(path, "w") as output:
            if isinstance(content, str):
                output.write(content)
            else:
                json.dump(content, output)
        return path

    def budget_run(sdf="io_budget_met.sdf", netlist=design, lpf_text=lpf, cells=database, expect=None, figures=None):
        seed = os.path.join(args.build, "seed-case")
        os.makedirs(seed, exist_ok=True)
        shutil.copy(os.path.join(cases, sdf), os.path.join(seed, "routed.sdf"))
        write(os.path.join("seed-case", "routed.json"), netlist)
        command = check + ["--lpf", write("case.lpf", lpf_text), "--timing-database", write("cells.json", cells),
                           seed]
        if figures:
            command += ["--json", figures]
        return run(command, expect)

    # The good case, and its figures against the hand arithmetic of the case
    figures = os.path.join(args.build, "figures.json")
    accepted = budget_run(figures=figures) == 0
    expected = {
        ("host_output", "OREG", "clock_to_pin"): [4.108, 4.531],
        ("host_input", "IREG", "setup"): 0.266,
        ("host_input", "IREG", "hold"): 0.407,
        ("link_a_receive", "IDDRX2F", "hold"): 0.398,
        ("sram_address", "OREG", "skew"): [0.295, 0.299],
    }
    if accepted:
        with open(figures) as source:
            summary = json.load(source)["seeds"]["seed-case"]
        for (interface, register, key), value in expected.items():
            got = summary[interface][register][key]
            same = all(abs(a - b) < 0.0005 for a, b in zip(got if isinstance(got, list) else [got],
                                                           value if isinstance(value, list) else [value]))
            print(f"    {interface} {register} {key}: {got}, by hand {value}")
            accepted = accepted and same
    results.record("I/O budget derives the case's figures as worked by hand", accepted)

    # Planted faults, each of which must stop the script with its message
    no_tsreg = json.loads(json.dumps(design))
    no_tsreg["modules"]["top"]["cells"]["host_data[0]$tr_io$IOL"]["parameters"]["TSREG.OUTREGMODE"] = "NONE"
    no_cell = {name: entries for name, entries in database.items() if name != "IOLOGIC:MODE=TSREG"}
    renamed_pin = json.loads(json.dumps(database))
    for entry in renamed_pin["IOLOGIC:MODE=IDDRX2F"]:
        if entry.get("pin") == "DI":
            entry["pin"] = "D"
    planted = {
        "a clock path missing from the SDF": ({"sdf": "io_budget_missing_clock.sdf"}, "no INTERCONNECT"),
        "an SDF line it does not parse": ({"sdf": "io_budget_unparsed.sdf"}, "unparsed SDF construct"),
        "an LPF line it does not parse": ({"lpf_text": lpf + "USE PRIMARY NET \"host_clk\";\n"}, "unparsed line"),
        "an I/O type the database lacks": ({"lpf_text": lpf.replace(
            'PORT "host_data[0]" IO_TYPE=LVCMOS33', 'PORT "host_data[0]" IO_TYPE=HSUL12')},
            "no cell PIO:IOTYPE=HSUL12"),
        "a pin with no pad in the netlist": ({"lpf_text": lpf + 'IOBUF PORT "host_data[1]" IO_TYPE=LVCMOS33;\n'},
                                             "host_data[1] has no pad"),
        "an I/O cell without its release register": ({"netlist": no_tsreg}, "no TSREG"),
        "a register mode the database lacks": ({"cells": no_cell}, "no cell IOLOGIC:MODE=TSREG"),
        "a setup and hold entry under another pin name": ({"cells": renamed_pin}, "0 SetupHold entries for DI"),
    }
    for label, (changes, expect) in planted.items():
        results.record(f"I/O budget rejects {label}", budget_run(expect=expect, **changes) == 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("pinplan", "netlist", "hold", "io-budget"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--top", default="rtl/shell/fic_top.sv")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    parser.add_argument("--doc", default="doc/pinplan.rst")
    parser.add_argument("--json")
    parser.add_argument("--table", default="scripts/bram_map.txt")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--timing-database", default="/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
    args = parser.parse_args()

    results = Results()
    print(f"flow_selftest: {args.mode} checks")
    if args.mode == "pinplan":
        pinplan(args, results)
    elif args.mode == "hold":
        hold(args, results)
    elif args.mode == "io-budget":
        io_budget(args, results)
    else:
        if not args.json:
            sys.exit("flow_selftest: --json is needed for the netlist checks")
        netlist(args, results)
        floorplan(args, results)
    results.finish()


if __name__ == "__main__":
    main()
