#!/usr/bin/env python3
# Clock-crossing check on routed delays

import argparse
import json
import os
import re
import sys
from collections import defaultdict

KINDS = ("gray", "sync", "handshake", "synchronous", "reset")
FIELDS = {
    "clock": {"nets", "period", "scopes"},
    "crossing": {"kind", "pins", "from", "to", "source", "destination", "window", "scopes"},
}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLKW", "CLKR", "WCK", "SCLK", "ECLK"}
RESET_PINS = {"LSR", "RSTA", "RSTB", "RST"}
REGISTER_TYPES = {"TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"}

# PLL lock has no clock, so it is given a domain of its own to make its synchronizers visible
ASYNC_OUTPUTS = {("EHXPLLL", "LOCK")}

# A connection that the SDF gives no delay is taken as 0 to 1 ns, and its row is marked assumed
ASSUMED_ROUTE_MAX = 1.0


class CheckError(Exception):
    pass


def say(message):
    print(f"check_crossings: {message}", flush=True)


def parse_list(path, scope):
    clocks = {}
    crossings = []
    block = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].rstrip()
            if not line.strip():
                continue
            fields = line.split()
            where = f"{path}:{number}"
            if not raw[0].isspace():
                if fields[0] not in ("clock", "crossing") or len(fields) != 2:
                    raise CheckError(f"{where}: expected 'clock NAME' or 'crossing NAME'")
                block = {"type": fields[0], "name": fields[1], "where": where}
                names = list(clocks) if fields[0] == "clock" else [crossing["name"] for crossing in crossings]
                if fields[1] in names:
                    raise CheckError(f"{where}: {fields[0]} {fields[1]} given twice")
                if fields[0] == "clock":
                    clocks[fields[1]] = block
                else:
                    crossings.append(block)
                continue
            if block is None or len(fields) < 2:
                raise CheckError(f"{where}: unparsed line")
            key, value = fields[0], " ".join(fields[1:])
            if key in block:
                raise CheckError(f"{where}: {key} given twice")
            block[key] = value

    # Check every field and keep the blocks of this scope
    for block in list(clocks.values()) + crossings:
        allowed = FIELDS[block["type"]] | {"type", "name", "where"}
        for key in block:
            if key not in allowed:
                raise CheckError(f"{block['where']}: {block['type']} {block['name']} has unknown field {key}")
    for clock in clocks.values():
        for key in ("nets", "period", "scopes"):
            if key not in clock:
                raise CheckError(f"{clock['where']}: clock {clock['name']} has no {key}")
        clock["pattern"] = re.compile(clock["nets"])
        clock["period"] = float(clock["period"])
    wanted = []
    for crossing in crossings:
        for key in ("kind", "from", "to", "source", "destination", "window", "scopes"):
            if key not in crossing:
                raise CheckError(f"{crossing['where']}: crossing {crossing['name']} has no {key}")
        if crossing["kind"] not in KINDS:
            raise CheckError(f"{crossing['where']}: unknown kind {crossing['kind']}")
        for side in ("from", "to"):
            crossing[side] = crossing[side].split()
            for name in crossing[side]:
                if name not in clocks and name != "async":
                    raise CheckError(f"{crossing['where']}: unknown clock {name}")
        crossing["window"] = None if crossing["window"] == "none" else float(crossing["window"])

        # Refuse a Gray or held-data window longer than a destination clock
        if crossing["kind"] in ("gray", "handshake"):
            if crossing["window"] is None:
                raise CheckError(f"{crossing['where']}: a {crossing['kind']} crossing needs a window")
            for name in crossing["to"]:
                if name != "async" and crossing["window"] > clocks[name]["period"] + 0.005:
                    raise CheckError(f"{crossing['where']}: window exceeds the {name} period")
        crossing["pins"] = crossing.get("pins", "reset" if crossing["kind"] == "reset" else "data")
        if crossing["pins"] not in ("data", "reset", "any"):
            raise CheckError(f"{crossing['where']}: pins must be data, reset or any")
        crossing["source_pattern"] = re.compile(crossing["source"])
        crossing["destination_pattern"] = re.compile(crossing["destination"])
        if scope in crossing["scopes"].split():
            wanted.append(crossing)
    in_scope = {name: clock for name, clock in clocks.items() if scope in clock["scopes"].split()}
    return in_scope, wanted


def load_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {len(tops)}")
    top = tops[0]

    # Name each net bit, preferring a visible name
    net_names = {}
    hidden = set()
    routed = False
    for name, net in top["netnames"].items():
        if "ROUTING" in net.get("attributes", {}):
            routed = True
        for bit in net["bits"]:
            if not isinstance(bit, int):
                continue
            if bit not in net_names or (bit in hidden and not net.get("hide_name")):
                net_names[bit] = name
                hidden.discard(bit)
                if net.get("hide_name"):
                    hidden.add(bit)
    if not routed:
        raise CheckError(f"{path}: no net carries routing, so the design was not routed")

    cells = {}
    drivers = {}
    users = defaultdict(list)
    for name, cell in top["cells"].items():
        connections = {}
        for port, bits in cell["connections"].items():
            if len(bits) == 1 and isinstance(bits[0], int):
                connections[port] = bits[0]
                if cell["port_directions"].get(port) == "output":
                    drivers[bits[0]] = (name, port)
                else:
                    users[bits[0]].append((name, port))
        sources = cell.get("attributes", {}).get("src", "")
        files = sorted({re.sub(r":[\d.\-]+$", "", part) for part in sources.split("|")
                        if part and "/share/yosys/" not in part})
        outputs = {port for port, direction in cell["port_directions"].items() if direction == "output"}
        cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                       "connections": connections, "outputs": outputs, "files": files}
    return cells, net_names, drivers, users


TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
SDF_CHECK = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + TRIPLE + r" " + TRIPLE + r"\)$")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")
SDF_PLAIN = re.compile(r'^(\)+|\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK|TIMESCALE 1ps\)|DIVIDER /\)|'
                       r'(SDFVERSION|DESIGN|VENDOR|PROGRAM|CELLTYPE) "[^"]*"\)))$')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = re.match(r"(.*[^\\])/([^/]+)$", text)
    if not match:
        raise CheckError(f"SDF pin reference {text} has no instance")
    return unescape(match.group(1)), match.group(2)


def picoseconds(values, pick):
    return pick(int(value) for value in values) / 1000.0


def load_sdf(path):
    arcs = defaultdict(list)
    checks = defaultdict(dict)
    wires = {}
    instances = set()
    instance = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            match = SDF_INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                wires[source + sink] = (picoseconds(match.group(3, 6), min),
                                        picoseconds(match.group(5, 8), max))
                continue
            match = SDF_IOPATH.match(line)
            if match:
                arcs[instance].append((match.group(1), match.group(2),
                                       picoseconds(match.group(3, 6), min),
                                       picoseconds(match.group(5, 8), max)))
                continue
            match = SDF_CHECK.match(line)
            if match:
                pin, clock = match.group(1), match.group(3)
                setup = picoseconds(match.group(6, 6), max)
                hold = picoseconds(match.group(9, 9), max)
                old = checks[instance].get(pin)
                if old:
                    setup, hold = max(setup, old[1]), max(hold, old[2])
                checks[instance][pin] = (clock, setup, hold)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                instances.add(instance)
                continue
            if not SDF_PLAIN.match(line):
                raise CheckError(f"{path}:{number}: unparsed SDF line: {line[:100]}")
    if not wires:
        raise CheckError(f"{path}: no interconnect delays")
    return arcs, checks, wires, instances


class Design:
    def __init__(self, netlist, sdf, clocks):
        self.cells, self.net_names, self.drivers, self.users = netlist
        self.arcs, self.checks, self.wires, instances = sdf
        self.clocks = clocks
        self.assumed = set()
        self.domain_memo = {}
        self.arrival_memo = {}

        # Require timing for every register, so none drops out of the check unseen
        for name, cell in self.cells.items():
            if cell["type"] in REGISTER_TYPES and name not in instances:
                raise CheckError(f"register {name} ({cell['type']}) has no timing in the SDF")

        # Split each cell's arcs into clocked outputs and combinational arcs
        self.clocked = defaultdict(dict)
        self.combinational = defaultdict(lambda: defaultdict(list))
        for name, arcs in self.arcs.items():
            clock_pins = CLOCK_PINS | {check[0] for check in self.checks[name].values()}
            for source, sink, low, high in arcs:
                if source in clock_pins:
                    self.clocked[name][sink] = (source, low, high)
                else:
                    self.combinational[name][sink].append((source, low, high))
        for name, cell in self.cells.items():
            for pin in cell["connections"]:
                if (cell["type"], pin) in ASYNC_OUTPUTS:
                    self.clocked[name][pin] = (None, 0.0, 0.0)

    def clock_of(self, cell, clock_pin):
        if clock_pin is None:
            return "async"
        net = self.cells[cell]["connections"].get(clock_pin)
        net_name = self.net_names.get(net, "")
        for clock in self.clocks.values():
            if clock["pattern"].search(net_name):
                return clock["name"]
        return f"unknown({net_name or cell + '/' + clock_pin})"

    def net_domains(self, net):
        if net in self.domain_memo:
            return self.domain_memo[net]
        self.domain_memo[net] = frozenset()
        domains = set()
        driver = self.drivers.get(net)
        if driver:
            cell, pin = driver
            if pin in self.clocked[cell]:
                domains.add(self.clock_of(cell, self.clocked[cell][pin][0]))
            for source, _, _ in self.combinational[cell].get(pin, ()):
                upstream = self.cells[cell]["connections"].get(source)
                if upstream is not None:
                    domains |= self.net_domains(upstream)
        self.domain_memo[net] = frozenset(domains)
        return self.domain_memo[net]

    def wire(self, source, sink):
        delay = self.wires.get(source + sink)
        if delay is None:
            self.assumed.add(source + sink)
            return (0.0, ASSUMED_ROUTE_MAX, True)
        return (delay[0], delay[1], False)

    def arrivals(self, cell, pin, domain):
        """Map each source register output to (min, max, logic levels, assumed) at this output."""
        key = (cell, pin, domain)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        self.arrival_memo[key] = {}
        result = {}
        if pin in self.clocked[cell]:
            clock_pin, low, high = self.clocked[cell][pin]
            if self.clock_of(cell, clock_pin) == domain:
                result[(cell, pin)] = (low, high, 0, False)
        for source, low, high in self.combinational[cell].get(pin, ()):
            net = self.cells[cell]["connections"].get(source)
            if net is None or domain not in self.net_domains(net) or net not in self.drivers:
                continue
            driver = self.drivers[net]
            wire_low, wire_high, wire_assumed = self.wire(driver, (cell, source))
            for origin, (early, late, levels, assumed) in self.arrivals(*driver, domain).items():
                candidate = (early + wire_low + low, late + wire_high + high, levels + 1,
                             assumed or wire_assumed)
                old = result.get(origin)
                if old:
                    candidate = (min(old[0], candidate[0]), max(old[1], candidate[1]),
                                 max(old[2], candidate[2]), old[3] or candidate[3])
                result[origin] = candidate
        self.arrival_memo[key] = result
        return result

    def register_name(self, cell):
        for pin in sorted(self.clocked[cell]):
            net = self.cells[cell]["connections"].get(pin)
            if net is not None and net in self.net_names:
                return self.net_names[net]
        return cell

    def label(self, cell):
        """Output net, cell name and source files, for matching against the list."""
        files = " ".join("@" + name for name in self.cells[cell]["files"])
        return f"{self.register_name(cell)} {cell} {files}"

    def connections(self):
        """Every register-to-register connection whose ends are on different clocks."""
        found = []
        for cell, pins in self.checks.items():
            if cell not in self.cells:
                raise CheckError(f"SDF instance {cell} is not in the netlist")
            for pin, (clock_pin, setup, hold) in pins.items():
                net = self.cells[cell]["connections"].get(pin)
                if net is None or net not in self.drivers:
                    continue
                destination_domain = self.clock_of(cell, clock_pin)
                for source_domain in sorted(self.net_domains(net) - {destination_domain}):
                    driver = self.drivers[net]
                    wire_low, wire_high, wire_assumed = self.wire(driver, (cell, pin))
                    for (origin, origin_pin), (early, late, levels, assumed) in \
                            self.arrivals(*driver, source_domain).items():
                        found.append({
                            "source_cell": origin,
                            "source": self.register_name(origin),
                            "source_label": self.label(origin),
                            "source_domain": source_domain,
                            "destination_cell": cell,
                            "destination": self.register_name(cell),
                            "destination_label": self.label(cell),
                            "destination_domain": destination_domain,
                            "pin": pin,
                            "pin_class": self.pin_class(cell, pin),
                            "min": early + wire_low,
                            "max": late + wire_high,
                            "setup": setup,
                            "hold": hold,
                            "levels": levels,
                            "assumed": assumed or wire_assumed,
                        })
        return found

    def pin_class(self, cell, pin):
        """Reset for an asynchronous reset pin. A flip-flop in a synchronous reset mode takes LSR
        at its clock edge, so that pin is timed as data."""
        if pin not in RESET_PINS:
            return "data"
        details = self.cells[cell]
        if details["type"] == "TRELLIS_FF" and pin == "LSR":
            mode = str(details["parameters"].get("SRMODE", "LSR_OVER_CE"))
            return "reset" if mode == "ASYNC" else "data"
        return "reset"

    def is_register(self, cell):
        return bool(self.checks.get(cell)) or self.cells[cell]["type"] in REGISTER_TYPES

    def forward_sinks(self, cell):
        """Register pins reached from a register's outputs through logic, with the logic depth."""
        found = []
        seen = set()
        pending = [(self.cells[cell]["connections"][pin], 0) for pin in self.clocked[cell]
                   if pin in self.cells[cell]["connections"]]
        while pending:
            net, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for user, user_pin in self.users.get(net, ()):
                if self.is_register(user):
                    found.append((user, user_pin, depth))
                    continue
                for port in self.cells[user]["outputs"]:
                    if port in self.cells[user]["connections"]:
                        pending.append((self.cells[user]["connections"][port], depth + 1))
        return found

    def register_sources(self, cell, pin):
        """Registers that drive a pin through logic."""
        net = self.cells[cell]["connections"].get(pin)
        found = set()
        seen = set()
        pending = [net] if net is not None else []
        while pending:
            net = pending.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            driver, driver_pin = self.drivers[net]
            if self.is_register(driver):
                found.add(driver)
                continue
            for port, upstream in self.cells[driver]["connections"].items():
                if port not in self.cells[driver]["outputs"]:
                    pending.append(upstream)
        return found

    def reset_tree(self, starts, allowed_data):
        """Follow the asynchronous reset of the given registers to every register it reaches.

        A register whose reset pin the tree reaches is reset with it. It carries the tree on when
        its data comes only from constants and tree registers, as a synchronizer stage does.
        Every data pin that the tree reaches must belong to a register reset with it, or be the
        first stage of a listed synchronizer (allowed_data decides). Returns the error list."""
        stages = set(starts)
        loads = set(starts)
        data_hits = []
        pending = list(starts)
        while pending:
            cell = pending.pop()
            for sink, pin, depth in self.forward_sinks(cell):
                if pin in CLOCK_PINS:
                    continue
                if self.pin_class(sink, pin) == "reset":
                    loads.add(sink)
                    if sink in stages:
                        continue
                    data_pins = [name for name in self.checks.get(sink, {})
                                 if name not in RESET_PINS and name in self.cells[sink]["connections"]]
                    sources = set()
                    for name in data_pins:
                        sources |= self.register_sources(sink, name)
                    if sources <= stages:
                        stages.add(sink)
                        pending.append(sink)
                else:
                    data_hits.append((cell, sink, pin, depth))
        stray = sorted({(self.register_name(sink), pin) for cell, sink, pin, depth in data_hits
                        if sink not in loads and not allowed_data(cell, sink, pin, depth)})
        if not stray:
            return []
        name, pin = stray[0]
        return [f"asynchronous reset reaches {len(stray)} data pins of registers it does not reset, "
                f"e.g. {pin} of {name}"]

    def fanout_to_registers_only(self, cell, domain):
        """True when the register's output feeds only registers of its own clock, with no logic."""
        for pin in self.clocked[cell]:
            net = self.cells[cell]["connections"].get(pin)
            for user, user_pin in self.users.get(net, ()):
                check = self.checks.get(user, {}).get(user_pin)
                if not check or user_pin in RESET_PINS or self.clock_of(user, check[0]) != domain:
                    return False
        return True


def matches(crossing, connection):
    if connection["source_domain"] not in crossing["from"] or connection["destination_domain"] not in crossing["to"]:
        return False
    if crossing["pins"] != "any" and crossing["pins"] != connection["pin_class"]:
        return False
    return bool(crossing["source_pattern"].search(connection["source_label"])
                and crossing["destination_pattern"].search(connection["destination_label"]))


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def summary(names):
    buses = set()
    for name in names:
        bus = bus_of(name)

        # Show a net that synthesis named after its loads by its instance alone
        if re.search(r"_(LUT4|TRELLIS_FF|CCU2C)_", bus):
            bus = (instance_of(bus) + ".*").lstrip(".")
        buses.add(bus)
    buses = sorted(buses)
    if len(buses) > 2:
        return f"{buses[0]}, {buses[1]} and {len(buses) - 2} more"
    return ", ".join(buses)


def instance_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def reset_tree_errors(crossing, members, design, crossings):
    """An asynchronous reset from another clock may reset a whole group of registers, but its
    edge must not reach a data pin outside that group, where nothing times it."""
    if crossing["kind"] != "reset" or all(member["source_domain"] == "async" for member in members):
        return []
    syncs = [entry for entry in crossings if entry["kind"] == "sync"]

    def allowed_data(cell, sink, pin, depth):
        if depth > 0:
            return False
        check = design.checks.get(sink, {}).get(pin)
        connection = {
            "source_domain": design.clock_of(cell, design.clocked[cell][next(iter(design.clocked[cell]))][0]),
            "destination_domain": design.clock_of(sink, check[0]) if check else "",
            "pin_class": "data",
            "source_label": design.label(cell),
            "destination_label": design.label(sink),
        }
        return any(matches(entry, connection) for entry in syncs)

    starts = sorted({member["destination_cell"] for member in members})
    return design.reset_tree(starts, allowed_data)


def judge(crossing, members, design):
    """Measure one group of connections of a crossing against its rule."""
    kind = crossing["kind"]
    window = crossing["window"]
    latest = max(member["max"] + member["setup"] for member in members)
    earliest = min(member["min"] for member in members)
    spread = max(member["max"] for member in members) - earliest
    slack_hold = min(member["min"] - member["hold"] for member in members)
    errors = []

    if kind in ("gray", "sync"):
        logic = [member for member in members if member["levels"] > 0]
        if logic:
            errors.append(f"{len(logic)} bits pass through logic, e.g. {logic[0]['destination']}")
        loose = sorted({member["destination_cell"] for member in members
                        if not design.fanout_to_registers_only(member["destination_cell"],
                                                               member["destination_domain"])})
        if loose:
            errors.append(f"first stage feeds logic, e.g. {design.register_name(loose[0])}")

    margin = None
    if window is not None:
        margin = window - latest
        if kind in ("gray", "handshake"):
            margin = min(margin, window - spread)
        if margin < 0:
            errors.append(f"exceeds the {window:.2f} ns window by {-margin:.2f} ns")
    if kind == "synchronous" and slack_hold < 0:
        errors.append(f"misses hold by {-slack_hold:.2f} ns")

    return {
        "bits": len(members),
        "max": latest,
        "min": earliest,
        "spread": spread,
        "hold_slack": slack_hold if kind == "synchronous" else None,
        "margin": margin,
        "levels": max(member["levels"] for member in members),
        "assumed": any(member["assumed"] for member in members),
        "errors": errors,
    }


def format_ns(value):
    return "" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Bound every clock crossing by its window on routed delays")
    parser.add_argument("--list", required=True, help="committed crossing list")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="delays written by nextpnr --sdf")
    parser.add_argument("--scope", required=True, help="which design of the list is checked")
    parser.add_argument("--report", help="Markdown table of the results")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.list):
            raise CheckError(f"{arguments.list} does not exist")
        for path, option in ((arguments.netlist, "--write"), (arguments.sdf, "--sdf")):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist, nextpnr writes it with {option}")

        # Read the list, the routed netlist and its delays
        say(f"reading {arguments.list}, scope {arguments.scope}")
        clocks, crossings = parse_list(arguments.list, arguments.scope)
        if not clocks or not crossings:
            raise CheckError(f"the list has no clocks or no crossings for scope {arguments.scope}")
        say(f"reading {arguments.netlist}")
        netlist = load_netlist(arguments.netlist)
        say(f"reading {arguments.sdf}")
        sdf = load_sdf(arguments.sdf)
        design = Design(netlist, sdf, clocks)

        # Count the registers on each clock
        counts = defaultdict(int)
        for cell, pins in design.clocked.items():
            for clock_pin, _, _ in pins.values():
                counts[design.clock_of(cell, clock_pin)] += 1
        for clock, count in sorted(counts.items()):
            say(f"{count} register outputs on {clock}")

        # Find every connection between registers on different clocks
        sys.setrecursionlimit(100000)
        say("tracing register-to-register connections between clocks")
        connections = design.connections()
        say(f"{len(connections)} connections cross clocks")
    except (CheckError, OSError, ValueError, KeyError, RecursionError, re.error) as error:
        say(f"cannot run: {error}")
        print("0 passed, 1 failed")
        return 2

    # Sort the connections into the listed crossings
    groups = defaultdict(list)
    unlisted = defaultdict(list)
    for connection in connections:
        for crossing in crossings:
            if matches(crossing, connection):
                # Judge each Gray bus on its own, and any other crossing as a whole
                instance = instance_of(connection["destination"]) if crossing["kind"] == "gray" else ""
                key = (crossing["name"], connection["source_domain"], connection["destination_domain"], instance)
                groups[key].append(connection)
                break
        else:
            key = (connection["source_domain"], connection["destination_domain"],
                   bus_of(connection["source"]), bus_of(connection["destination"]), connection["pin_class"])
            unlisted[key].append(connection)

    rows = []
    passed = failed = 0
    for crossing in crossings:
        keys = sorted(key for key in groups if key[0] == crossing["name"])
        if not keys:
            failed += 1
            rows.append((crossing, None, None, ["listed but not found in the design"]))
            continue
        for key in keys:
            result = judge(crossing, groups[key], design)
            result["errors"] += reset_tree_errors(crossing, groups[key], design, crossings)
            rows.append((crossing, key, result, result["errors"]))
            if result["errors"]:
                failed += 1
            else:
                passed += 1
    for key, members in sorted(unlisted.items()):
        failed += 1
        example = members[0]
        rows.append((None, key, None, [f"unlisted crossing, {len(members)} bits, e.g. "
                                       f"{example['source']} -> {example['destination']}/{example['pin']}"]))

    # Print the table
    header = ("| Crossing | Kind | From | To | Source | Destination | Bits | Logic | Max + setup (ns) | "
              "Min (ns) | Spread (ns) | Window (ns) | Margin (ns) | Hold slack (ns) | Result |")
    lines = [header, "|" + "---|" * 15]
    for crossing, key, result, errors in rows:
        if crossing is None:
            source_domain, destination_domain, source, destination, _ = key
            cells = ["unlisted", "", source_domain, destination_domain, source, destination] + [""] * 8
        elif result is None:
            cells = [crossing["name"], crossing["kind"], " ".join(crossing["from"]), " ".join(crossing["to"]),
                     crossing["source"], crossing["destination"]] + [""] * 8
        else:
            members = groups[key]
            cells = [crossing["name"], crossing["kind"], members[0]["source_domain"],
                     members[0]["destination_domain"],
                     summary(member["source"] for member in members),
                     summary(member["destination"] for member in members),
                     str(result["bits"]), str(result["levels"]),
                     format_ns(result["max"]), format_ns(result["min"]), format_ns(result["spread"]),
                     format_ns(crossing["window"]) or "none", format_ns(result["margin"]),
                     format_ns(result["hold_slack"])]
        verdict = "FAIL: " + "; ".join(errors) if errors else "pass"
        if result is not None and result["assumed"]:
            verdict += " (assumed figures)"
        cells.append(verdict)
        lines.append("| " + " | ".join(cell.replace("|", "\\|") for cell in cells) + " |")
    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(table + "\n")
        say(f"table written to {arguments.report}")
    if design.assumed:
        say(f"{len(design.assumed)} connections had no SDF delay and use {ASSUMED_ROUTE_MAX} ns")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
