#!/usr/bin/env python3
"""FPGA pin figures of the interface budgets"""

import argparse
import json
import os
import re
import sys

TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
CORNERS = ("min", "max")

# Interfaces, their pins and the I/O cell registers that each pin must have. A reference pin
# gives the skew of the others against it, at one operating point.
INTERFACES = [
    {"name": "link_a_receive", "pins": r"link_a_data\[\d+\]", "registers": ["IDDRX2F"]},
    {"name": "link_b_receive", "pins": r"link_b_data\[\d+\]", "registers": ["IDDRX2F"]},
    {"name": "link_a_credit", "pins": r"link_a_credit_(clk|data)", "registers": ["ODDRX1F"],
     "reference": "link_a_credit_clk"},
    {"name": "link_b_credit", "pins": r"link_b_credit_(clk|data)", "registers": ["ODDRX1F"],
     "reference": "link_b_credit_clk"},
    {"name": "sram_clock", "pins": r"sram_clk", "registers": ["ODDRX1F"]},
    {"name": "sram_address", "pins": r"sram_(address\[\d+\]|byte_write_n\[\d\]|write_n|chip_enable_n)",
     "registers": ["OREG"], "reference": "sram_clk"},
    {"name": "sram_dq", "pins": r"sram_dq\[\d+\]", "registers": ["IREG", "OREG", "TSREG"],
     "reference": "sram_clk"},
    {"name": "rgmii", "pins": r"rgmii_(txc|tx_ctl|txd)\[\d+\]", "registers": ["ODDRX1F"],
     "reference": "rgmii_txc[{port}]"},
    {"name": "host_input", "pins": r"host_(data\[\d\]|rxf_n|txe_n)", "registers": ["IREG"], "delay_taps": 59},
    {"name": "host_output", "pins": r"host_(data\[\d\]|rd_n|wr_n|oe_n)", "registers": ["OREG"]},
    {"name": "host_release", "pins": r"host_data\[\d\]", "registers": ["TSREG"]},
]

# The port that each RGMII pin belongs to, for the per-port skew
RGMII_PORT = {"rgmii_txc": 1, "rgmii_tx_ctl": 1, "rgmii_txd": 4}

# Clock pin of each register, and either its data input from the pad or its output toward the
# pad with the buffer arc that follows. The database names each by IOLOGIC:MODE=<register>.
REGISTERS = {
    "IDDRX2F": {"clock": "ECLK", "input": "DI"},
    "IREG": {"clock": "CLK", "input": "DI"},
    "ODDRX1F": {"clock": "CLK", "output": "IOLDO", "pad": "PADDO"},
    "OREG": {"clock": "CLK", "output": "IOLDO", "pad": "PADDO"},
    "TSREG": {"clock": "CLK", "output": "IOLTO", "pad": "PADDT"},
}

# Clock buffers, from input to output, and whether the SDF must give the buffer a delay. nextpnr
# writes no delay for the edge clock buffers, and the database has none either.
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO", True), "ECLKSYNCB": ("ECLKI", "ECLKO", False),
                 "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO", False)}
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "TRELLIS_IO"}

TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
NAME = r"((?:\\.|[^\s\\()])+)"
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")
SDF_IOPATH = re.compile(r"\(IOPATH (\w+) (\w+) " + TRIPLE + " " + TRIPLE + r"\)$")
SDF_SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                           + TRIPLE + " " + TRIPLE + r"\)$")
SDF_HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) "[^"]*"\)$')
SDF_OPEN = {"(DELAYFILE": None, "(CELL": "DELAYFILE", "(DELAY": "CELL", "(ABSOLUTE": "DELAY",
            "(TIMINGCHECK": "CELL"}

LPF_LINES = [
    re.compile(r'LOCATE COMP "([^"]+)" SITE "(\w+)";$'),
    re.compile(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);$'),
    re.compile(r'FREQUENCY PORT "([^"]+)" [\d.]+ MHz;$'),
]


class BudgetError(Exception):
    pass


def say(message):
    print(f"io_budget: {message}", flush=True)


def ns(picoseconds):
    return picoseconds / 1000.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Database:
    """Trellis cell timing of one speed grade, in ps, as [min, typ, max] triples."""

    def __init__(self, path):
        with open(path) as handle:
            self.cells = json.load(handle)
        if not isinstance(self.cells, dict):
            raise BudgetError(f"{path}: not a cell timing database")
        self.path = path
        self.taken = []

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"{self.path}: no cell {cell}")
        return self.cells[cell]

    def iopath(self, cell, source, sink):
        """Min and max delay over both output edges, in ns."""
        found = [entry for entry in self.entries(cell)
                 if entry.get("type") == "IOPath" and entry.get("from_pin") == source
                 and entry.get("to_pin") == sink]
        if len(found) != 1:
            raise BudgetError(f"{self.path}: {cell} has {len(found)} IOPath entries {source} to {sink}, "
                              f"expected one")
        entry = found[0]
        for edge in ("rising", "falling"):
            if not (isinstance(entry.get(edge), list) and len(entry[edge]) == 3
                    and all(isinstance(value, int) for value in entry[edge])):
                raise BudgetError(f"{self.path}: {cell} {source} to {sink}: {edge} is not a ps triple")
        figure = (ns(min(entry["rising"][0], entry["falling"][0])),
                  ns(max(entry["rising"][2], entry["falling"][2])))
        self.record(f"{cell} IOPath {source} to {sink}", entry["rising"], entry["falling"], figure)
        return figure

    def setup_hold(self, cell, clock, pin):
        """Setup and hold of a pin against the rising clock edge, max corner, in ns."""
        found = [entry for entry in self.entries(cell)
                 if entry.get("type") == "SetupHold" and entry.get("pin") == pin
                 and entry.get("clock") == ["posedge", clock]]
        if len(found) != 1:
            raise BudgetError(f"{self.path}: {cell} has {len(found)} SetupHold entries for {pin} "
                              f"against posedge {clock}, expected one")
        entry = found[0]
        for kind in ("setup", "hold"):
            if not (isinstance(entry.get(kind), list) and len(entry[kind]) == 3
                    and all(isinstance(value, int) for value in entry[kind])):
                raise BudgetError(f"{self.path}: {cell} {pin}: {kind} is not a ps triple")
        figure = (ns(entry["setup"][2]), ns(entry["hold"][2]))
        self.record(f"{cell} SetupHold {pin} to posedge {clock}", entry["setup"], entry["hold"], figure)
        return figure

    def record(self, what, first, second, figure):
        line = f"{what}: {first} {second} ps, taken as {figure[0]:.3f} and {figure[1]:.3f} ns"
        if line not in self.taken:
            self.taken.append(line)


def read_lpf(path):
    """I/O type of every port."""
    iotypes = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            for pattern in LPF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise BudgetError(f"{path}:{number}: unparsed line: {line[:120]}")
            if pattern is LPF_LINES[1]:
                settings = dict(item.split("=") for item in match.group(2).split())
                if "IO_TYPE" not in settings:
                    raise BudgetError(f"{path}:{number}: {match.group(1)} has no IO_TYPE")
                iotypes[match.group(1)] = settings["IO_TYPE"]
    if not iotypes:
        raise BudgetError(f"{path}: no IOBUF lines")
    return iotypes


def triple_range(groups):
    """Min and max of a rise and a fall triple, in ns. nextpnr writes some fabric wires with the
    min corner above the max, as the database gives them, so the extremes of all six are taken."""
    values = [int(value) for value in groups]
    return ns(min(values)), ns(max(values))


def read_sdf(path):
    wires = {}
    paths = {}
    celltypes = {}
    stack = []
    instance = None
    celltype = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line:
                continue
            context = stack[-1] if stack else None

            # Close groups
            if re.fullmatch(r"\)+", line):
                if len(line) > len(stack):
                    raise BudgetError(f"{where}: unbalanced parenthesis")
                for _ in line:
                    if stack.pop() == "CELL":
                        instance = celltype = None
                continue

            # Open groups, each only where SDF allows it
            if line in SDF_OPEN:
                if SDF_OPEN[line] != context:
                    raise BudgetError(f"{where}: {line[1:]} inside {context}")
                stack.append(line[1:])
                continue

            if context == "DELAYFILE":
                if SDF_HEADER.match(line) or line == "(DIVIDER /)":
                    continue
                if line.startswith("(TIMESCALE"):
                    if line != "(TIMESCALE 1ps)":
                        raise BudgetError(f"{where}: only a 1ps time scale is read, got {line}")
                    continue

            if context == "CELL":
                match = re.fullmatch(r'\(CELLTYPE "([^"]+)"\)', line)
                if match:
                    celltype = match.group(1)
                    continue
                match = re.fullmatch(r"\(INSTANCE ?(.*)\)", line)
                if match and celltype is not None:
                    instance = unescape(match.group(1))
                    if instance in celltypes:
                        raise BudgetError(f"{where}: instance {instance} given twice")
                    celltypes[instance] = celltype
                    continue

            if context == "ABSOLUTE":
                match = SDF_INTERCONNECT.match(line)
                if match:
                    source = unescape(match.group(1))
                    sink = unescape(match.group(2))
                    wires[(source, sink)] = triple_range(match.groups()[2:8])
                    continue
                match = SDF_IOPATH.match(line)
                if match and instance is not None:
                    paths[(instance, match.group(1), match.group(2))] = triple_range(match.groups()[2:8])
                    continue

            if context == "TIMINGCHECK" and SDF_SETUPHOLD.match(line):
                continue

            raise BudgetError(f"{where}: unparsed SDF construct in {context}: {line[:120]}")
    if stack:
        raise BudgetError(f"{path}: file ends inside {stack[-1]}")
    if not wires:
        raise BudgetError(f"{path}: no interconnect delays")
    return wires, paths, celltypes


def as_int(value):
    if isinstance(value, int):
        return value
    try:
        return int(str(value).strip(), 2)
    except ValueError:
        return None


class Design:
    def __init__(self, netlist_path, sdf_path):
        with open(netlist_path) as handle:
            design = json.load(handle)
        tops = [module for module in design.get("modules", {}).values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise BudgetError(f"{netlist_path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.cells = top["cells"]
        self.wires, self.paths, celltypes = read_sdf(sdf_path)
        self.sdf_path = sdf_path
        self.unmodelled = set()

        # Name each port bit
        self.port_bits = {}
        for name, port in top.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                self.port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        # Drivers and users of each net bit
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if directions.get(port) == "output":
                    self.drivers[bits[0]] = (name, port)
                else:
                    self.users.setdefault(bits[0], []).append((name, port))

        # The pad cell of every pin, found by its package pin net
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_IO":
                continue
            bit = self.net(name, "B")
            if bit in self.port_bits:
                self.pads[self.port_bits[bit]] = name

        # Every I/O cell and clock buffer must be the same cell in the SDF
        for name, cell in self.cells.items():
            if cell["type"] in ("IOLOGIC", "SIOLOGIC") or cell["type"] in CLOCK_BUFFERS:
                if celltypes.get(name) != cell["type"]:
                    raise BudgetError(f"{sdf_path}: no timing of {cell['type']} {name}")

    def net(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def wire(self, source, sink):
        delay = self.wires.get((f"{source[0]}/{source[1]}", f"{sink[0]}/{sink[1]}"))
        if delay is None:
            raise BudgetError(f"{self.sdf_path}: no INTERCONNECT {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return delay

    def iopath(self, cell, source, sink):
        delay = self.paths.get((cell, source, sink))
        if delay is None:
            raise BudgetError(f"{self.sdf_path}: no IOPATH {source} to {sink} of {cell}")
        return delay

    def iologic(self, pin, pad):
        """The I/O cell of a pad, reached through its input or its output and enable."""
        found = set()
        for user in self.users.get(self.net(pad, "O"), []):
            if self.cells[user[0]]["type"] in ("IOLOGIC", "SIOLOGIC") and user[1] == "PADDI":
                found.add(user[0])
        for pad_pin in ("IOLDO", "IOLTO"):
            driver = self.drivers.get(self.net(pad, pad_pin))
            if driver and self.cells[driver[0]]["type"] in ("IOLOGIC", "SIOLOGIC"):
                found.add(driver[0])
        if len(found) != 1:
            raise BudgetError(f"{pin}: {len(found)} I/O cells at its pad, expected one")
        return found.pop()

    def registers(self, cell):
        """Registers of an I/O cell, named as in the database."""
        parameters = self.cells[cell].get("parameters", {})
        connected = {port for port in self.cells[cell]["connections"] if self.net(cell, port) is not None}
        mode = parameters.get("MODE")
        found = []
        if mode == "IDDRXN" and parameters.get("IDDRXN.MODE") == "IDDRX2":
            found.append("IDDRX2F")
        elif mode == "IDDRX1_ODDRX1":
            if "IOLDO" in connected:
                found.append("ODDRX1F")
            if "RXDATA0" in connected:
                found.append("IDDRX1F")
        elif mode == "IREG_OREG":
            if parameters.get("FF.INREGMODE") == "FF":
                found.append("IREG")
            if parameters.get("OUTREG.OUTREGMODE") == "FF":
                found.append("OREG")
            if parameters.get("TSREG.OUTREGMODE") == "FF":
                found.append("TSREG")
        else:
            raise BudgetError(f"I/O cell {cell} has mode {mode}, which this script does not read")
        for parameter in ("CLKIMUX", "CLKOMUX"):
            if parameters.get(parameter, "CLK").strip() != "CLK":
                raise BudgetError(f"I/O cell {cell} has {parameter} = {parameters[parameter]}, "
                                  f"an inverted clock, which this script does not read")
        return found

    def clock(self, cell, pin):
        """Root of the clock on an I/O cell pin, and the clock's arrival there."""
        arrival = (0.0, 0.0)
        here = (cell, pin)
        while True:
            net = self.net(*here)
            driver = self.drivers.get(net) if net is not None else None
            if driver is None:
                raise BudgetError(f"clock pin {here[0]}/{here[1]} has no driver")
            delay = self.wire(driver, here)
            arrival = (arrival[0] + delay[0], arrival[1] + delay[1])
            driver_type = self.cells[driver[0]]["type"]
            if driver_type in CLOCK_BUFFERS:
                source, sink, required = CLOCK_BUFFERS[driver_type]
                if driver[1] != sink:
                    raise BudgetError(f"clock of {cell}/{pin} leaves {driver_type} {driver[0]} at {driver[1]}")
                if required or (driver[0], source, sink) in self.paths:
                    delay = self.iopath(driver[0], source, sink)
                    arrival = (arrival[0] + delay[0], arrival[1] + delay[1])
                else:
                    self.unmodelled.add(driver_type)
                here = (driver[0], source)
                continue
            if driver_type not in CLOCK_SOURCES:
                raise BudgetError(f"clock of {cell}/{pin} comes from {driver_type} {driver[0]}")
            return driver, arrival


def add(*figures):
    return tuple(sum(figure[index] for figure in figures) for index in range(2))


class Budget:
    def __init__(self, database, iotypes, design):
        self.database = database
        self.iotypes = iotypes
        self.design = design
        self.delay_lines = 0

    def pin_input(self, pin, iotype):
        return self.database.iopath(f"PIO:IOTYPE={iotype}", "PAD", "PADDI")

    def root_delay(self, root):
        """Delay from the root's reference point, a clock pin or a clock source output."""
        cell = self.design.cells[root[0]]
        if cell["type"] != "TRELLIS_IO":
            return f"{root[0]}/{root[1]}", (0.0, 0.0)
        bit = self.design.net(root[0], "B")
        pin = self.design.port_bits.get(bit)
        if pin is None or pin not in self.iotypes:
            raise BudgetError(f"clock pad {root[0]} has no pin with an I/O type")
        return f"pin {pin}", self.pin_input(pin, self.iotypes[pin])

    def figures(self, interface, pins):
        results = []
        for pin in pins:
            pad = self.design.pads[pin]
            iotype = self.iotypes.get(pin)
            if iotype is None:
                raise BudgetError(f"{pin} has no IO_TYPE in the LPF")
            noted = self.design.cells[pad].get("attributes", {}).get("IO_TYPE")
            if noted is not None and noted != iotype:
                raise BudgetError(f"{pin} is {noted} in the netlist and {iotype} in the LPF")
            cell = self.design.iologic(pin, pad)
            found = self.design.registers(cell)
            for register in interface["registers"]:
                if register not in found:
                    raise BudgetError(f"{pin}: no {register} in I/O cell {cell} (it has {', '.join(found) or 'none'})")

            # Check the input delay line
            if any("input" in REGISTERS[register] for register in interface["registers"]):
                taps = as_int(self.design.cells[cell].get("parameters", {}).get("DELAY.DEL_VALUE", "0"))
                expected = interface.get("delay_taps", 0)
                if taps != expected:
                    raise BudgetError(f"{pin}: input delay of {taps} taps, expected {expected}")

            for register in interface["registers"]:
                info = REGISTERS[register]
                root, arrival = self.design.clock(cell, info["clock"])
                reference, root_delay = self.root_delay(root)
                clock_path = add(root_delay, arrival)
                entry = {"pin": pin, "iotype": iotype, "cell": cell, "register": register,
                         "reference": reference, "clock_arrival": arrival, "clock_path": clock_path}
                database_cell = f"IOLOGIC:MODE={register}"
                if "input" in info:
                    setup, hold = self.database.setup_hold(database_cell, info["clock"], info["input"])
                    data_path = add(self.pin_input(pin, iotype), self.design.wire((pad, "O"), (cell, "PADDI")))
                    if self.design.net(cell, "DI") is not None:
                        data_path = add(data_path, self.design.wire((cell, "INDD"), (cell, "DI")))
                        self.delay_lines += 1
                    entry.update(data_path=data_path, setup=setup + data_path[1] - clock_path[0],
                                 hold=hold - data_path[0] + clock_path[1])
                else:
                    output = info["output"]
                    launch = self.database.iopath(database_cell, "CLK", output)
                    route = self.design.wire((cell, output), (pad, output))
                    buffer = self.database.iopath(f"PIO:IOTYPE={iotype}", info["pad"], "PAD")
                    entry.update(clock_to_pin=add(clock_path, launch, route, buffer))
                results.append(entry)
        return results


def select_pins(interface, design, iotypes):
    pattern = re.compile(interface["pins"] + "$")
    pins = sorted((pin for pin in iotypes if pattern.match(pin)), key=pin_order)
    if not pins:
        raise BudgetError(f"{interface['name']}: no pins match {interface['pins']} in the LPF")
    for pin in pins:
        if pin not in design.pads:
            raise BudgetError(f"{interface['name']}: pin {pin} has no pad in the netlist")
    return pins


def pin_order(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def reference_of(interface, pin):
    """Reference pin of a pin's skew, or None."""
    reference = interface.get("reference")
    if reference is None:
        return None
    if "{port}" in reference:
        name, index = pin_order(pin)
        reference = reference.format(port=index // RGMII_PORT[name])
    return reference


def clock_to_pin(results):
    """Clock to pin of every output, enables left out, by pin."""
    return {entry["pin"]: entry for entries in results.values() for entry in entries
            if "clock_to_pin" in entry and entry["register"] != "TSREG"}


def skews(interface, results, register, outputs):
    """Range of each pin's clock to pin less its reference's, each difference at one operating point."""
    differences = []
    for entry in results:
        if entry["register"] != register:
            continue
        pin = entry["pin"]
        reference = reference_of(interface, pin)
        if reference is None or reference == pin:
            continue
        if reference not in outputs:
            raise BudgetError(f"{interface['name']}: reference pin {reference} of {pin} has no clock to pin")
        for index in range(len(CORNERS)):
            differences.append(entry["clock_to_pin"][index] - outputs[reference]["clock_to_pin"][index])
    return (min(differences), max(differences)) if differences else None


def summarize(interface, results, outputs):
    """Min and max of each figure over the interface's pins, per register."""
    summary = {}
    for register in interface["registers"]:
        entries = [entry for entry in results if entry["register"] == register]
        line = {"pins": len(entries), "references": sorted({entry["reference"] for entry in entries}),
                "clock_arrival": (min(entry["clock_arrival"][0] for entry in entries),
                                  max(entry["clock_arrival"][1] for entry in entries))}
        if "setup" in entries[0]:
            line["setup"] = max(entry["setup"] for entry in entries)
            line["hold"] = max(entry["hold"] for entry in entries)
            line["data_path"] = (min(entry["data_path"][0] for entry in entries),
                                 max(entry["data_path"][1] for entry in entries))
        else:
            line["clock_to_pin"] = (min(entry["clock_to_pin"][0] for entry in entries),
                                    max(entry["clock_to_pin"][1] for entry in entries))
            skew = skews(interface, entries, register, outputs)
            if skew is not None:
                line["skew"] = skew
        summary[register] = line
    return summary


def span(figure):
    return f"{figure[0]:.3f} to {figure[1]:.3f}"


def table(summaries):
    """One line per interface and register."""
    lines = ["| Interface | Register | Pins | Clock from | Clock arrival (ns) | Setup, hold at pins (ns) | "
             "Clock to pin (ns) | Less reference (ns) |", "|---|---|---|---|---|---|---|---|"]
    for name, summary in summaries.items():
        for register, line in summary.items():
            setup_hold = f"{line['setup']:.3f}, {line['hold']:.3f}" if "setup" in line else ""
            clock_to_pin = span(line["clock_to_pin"]) if "clock_to_pin" in line else ""
            skew = span(line["skew"]) if "skew" in line else ""
            lines.append(f"| {name} | {register} | {line['pins']} | {', '.join(line['references'])} | "
                         f"{span(line['clock_arrival'])} | {setup_hold} | {clock_to_pin} | {skew} |")
    return lines


def worst(all_summaries):
    """Worst of every figure over the seeds."""
    combined = {}
    for summaries in all_summaries.values():
        for name, summary in summaries.items():
            target = combined.setdefault(name, {})
            for register, line in summary.items():
                if register not in target:
                    target[register] = json.loads(json.dumps(line))
                    continue
                old = target[register]
                for key, value in line.items():
                    if key in ("setup", "hold"):
                        old[key] = max(old[key], value)
                    elif key in ("clock_arrival", "clock_to_pin", "data_path", "skew"):
                        old[key] = [min(old[key][0], value[0]), max(old[key][1], value[1])]
    return combined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", help="seed directories, each with routed.json and routed.sdf")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    parser.add_argument("--timing-database", default=TIMING_DATABASE)
    parser.add_argument("--interfaces", help="comma-separated subset of the interfaces")
    parser.add_argument("--json", help="write every figure here")
    arguments = parser.parse_args()

    interfaces = INTERFACES
    if arguments.interfaces:
        wanted = arguments.interfaces.split(",")
        unknown = set(wanted) - {interface["name"] for interface in INTERFACES}
        if unknown:
            parser.error(f"unknown interfaces: {', '.join(sorted(unknown))}")
        interfaces = [interface for interface in INTERFACES if interface["name"] in wanted]

    all_summaries = {}
    details = {}
    try:
        say(f"reading {arguments.timing_database}")
        database = Database(arguments.timing_database)
        say(f"reading {arguments.lpf}")
        iotypes = read_lpf(arguments.lpf)
        for seed in arguments.seeds:
            label = os.path.basename(os.path.normpath(seed))
            for name in ("routed.json", "routed.sdf"):
                if not os.path.isfile(os.path.join(seed, name)):
                    raise BudgetError(f"{os.path.join(seed, name)} does not exist")
            say(f"{label}: reading {os.path.join(seed, 'routed.sdf')} and routed.json")
            design = Design(os.path.join(seed, "routed.json"), os.path.join(seed, "routed.sdf"))
            budget = Budget(database, iotypes, design)
            results = {}
            for interface in interfaces:
                pins = select_pins(interface, design, iotypes)
                results[interface["name"]] = budget.figures(interface, pins)
                say(f"{label}: {interface['name']}, {len(pins)} pins")
            outputs = clock_to_pin(results)
            summaries = {interface["name"]: summarize(interface, results[interface["name"]], outputs)
                         for interface in interfaces}
            details[label] = results
            all_summaries[label] = summaries
            if design.unmodelled:
                say(f"{label}: no delay in the SDF or the database for {', '.join(sorted(design.unmodelled))} "
                    f"on the clock paths, taken as zero")
            if budget.delay_lines:
                say(f"{label}: {budget.delay_lines} inputs pass an input delay line, which neither the SDF nor "
                    f"the database gives; their figures leave it out")
    except (BudgetError, OSError, ValueError, KeyError) as error:
        say(f"FAIL cannot derive the figures: {error}")
        return 1

    say("figures taken from the timing database:")
    for line in database.taken:
        print(f"  {line}")
    for label, summaries in all_summaries.items():
        print(f"\nSeed {label}, figures from {arguments.lpf}, the database and {label}/routed.sdf:\n")
        print("\n".join(table(summaries)))
    combined = worst(all_summaries)
    if len(all_summaries) > 1:
        print(f"\nWorst over {', '.join(all_summaries)}:\n")
        print("\n".join(table(combined)))

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"database": database.taken, "seeds": all_summaries, "worst": combined,
                       "pins": details}, handle, indent=1)
    say(f"PASS figures of {len(interfaces)} interfaces on {len(all_summaries)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
