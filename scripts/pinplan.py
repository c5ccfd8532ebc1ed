#!/usr/bin/env python3
"""Pin plan generator for fic_top on the LFE5U-85F, CABGA554."""

import argparse
import os
import sys
import textwrap

from fic_ports import complement, port_bits, read_package, read_ports

PACKAGE = "CABGA554"
PACKAGE_USER_PINS = 259
PIN_LIMIT = 190
BOTTOM_BANK_PINS = 14

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "2.5", 7: "2.5"}

CLOCK_MHZ = {
    "link_a_clk": 300,
    "link_b_clk": 300,
    "host_clk": 60,
    "core_reference_clk": 25,
    "egress_reference_clk": 25,
}


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.used = {}
        self.rows = []

    def bank_pins(self, bank):
        return sorted((name for name, info in self.pins.items() if info["bank"] == bank),
                      key=lambda name: (self.pins[name]["row"], self.pins[name]["col"], self.pins[name]["pio"]))

    def function_pin(self, function):
        for name, info in self.pins.items():
            if info["function"] == function:
                return name
        sys.exit(f"pinplan: no pin with function {function}")

    def place(self, signal, pin, io_type, group, direction):
        if pin in self.used:
            sys.exit(f"pinplan: {pin} is given to both {self.used[pin]} and {signal}")
        self.used[pin] = signal
        if io_type == "LVDS":
            negative = complement(self.pins, pin)
            if negative is None:
                sys.exit(f"pinplan: LVDS signal {signal} on {pin}, which is not a true leg")
            if negative in self.used:
                sys.exit(f"pinplan: negative leg {negative} of {signal} is already used")
            self.used[negative] = f"{signal} (negative leg)"
        else:
            negative = ""
        self.rows.append({
            "signal": signal, "pin": pin, "negative": negative or "", "bank": self.pins[pin]["bank"],
            "io_type": io_type, "group": group, "direction": direction,
        })

    def free(self, candidates):
        return [pin for pin in candidates if pin not in self.used]


def plan_link(plan, link, bank, clock_function, directions):
    """Place one link: the forwarded clock on its PCLK pin, credits on A/B pairs, lanes nearest the clock."""
    prefix = f"link_{link}"
    group = f"Link {link.upper()}"
    clock_pin = plan.function_pin(clock_function)
    plan.place(f"{prefix}_clk", clock_pin, "LVDS", group, directions[f"{prefix}_clk"])

    # List true legs by distance from the clock pin
    clock_row = plan.pins[clock_pin]["row"]
    true_legs = [pin for pin in plan.bank_pins(bank) if plan.pins[pin]["pio"] in ("A", "C")]
    true_legs = [pin for pin in plan.free(true_legs) if complement(plan.pins, pin) not in plan.used]
    true_legs.sort(key=lambda pin: (abs(plan.pins[pin]["row"] - clock_row), plan.pins[pin]["pio"]))

    # Put the credit outputs on the A/B pairs farthest from the clock
    a_legs = [pin for pin in true_legs if plan.pins[pin]["pio"] == "A"]
    for signal, pin in zip((f"{prefix}_credit_clk", f"{prefix}_credit_data"), reversed(a_legs[-2:])):
        plan.place(signal, pin, "LVDS", group, directions[signal])

    lanes = plan.free(true_legs)
    if len(lanes) < 10:
        sys.exit(f"pinplan: bank {bank} has only {len(lanes)} pairs left for link {link}")
    for lane in range(10):
        plan.place(f"{prefix}_data[{lane}]", lanes[lane], "LVDS", group, directions[f"{prefix}_data[{lane}]"])


def build_plan(pins, ports):
    bits = port_bits(ports)
    directions = {bit: direction for direction, bit in bits}
    plan = Plan(pins)

    # Links on the left and right sides
    plan_link(plan, "a", 7, "PCLKT7_0", directions)
    plan_link(plan, "b", 2, "PCLKT2_0", directions)

    # Core PLL reference on the lower right PLL input
    plan.place("core_reference_clk", plan.function_pin("LRC_GPLL0T_IN"), "LVCMOS25", "Clocks and reset",
               "input")

    # SRAM on the bottom bank, then bank 3 from the bottom edge up, then bank 2 for what is left
    sram = [bit for _, bit in bits if bit.startswith("sram_")]
    order = ["sram_clk", "sram_clk_feedback"]
    order += [bit for bit in sram if bit.startswith("sram_dq")]
    order += [bit for bit in sram if bit.startswith("sram_byte_write_n")]
    order += [bit for bit in sram if bit.startswith("sram_address")]
    order += ["sram_write_n", "sram_chip_enable_n", "sram_advance_load", "sram_clock_enable_n",
              "sram_output_enable_n"]
    if sorted(order) != sorted(sram):
        sys.exit("pinplan: the SRAM port list differs from the pin plan's order")
    bottom = plan.bank_pins(4)
    if len(bottom) != BOTTOM_BANK_PINS:
        sys.exit(f"pinplan: bank 4 has {len(bottom)} user pins, expected {BOTTOM_BANK_PINS}")
    bottom.sort(key=lambda pin: -plan.pins[pin]["col"])
    right_lower = plan.free(plan.bank_pins(3))
    right_lower.sort(key=lambda pin: (-plan.pins[pin]["row"], plan.pins[pin]["pio"]))
    overflow = plan.free(plan.bank_pins(2))
    overflow.sort(key=lambda pin: (-plan.pins[pin]["row"], plan.pins[pin]["pio"]))
    sram_pins = bottom + right_lower + overflow
    if len(sram_pins) < len(order):
        sys.exit(f"pinplan: {len(sram_pins)} pins left for {len(order)} SRAM signals")
    for signal, pin in zip(order, sram_pins):
        plan.place(signal, pin, "LVCMOS25", "SRAM", directions[signal])

    # Egress PLL reference and reset on bank 0, then four RGMII ports
    plan.place("egress_reference_clk", plan.function_pin("ULC_GPLL1T_IN"), "LVCMOS33", "Clocks and reset",
               "input")
    top_left = plan.free(plan.bank_pins(0))
    top_left.sort(key=lambda pin: (plan.pins[pin]["col"], plan.pins[pin]["pio"]))
    plan.place("reset_n", top_left.pop(0), "LVCMOS33", "Clocks and reset", "input")

    def rgmii_bits(port):
        return [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"] + [f"rgmii_txd[{4 * port + lane}]" for lane in range(4)]

    for port in range(4):
        for signal in rgmii_bits(port):
            plan.place(signal, top_left.pop(0), "LVCMOS33", "RGMII", directions[signal])

    # Host bridge around its clock on bank 1, then the other four ports
    plan.place("host_clk", plan.function_pin("PCLKT1_0"), "LVCMOS33", "Host", "input")
    top_right = plan.free(plan.bank_pins(1))
    top_right.sort(key=lambda pin: (plan.pins[pin]["col"], plan.pins[pin]["pio"]))
    host = [bit for _, bit in bits if bit.startswith("host_") and bit != "host_clk"]
    for signal in host:
        plan.place(signal, top_right.pop(0), "LVCMOS33", "Host", directions[signal])
    for port in range(4, 8):
        for signal in rgmii_bits(port):
            plan.place(signal, top_right.pop(0), "LVCMOS33", "RGMII", directions[signal])

    placed = {row["signal"] for row in plan.rows}
    missing = [bit for _, bit in bits if bit not in placed]
    if missing:
        sys.exit(f"pinplan: no pin for {', '.join(missing)}")
    return plan


def check_counts(plan, pins):
    user_pins = len(pins)
    if user_pins != PACKAGE_USER_PINS:
        sys.exit(f"pinplan: package has {user_pins} pins, expected {PACKAGE_USER_PINS}")
    if len(plan.used) >= PIN_LIMIT:
        sys.exit(f"pinplan: {len(plan.used)} pins used, limit is under {PIN_LIMIT}")
    for row in plan.rows:
        bank = row["bank"]
        if BANK_VCCIO.get(bank) != VCCIO[row["io_type"]]:
            sys.exit(f"pinplan: {row['signal']} is {row['io_type']} in bank {bank} at {BANK_VCCIO.get(bank)} V")
        if row["io_type"] == "LVDS" and row["direction"] == "output" and pins[row["pin"]]["pio"] != "A":
            sys.exit(f"pinplan: LVDS output {row['signal']} is not on an A/B pair")


def lpf_text(plan):
    lines = ["# Generated by scripts/pinplan.py from the package database and fic_top. Do not edit.", ""]
    groups = ["Clocks and reset", "Link A", "Link B", "SRAM", "RGMII", "Host"]
    for group in groups:
        lines.append(f"# {group}")
        for row in plan.rows:
            if row["group"] != group:
                continue
            lines.append(f'LOCATE COMP "{row["signal"]}" SITE "{row["pin"]}";')
            attributes = [f"IO_TYPE={row['io_type']}"]
            if row["io_type"] != "LVDS" and row["direction"] in ("output", "inout"):
                attributes += ["DRIVE=8", "SLEWRATE=FAST"]
            lines.append(f'IOBUF PORT "{row["signal"]}" {" ".join(attributes)};')
        lines.append("")

    lines.append("# Clock inputs")
    for signal, mhz in CLOCK_MHZ.items():
        lines.append(f'FREQUENCY PORT "{signal}" {mhz:.1f} MHz;')
    lines.append("")
    return "\n".join(lines)


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(items):
        return "  ".join(str(item).ljust(width) for item, width in zip(items, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False)


def doc_text(plan, pins):
    bank_use = {}
    for row in plan.rows:
        bank_use.setdefault(row["bank"], 0)
        bank_use[row["bank"]] += 2 if row["negative"] else 1
    bank_size = {}
    for info in pins.values():
        bank_size[info["bank"]] = bank_size.get(info["bank"], 0) + 1
    sram_in_bank = {bank: sum(1 for row in plan.rows if row["group"] == "SRAM" and row["bank"] == bank)
                    for bank in (4, 3, 2)}
    sram_total = sum(sram_in_bank.values())

    text = []
    text.append("Pin plan")
    text.append("========")
    text.append("")
    text.append(paragraph("The prototype uses {} of the {} user pins of the LFE5U-85F in the CABGA554 package. "
                "The pin plan is generated by ``scripts/pinplan.py`` from the package database and "
                "the port list of ``fic_top``, and the same run writes ``constraints/fic_top.lpf``. "
                "If you change a port or a rule, rerun ``make pinplan`` and commit both files. "
                "``make pinplan-check`` fails when either file is stale, when a top-level port has no "
                "LOCATE or IO_TYPE, or when two I/O standards in one bank need different VCCIO."
                .format(len(plan.used), len(pins))))
    text.append("")
    text.append("Banks")
    text.append("-----")
    text.append("")
    text.append(paragraph("Link A enters on the left side and link B on the right side, both at 2.5 V. Each link "
                "clock is placed on the bank's PCLKT pin so that it can drive the bank's edge clock, "
                "and the data lanes take the pairs nearest to it. The credit outputs are placed on "
                "A/B pairs, because only those have true LVDS output drivers. The SRAM is on the "
                "bottom and lower right, and the RGMII ports, the host bridge, the egress PLL "
                "reference and the reset are on the top banks at 3.3 V."))
    text.append("")
    side = {0: "top", 1: "top", 2: "right, upper", 3: "right, lower", 4: "bottom", 6: "left, lower",
            7: "left, upper", 8: "bottom"}
    bank_rows = []
    for bank in sorted(bank_size):
        vccio = BANK_VCCIO.get(bank, "configuration" if bank == 8 else "unused")
        bank_rows.append([bank, side.get(bank, ""), vccio, bank_use.get(bank, 0), bank_size[bank]])
    text.append(rst_table(["Bank", "Side", "VCCIO", "Used", "Pins"], bank_rows))
    text.append("")
    text.append(paragraph("Every LVDS signal is constrained on its positive leg, and the negative leg is the other "
                "pin of the pair. The negative legs are counted as used and must stay free of other "
                "signals."))
    text.append("")
    text.append("SRAM on the bottom side")
    text.append("-----------------------")
    text.append("")
    text.append(paragraph("The board places the SRAM on the bottom side, but the bottom edge of this package holds "
                "only bank 4 ({} user pins) and bank 8, which is reserved for configuration. The SRAM "
                "needs {} pins, so {} of them are placed in bank 4, {} in bank 3 (its 48 pins less the "
                "core PLL reference), taken from the bottom edge upward, and the remaining {} in the "
                "free pairs of bank 2. The pins in bank 2 carry the enables that change least often."
                .format(BOTTOM_BANK_PINS, sram_total, sram_in_bank[4], sram_in_bank[3], sram_in_bank[2])))
    text.append("")
    text.append("Clocks")
    text.append("------")
    text.append("")
    text.append(paragraph("Every clock input has a FREQUENCY constraint in the LPF. The PLL and divider outputs "
                "are derived by nextpnr from these."))
    text.append("")
    clock_rows = [[signal, next(row["pin"] for row in plan.rows if row["signal"] == signal),
                   pins[next(row["pin"] for row in plan.rows if row["signal"] == signal)]["function"], mhz]
                  for signal, mhz in CLOCK_MHZ.items()]
    text.append(rst_table(["Clock", "Pin", "Pin function", "MHz"], clock_rows))
    text.append("")
    text.append("Signals")
    text.append("-------")
    text.append("")
    signal_rows = [[row["signal"], row["pin"], row["negative"] or "", row["bank"], row["io_type"],
                    VCCIO[row["io_type"]], row["direction"]] for row in plan.rows]
    text.append(rst_table(["Signal", "Pin", "Negative leg", "Bank", "I/O standard", "VCCIO", "Direction"],
                          signal_rows))
    text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--top", default="rtl/shell/fic_top.sv")
    parser.add_argument("--lpf", default="constraints/fic_top.lpf")
    parser.add_argument("--doc", default="doc/pinplan.rst")
    args = parser.parse_args()

    print(f"pinplan: reading {args.iodb} ({PACKAGE})")
    pins = read_package(args.iodb, PACKAGE)
    ports = read_ports(args.top)
    print(f"pinplan: {len(ports)} ports, {len(port_bits(ports))} signals")

    plan = build_plan(pins, ports)
    check_counts(plan, pins)
    print(f"pinplan: {len(plan.used)} of {len(pins)} pins used")

    for path, text in ((args.lpf, lpf_text(plan)), (args.doc, doc_text(plan, pins))):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as output:
            output.write(text)
        print(f"pinplan: wrote {path}")


if __name__ == "__main__":
    main()
