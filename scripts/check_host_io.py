#!/usr/bin/env python3
"""Host pin I/O register check"""

import argparse
import re
import sys

from netlist import load_top

HOST_PIN = re.compile(r"^host_")
HOST_CLOCK_NET = re.compile(r"host_clk")
IOLOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
ZERO_HOLD_TAPS = 59

# Pins that carry a constant and need no register
CONSTANT_PINS = {"host_siwu_n"}

# Faults planted into the loaded netlist, each of which the check must report
PLANTS = {
    "input_in_fabric": ("host_rxf_n", "iologic", "FF.INREGMODE", "NONE"),
    "input_delay_off": ("host_data[2]", "iologic", "DELAY.DEL_VALUE", "0"),
    "output_in_fabric": ("host_wr_n", "pad", "DATAMUX_OREG", "PADDO"),
    "release_in_fabric": ("host_data[5]", "pad", "TRIMUX_TSREG", "PADDT"),
}


def net_names(module):
    """Map each net bit to its names."""
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    return names


def as_int(value):
    """Read a parameter that nextpnr writes as a binary string or a number."""
    if isinstance(value, int):
        return value
    try:
        return int(str(value).strip(), 2)
    except ValueError:
        return None


def connection(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if len(bits) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="packed or routed nextpnr netlist")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="damage the netlist first")
    args = parser.parse_args()

    print(f"check_host_io: reading {args.json}")
    _, module = load_top(args.json)
    cells = module["cells"]
    names = net_names(module)

    # Find the pad of every pin bit, and the users of every net bit
    pads = {}
    users = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((name, port))
        if cell["type"] == "TRELLIS_IO":
            pads[connection(cell, "B")] = name
    iologic_by_net = {}
    for name, cell in cells.items():
        if cell["type"] in IOLOGIC_TYPES:
            for port in ("PADDI", "IOLDO", "IOLTO"):
                bit = connection(cell, port)
                if bit is not None:
                    iologic_by_net[bit] = name

    pins = []
    for port_name, port in sorted(module["ports"].items()):
        if not HOST_PIN.match(port_name) or port_name == "host_clk":
            continue
        for index, bit in enumerate(port["bits"]):
            label = port_name if len(port["bits"]) == 1 else f"{port_name}[{index}]"
            pins.append((label, port_name, port["direction"], bit))
    if not pins:
        sys.exit("check_host_io: no host pins in the netlist")

    # Damage one pin's cells when asked
    if args.plant:
        target, which, parameter, value = PLANTS[args.plant]
        bit = next((pin[3] for pin in pins if pin[0] == target), None)
        pad = pads.get(bit)
        if pad is None:
            sys.exit(f"check_host_io: plant {args.plant}: no pad for {target}")
        cell = cells[pad]
        if which == "iologic":
            cell = cells[iologic_by_net[connection(cell, "O")]]
        cell["parameters"][parameter] = value
        print(f"check_host_io: planted {args.plant}, {parameter}={value} on {target}")

    passed = 0
    failed = 0
    for label, port_name, direction, bit in pins:
        faults = []
        pad_name = pads.get(bit)
        if pad_name is None:
            faults.append("no I/O cell")
            pad = {"parameters": {}, "connections": {}}
        else:
            pad = cells[pad_name]
        parameters = pad.get("parameters", {})

        # Check the constant pins for a constant driver only
        if port_name in CONSTANT_PINS:
            driver = connection(pad, "I")
            constant = driver in ("0", "1") or any("VCC" in n or "GND" in n for n in names.get(driver, []))
            if not constant:
                faults.append("expected a constant")
            status = "constant"
        else:
            registers = []
            iologic = set()

            # Check the capture register and that no fabric logic reads the pad
            if direction in ("input", "inout"):
                pad_out = connection(pad, "O")
                logic = iologic_by_net.get(pad_out)
                if logic is None or cells[logic]["parameters"].get("FF.INREGMODE") != "FF":
                    faults.append("input not registered in its I/O cell")
                else:
                    iologic.add(logic)
                    registers.append("capture")
                    taps = as_int(cells[logic]["parameters"].get("DELAY.DEL_VALUE"))
                    if taps != ZERO_HOLD_TAPS:
                        faults.append(f"input delay {taps} taps, not the zero-hold {ZERO_HOLD_TAPS}")
                others = [user for user in users.get(pad_out, []) if user[0] != logic]
                if others:
                    faults.append(f"pad also read by {others[0][0]}.{others[0][1]}")

            # Check the output register
            if direction in ("output", "inout"):
                logic = iologic_by_net.get(connection(pad, "IOLDO"))
                if (parameters.get("DATAMUX_OREG") != "IOLDO" or logic is None
                        or cells[logic]["parameters"].get("OUTREG.OUTREGMODE") != "FF"):
                    faults.append("output not registered in its I/O cell")
                else:
                    iologic.add(logic)
                    registers.append("output")

            # Check the release register of a bidirectional pin
            if direction == "inout":
                logic = iologic_by_net.get(connection(pad, "IOLTO"))
                if (parameters.get("TRIMUX_TSREG") != "IOLTO" or logic is None
                        or cells[logic]["parameters"].get("TSREG.OUTREGMODE") != "FF"):
                    faults.append("output enable not registered in its I/O cell")
                else:
                    iologic.add(logic)
                    registers.append("release")

            # Check that one cell holds them all, on the host clock
            if len(iologic) > 1:
                faults.append("registers spread over several I/O cells")
            for logic in iologic:
                clock = connection(cells[logic], "CLK")
                if not any(HOST_CLOCK_NET.search(n) for n in names.get(clock, [])):
                    faults.append(f"{logic} is not clocked by host_clk")
            bel = ""
            if iologic:
                bel = cells[next(iter(iologic))].get("attributes", {}).get("BEL", "unplaced")
            status = ", ".join(registers) + (f" registers, {bel}" if registers else "")

        if faults:
            failed += 1
            print(f"check_host_io: FAIL {label} ({direction}): {'; '.join(faults)}")
        else:
            passed += 1
            print(f"check_host_io: {label} ({direction}): {status}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
