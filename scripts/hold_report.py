#!/usr/bin/env python3
"""Hold slack per clock on the routed design."""

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

# Cell types and what each one does for hold
CLOCKED_TYPES = {"TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"}
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW"}
PAD_TYPES = {"TRELLIS_IO"}
CLOCK_SOURCE_TYPES = {"EHXPLLL", "CLKDIVF"}
CLOCK_BUFFER_INPUTS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "A"}
KNOWN_TYPES = CLOCKED_TYPES | LOGIC_TYPES | PAD_TYPES | CLOCK_SOURCE_TYPES | set(CLOCK_BUFFER_INPUTS)

# Clock pins of each clocked type, with the parameter that inverts each
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK": "CLKMUX"},
    "DP16KD": {"CLKA": "CLKAMUX", "CLKB": "CLKBMUX"},
    "IOLOGIC": {"CLK": "CLKIMUX", "ECLK": None},
    "SIOLOGIC": {"CLK": "CLKIMUX"},
    "TRELLIS_COMB": {"WCK": "WCKMUX"},
}

# Register outputs that launch data. nextpnr also gives INDD, the pad input after the delay line,
# a clock arc, but nothing is registered there, so it is left with the pads to the I/O budgets.
REGISTER_OUTPUTS = {
    "TRELLIS_FF": re.compile(r"Q$"),
    "DP16KD": re.compile(r"DO[AB]\d+$"),
    "IOLOGIC": re.compile(r"(RXDATA\d|INFF)$"),
    "SIOLOGIC": re.compile(r"(RXDATA\d|INFF)$"),
}
PAD_INPUT_ARCS = {"INDD"}

# A distributed RAM's read data changes after a write on WCK, but nextpnr leaves that delay
# out of the SDF. It is taken from the Trellis timing database that nextpnr itself reads.
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

TRIPLE = r"\((\d+):(\d+):(\d+)\)"
NAME = r"((?:\\.|[^\s\\()])+)"
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")
SDF_IOPATH = re.compile(r"\(IOPATH (\w+) (\w+) " + TRIPLE + " " + TRIPLE + r"\)$")
SDF_SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                           + TRIPLE + " " + TRIPLE + r"\)$")
SDF_HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')
SDF_OPEN = {"(DELAYFILE": None, "(CELL": "DELAYFILE", "(DELAY": "CELL", "(ABSOLUTE": "DELAY",
            "(TIMINGCHECK": "CELL"}


class HoldError(Exception):
    pass


def say(message):
    print(f"hold_report: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, where):
    match = re.match(r"(.*[^\\])/(\w+)$", text)
    if not match:
        raise HoldError(f"{where}: pin reference {text} has no instance")
    return unescape(match.group(1)), match.group(2)


def low(groups):
    """Min-corner figure in ns of the rise and fall triples."""
    return min(int(groups[0]), int(groups[3])) / 1000.0


def load_sdf(path):
    wires = {}
    paths = defaultdict(list)
    checks = defaultdict(dict)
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
                    raise HoldError(f"{where}: unbalanced parenthesis")
                for _ in line:
                    closed = stack.pop()
                    if closed == "CELL":
                        instance = celltype = None
                continue

            # Open groups, each only where SDF allows it
            if line in SDF_OPEN:
                if SDF_OPEN[line] != context:
                    raise HoldError(f"{where}: {line[1:]} inside {context}")
                stack.append(line[1:])
                continue

            if context == "DELAYFILE":
                if SDF_HEADER.match(line) or line == "(DIVIDER /)":
                    continue
                if line.startswith("(TIMESCALE"):
                    if line != "(TIMESCALE 1ps)":
                        raise HoldError(f"{where}: only a 1ps time scale is read, got {line}")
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
                        raise HoldError(f"{where}: instance {instance} given twice")
                    celltypes[instance] = celltype
                    continue

            if context == "ABSOLUTE":
                match = SDF_INTERCONNECT.match(line)
                if match:
                    source = split_pin(match.group(1), where)
                    sink = split_pin(match.group(2), where)
                    wires[source + sink] = low(match.groups()[2:8])
                    continue
                match = SDF_IOPATH.match(line)
                if match and instance:
                    paths[instance].append((match.group(1), match.group(2), low(match.groups()[2:8])))
                    continue

            if context == "TIMINGCHECK":
                match = SDF_SETUPHOLD.match(line)
                if match and instance:
                    pin, edge, clock = match.group(2), match.group(3), match.group(4)
                    hold = int(match.group(8)) / 1000.0
                    old = checks[instance].get(pin)
                    if old and old[:2] != (clock, edge):
                        raise HoldError(f"{where}: {instance}/{pin} is checked against two clock edges")
                    checks[instance][pin] = (clock, edge, max(hold, old[2]) if old else hold)
                    continue

            raise HoldError(f"{where}: unparsed SDF construct in {context}: {line[:120]}")
    if stack:
        raise HoldError(f"{path}: file ends inside {stack[-1]}")
    if not wires:
        raise HoldError(f"{path}: no interconnect delays")
    return wires, paths, checks, celltypes


def load_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise HoldError(f"{path}: expected one top module, found {len(tops)}")
    top = tops[0]

    # Name each net bit, preferring a visible name
    net_names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_names or not net.get("hide_name")):
                net_names[bit] = name

    cells = {}
    drivers = {}
    users = defaultdict(list)
    for name, cell in top["cells"].items():
        connections = {}
        for port, bits in cell["connections"].items():
            if not bits:
                continue
            if len(bits) != 1:
                raise HoldError(f"{path}: {name}/{port} has {len(bits)} bits, expected one")
            if not isinstance(bits[0], int):
                continue
            connections[port] = bits[0]
            if cell["port_directions"].get(port) == "output":
                if bits[0] in drivers:
                    raise HoldError(f"{path}: net {net_names.get(bits[0], bits[0])} has two drivers")
                drivers[bits[0]] = (name, port)
            else:
                users[bits[0]].append((name, port))
        cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                       "connections": connections}
    return cells, net_names, drivers, users


def read_dpram_launch(path):
    """Min-corner WCK to F delay of a distributed RAM slice, in ns."""
    with open(path) as handle:
        database = json.load(handle)
    delays = [min(entry["rising"][0], entry["falling"][0]) / 1000.0
              for entry in database.get("SDPRAME", ())
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"
              and entry.get("to_pin") in ("F0", "F1")]
    if len(delays) != 2:
        raise HoldError(f"{path}: no WCK to F0 and F1 delays of SDPRAME")
    return min(delays)


def read_clock_list(report_path, log_path):
    """Clocks that the report lists, and the frequency nextpnr gave every clock net."""
    with open(report_path) as handle:
        report = json.load(handle)
    if not isinstance(report.get("fmax"), dict) or not report["fmax"]:
        raise HoldError(f"{report_path}: no fmax section")
    listed = {}
    for name, figures in report["fmax"].items():
        constraint = figures.get("constraint") if isinstance(figures, dict) else None
        if not isinstance(constraint, (int, float)) or constraint <= 0:
            raise HoldError(f"{report_path}: clock {name} has no constraint")
        listed[name] = 1000.0 / constraint
    frequencies = {}
    if log_path and os.path.exists(log_path):
        pattern = re.compile(r"Info:\s+(?:constraining clock net '([^']+)' to|"
                             r"Derived frequency constraint of) ([\d.]+) MHz(?: for net (\S+))?")
        with open(log_path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    frequencies[match.group(1) or match.group(3)] = float(match.group(2))
    return listed, frequencies


class Design:
    def __init__(self, netlist, sdf, listed, frequencies, dpram_launch):
        self.cells, self.net_names, self.drivers, self.users = netlist
        self.dpram_launch = dpram_launch
        self.wires, self.paths, self.checks, celltypes = sdf
        self.listed = listed
        self.frequencies = frequencies
        self.dpram_launches = 0

        # Every cell must be known, and be the same cell in both files
        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN_TYPES:
                raise HoldError(f"cell {name} has type {cell['type']}, which this script does not know")
        for name, celltype in celltypes.items():
            if name == "" and celltype == "top":
                continue
            if name not in self.cells:
                raise HoldError(f"SDF instance {name} is not in the netlist")
            if self.cells[name]["type"] != celltype:
                raise HoldError(f"SDF instance {name} is a {celltype}, the netlist says {self.cells[name]['type']}")
        for name, cell in self.cells.items():
            if cell["type"] in CLOCKED_TYPES and name not in celltypes:
                raise HoldError(f"register {name} ({cell['type']}) has no timing in the SDF")
        for name, pins in self.checks.items():
            celltype = self.cells[name]["type"]
            for pin, (clock_pin, _, _) in pins.items():
                if clock_pin not in CLOCK_PINS.get(celltype, {}):
                    raise HoldError(f"{name}/{pin} is checked against {clock_pin}, not a known clock pin "
                                    f"of {celltype}")
        self.roots = {}
        self.root_nets = defaultdict(set)

    def parameter_edge(self, cell, clock_pin):
        """Edge on which a clocked cell acts, from its clock inversion setting."""
        info = self.cells[cell]
        parameter = CLOCK_PINS[info["type"]].get(clock_pin)
        if parameter is None:
            raise HoldError(f"{cell}/{clock_pin} has no known edge")
        value = info["parameters"].get(parameter, clock_pin).strip()
        if value == clock_pin:
            return "posedge"
        if value == "INV":
            return "negedge"
        raise HoldError(f"{cell} has {parameter} = {value}, which this script does not know")

    def wire(self, driver, user):
        delay = self.wires.get(driver + user)
        if delay is None:
            raise HoldError(f"no SDF delay from {driver[0]}/{driver[1]} to {user[0]}/{user[1]}")
        return delay

    def clock(self, cell, pin):
        """Source of the clock on a pin, and its min arrival there through buffers."""
        key = (cell, pin)
        if key in self.roots:
            return self.roots[key]
        arrival = 0.0
        chain = []
        here = key
        while True:
            net = self.cells[here[0]]["connections"].get(here[1])
            if net is None:
                raise HoldError(f"clock pin {cell}/{pin} is not connected, so its clock has no name")
            chain.append(self.net_names.get(net, f"net {net}"))
            driver = self.drivers.get(net)
            if driver is None:
                raise HoldError(f"clock of {cell}/{pin} ({chain[-1]}) has no driver, so it has no name")
            driver_type = self.cells[driver[0]]["type"]
            if driver_type not in CLOCK_BUFFER_INPUTS and driver_type not in CLOCK_SOURCE_TYPES | PAD_TYPES:
                raise HoldError(f"clock of {cell}/{pin} ({chain[-1]}) comes from {driver_type} {driver[0]}, "
                                f"so it has no name")
            arrival += self.wire(driver, here)
            if driver_type in CLOCK_BUFFER_INPUTS:
                buffer_input = CLOCK_BUFFER_INPUTS[driver_type]
                for source, sink, delay in self.paths.get(driver[0], ()):
                    if source == buffer_input and sink == driver[1]:
                        arrival += delay
                here = (driver[0], buffer_input)
                continue
            root = driver
            break
        self.root_nets[root].update(chain)
        self.roots[key] = (root, arrival)
        return self.roots[key]

    def name_clocks(self):
        """Name each clock source by the report's name for it, or by its net."""
        self.names = {}
        self.periods = {}
        for root, nets in self.root_nets.items():
            listed = sorted(net for net in nets if net in self.listed)
            if len(listed) > 1:
                raise HoldError(f"clocks {', '.join(listed)} come from one source, {root[0]}/{root[1]}")
            name = listed[0] if listed else sorted(nets, key=lambda net: (not net.startswith("$glbnet$"), net))[0]
            self.names[root] = name
            period = self.listed.get(name)
            for net in sorted(nets):
                if period is not None:
                    break
                plain = net.replace("$glbnet$", "")
                for candidate in (plain, re.sub(r"\$TRELLIS_IO_IN$", "", plain)):
                    if candidate in self.frequencies:
                        period = 1000.0 / self.frequencies[candidate]
                        break
            self.periods[root] = period
        names = list(self.names.values())
        for name in names:
            if names.count(name) > 1:
                raise HoldError(f"two clock sources are both named {name}")

    def build(self):
        """Launch points and the min-delay timing graph between pins."""
        self.launches = []
        self.arcs = defaultdict(list)
        for name, cell in self.cells.items():
            celltype = cell["type"]
            clock_pins = CLOCK_PINS.get(celltype, {})
            for source, sink, delay in self.paths.get(name, ()):
                if sink not in cell["connections"]:
                    continue
                if source in clock_pins:
                    if celltype in ("IOLOGIC", "SIOLOGIC") and sink in PAD_INPUT_ARCS:
                        continue
                    if celltype not in REGISTER_OUTPUTS or not REGISTER_OUTPUTS[celltype].match(sink):
                        raise HoldError(f"{name} ({celltype}) has a clock to output delay {source} to {sink}, "
                                        f"which is not a known register output")
                    root, arrival = self.clock(name, source)
                    self.launches.append(((name, sink), root, self.parameter_edge(name, source),
                                          arrival + delay, False))
                elif celltype in LOGIC_TYPES:
                    if source in cell["connections"]:
                        self.arcs[(name, source)].append(((name, sink), delay))
                elif celltype not in CLOCK_BUFFER_INPUTS:
                    raise HoldError(f"{name} ({celltype}) has a delay {source} to {sink} that is not "
                                    f"from a clock pin")
            if celltype == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" \
                    and "WCK" in cell["connections"] and "F" in cell["connections"]:
                root, arrival = self.clock(name, "WCK")
                self.launches.append(((name, "F"), root, self.parameter_edge(name, "WCK"),
                                      arrival + self.dpram_launch, True))
                self.dpram_launches += 1

        # Connect registers and logic only. Clock nets carry no data, and pads are left to the I/O budgets.
        for net, driver in self.drivers.items():
            driver_type = self.cells[driver[0]]["type"]
            if driver_type not in CLOCKED_TYPES | LOGIC_TYPES:
                continue
            for user in self.users.get(net, ()):
                user_type = self.cells[user[0]]["type"]
                if user[1] in CLOCK_PINS.get(user_type, {}) or user_type not in CLOCKED_TYPES | LOGIC_TYPES:
                    continue
                self.arcs[driver].append((user, self.wire(driver, user)))

    def propagate(self):
        """Earliest arrival at every pin from each clock source and edge, in topological order."""
        reachable = set()
        pending = [launch[0] for launch in self.launches]
        while pending:
            node = pending.pop()
            if node in reachable:
                continue
            reachable.add(node)
            pending.extend(target for target, _ in self.arcs.get(node, ()))
        indegree = defaultdict(int)
        for node in reachable:
            for target, _ in self.arcs.get(node, ()):
                indegree[target] += 1

        # Each arrival is (time, previous pin, delay from it, launch delay from the timing database)
        self.arrivals = defaultdict(dict)
        for index, (node, root, edge, launch_time, from_database) in enumerate(self.launches):
            key = (root, edge)
            old = self.arrivals[node].get(key)
            if old is None or launch_time < old[0]:
                self.arrivals[node][key] = (launch_time, None, index, from_database)
        ready = [node for node in reachable if indegree[node] == 0]
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            here = self.arrivals.get(node, {})
            for target, delay in self.arcs.get(node, ()):
                there = self.arrivals[target]
                for key, (arrival, _, _, from_database) in here.items():
                    old = there.get(key)
                    if old is None or arrival + delay < old[0]:
                        there[key] = (arrival + delay, node, delay, from_database)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if done != len(reachable):
            stuck = sorted(node for node in reachable if indegree[node] > 0)[:3]
            raise HoldError(f"combinational loop through {len(reachable) - done} pins, e.g. "
                            + ", ".join(f"{cell}/{pin}" for cell, pin in stuck))

    def trace(self, node, key):
        """Steps of the earliest path to a pin, launch first."""
        steps = []
        while True:
            arrival, previous, delay, _ = self.arrivals[node][key]
            if previous is None:
                launch = self.launches[delay]
                steps.append((node, arrival, "launch"))
                return list(reversed(steps)), launch
            steps.append((node, arrival, delay))
            node = previous

    def endpoints(self):
        """Hold slack of every checked pin reached from a register of its own clock."""
        results = []
        other_clock = 0
        opposite = 0
        for cell, pins in sorted(self.checks.items()):
            celltype = self.cells[cell]["type"]
            for pin, (clock_pin, capture_edge, hold) in sorted(pins.items()):
                if pin not in self.cells[cell]["connections"]:
                    continue
                if celltype in ("TRELLIS_FF", "DP16KD", "TRELLIS_COMB") and \
                        self.parameter_edge(cell, clock_pin) != capture_edge:
                    raise HoldError(f"{cell}/{pin}: the SDF checks it on the {capture_edge} of {clock_pin}, "
                                    f"the netlist clock setting disagrees")
                root, capture_arrival = self.clock(cell, clock_pin)
                arrivals = self.arrivals.get((cell, pin), {})
                if any(key[0] != root for key in arrivals):
                    other_clock += 1
                best = None
                for (launch_root, launch_edge), (arrival, _, _, from_database) in arrivals.items():
                    if launch_root != root:
                        continue
                    shift = 0.0
                    if launch_edge != capture_edge:
                        period = self.periods.get(root)
                        if period is None:
                            raise HoldError(f"{cell}/{pin} is launched on the other edge of "
                                            f"{self.names[root]}, whose period is not known")
                        shift = period / 2
                        opposite += 1
                    slack = arrival + shift - capture_arrival - hold
                    if best is None or slack < best["slack"]:
                        best = {"slack": slack, "arrival": arrival, "shift": shift, "hold": hold,
                                "capture_arrival": capture_arrival, "key": (launch_root, launch_edge),
                                "sink": (cell, pin), "capture_edge": capture_edge, "from_database": from_database}
                if best:
                    best["clock"] = root
                    results.append(best)
        return results, other_clock, opposite


def pin_text(node):
    return f"{node[0]}/{node[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", nargs="?", help="seed directory with routed.sdf, routed.json, "
                        "report.json and pnr.log")
    parser.add_argument("--sdf")
    parser.add_argument("--netlist")
    parser.add_argument("--report")
    parser.add_argument("--log")
    parser.add_argument("--timing-database", default=TIMING_DATABASE,
                        help="Trellis cell timing of the speed grade, for the distributed RAM read delay")
    parser.add_argument("--json", help="write the per-clock results here")
    arguments = parser.parse_args()
    start = time.time()

    # Take each file from its option, or else from the seed directory
    if not arguments.directory and not (arguments.sdf and arguments.netlist and arguments.report):
        parser.error("give a seed directory, or --sdf, --netlist and --report")
    directory = arguments.directory or ""
    sdf_path = arguments.sdf or os.path.join(directory, "routed.sdf")
    netlist_path = arguments.netlist or os.path.join(directory, "routed.json")
    report_path = arguments.report or os.path.join(directory, "report.json")
    log_path = arguments.log or (os.path.join(directory, "pnr.log") if directory else None)

    try:
        for path in (sdf_path, netlist_path, report_path, arguments.timing_database):
            if not os.path.isfile(path):
                raise HoldError(f"{path} does not exist")
        say(f"reading {report_path}")
        listed, frequencies = read_clock_list(report_path, log_path)
        say(f"reading {sdf_path}")
        sdf = load_sdf(sdf_path)
        say(f"reading {netlist_path}")
        netlist = load_netlist(netlist_path)
        dpram_launch = read_dpram_launch(arguments.timing_database)
        design = Design(netlist, sdf, listed, frequencies, dpram_launch)
        say("tracing clocks and building the min-delay graph")
        design.build()
        for cell, pins in design.checks.items():
            for clock_pin, _, _ in pins.values():
                design.clock(cell, clock_pin)
        design.name_clocks()
        say(f"{len(design.launches)} launching outputs on {len(design.names)} clocks, "
            f"{sum(len(arcs) for arcs in design.arcs.values())} arcs")
        say("propagating earliest arrivals")
        design.propagate()
        say("checking every hold endpoint")
        results, other_clock, opposite = design.endpoints()
    except (HoldError, OSError, ValueError, KeyError) as error:
        say(f"cannot run: {error}")
        return 2

    # Worst endpoint and endpoint count of each clock
    worst = {}
    counts = defaultdict(int)
    for result in results:
        counts[result["clock"]] += 1
        if result["clock"] not in worst or result["slack"] < worst[result["clock"]]["slack"]:
            worst[result["clock"]] = result

    errors = []
    summary = {}
    lines = ["| Clock | Period (ns) | Endpoints | Worst hold slack (ns) | Source | Sink | Arrival (ns) | "
             "Requirement (ns) | Edges |", "|---|---|---|---|---|---|---|---|---|"]
    for root, name in sorted(design.names.items(), key=lambda item: item[1]):
        period = design.periods.get(root)
        period_text = "unknown" if period is None else f"{period:.3f}"
        result = worst.get(root)
        if result is None:
            if name in listed:
                errors.append(f"no endpoint checked for {name}, which the report lists")
            lines.append(f"| `{name}` | {period_text} | 0 | | | | | | |")
            summary[name] = {"period": period, "endpoints": 0, "listed": name in listed}
            continue
        steps, launch = design.trace(result["sink"], result["key"])
        source = pin_text(launch[0])
        requirement = result["hold"] + result["capture_arrival"] - result["shift"]
        edges = f"{launch[2]} to {result['capture_edge']}"
        lines.append(f"| `{name}` | {period_text} | {counts[root]} | {result['slack']:.3f} | `{source}` | "
                     f"`{pin_text(result['sink'])}` | {result['arrival']:.3f} | {requirement:.3f} | {edges} |")
        summary[name] = {"period": period, "endpoints": counts[root], "listed": name in listed,
                         "slack": round(result["slack"], 4), "source": source, "sink": pin_text(result["sink"]),
                         "arrival": round(result["arrival"], 4), "requirement": round(requirement, 4),
                         "hold": result["hold"], "clock_arrival": result["capture_arrival"],
                         "shift": result["shift"], "edges": edges, "from_database": result["from_database"],
                         "steps": [[pin_text(node), round(arrival, 4), delay] for node, arrival, delay in steps]}
        if result["slack"] < 0:
            errors.append(f"{name} misses hold by {-result['slack']:.3f} ns at {pin_text(result['sink'])}")
    for name in sorted(set(listed) - set(design.names.values())):
        errors.append(f"no endpoint checked for {name}, which the report lists")
    print("\n".join(lines))

    # Show each worst path step by step
    for name, entry in sorted(summary.items()):
        if "steps" not in entry:
            continue
        print(f"\nWorst hold path of {name}:")
        for pin, arrival, delay in entry["steps"]:
            step = "launch" if delay == "launch" else f"+{delay:.3f}"
            print(f"  {arrival:8.3f} {step:>8}  {pin}")
        print(f"  hold {entry['hold']:.3f}, capture clock arrival {entry['clock_arrival']:.3f}, "
              f"other-edge shift {entry['shift']:.3f}")

    negatives = sum(1 for result in results if result["slack"] < 0)
    notes = [
        f"{len(results)} endpoints checked against launches of their own clock, {negatives} with negative slack",
        f"{opposite} endpoint paths launch on the other edge of their clock and get half a period",
        f"{other_clock} endpoints also take data from other clocks; crossings are not analysed here, "
        "scripts/check_crossings.py bounds them",
        f"{design.dpram_launches} distributed RAM outputs launch {design.dpram_launch:.3f} ns after their "
        "write clock, from the Trellis timing database, because the SDF gives no write-to-read delay",
        "pad inputs and outputs are not analysed here; the I/O budgets cover them",
    ]
    print()
    for note in notes:
        say(note)
    elapsed = time.time() - start
    say(f"finished in {elapsed:.1f} s")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"status": "FAIL" if errors else "PASS", "errors": errors, "clocks": summary,
                       "notes": notes, "seconds": round(elapsed, 1)}, handle, indent=1)
    for error in errors:
        say(f"FAIL {error}")
    say("PASS every clock meets hold" if not errors else f"FAIL {len(errors)} problems")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
