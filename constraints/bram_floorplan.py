# Block RAM floorplan of the I/O-side FIFOs, run by nextpnr-ecp5 with --pre-place.
#
# Each egress bridge's frame FIFO (four block RAMs, written in the core clock and read by the
# MAC in the Ethernet clock) sits in the top block RAM row above its port's RGMII pins, and
# each link's cell FIFO (four block RAMs, written in the link clock) in the middle row next to
# its edge, where the forwarded clock enters. Left to itself the static placer fills the top
# row with 52 block RAMs and scatters the RAMs of one FIFO over the whole width of the die
# (one frame FIFO spanned X28 to X114 on seed 1), which made the centre of the top row the
# routing hot spot that seed 4 did not route. Every other block RAM is placed by nextpnr.
#
# Inside nextpnr the script fixes each named block RAM to its site and fails, and with it
# place and route, when a rule matches no cell or a different number of cells than it has
# sites, or when a site is not a free DP16KD site. Outside nextpnr,
#   python3 constraints/bram_floorplan.py NETLIST.json
# applies the same rules to the block RAMs of a synthesized netlist (DP16KD and PDPW16KD,
# which nextpnr packs as DP16KD) and exits 1 with the reason when they do not fit.

import sys

# (cell name prefix, block RAM row, sites from left to right). The sites of a row are
# X4, X6, X8, X10, X13, ... X120, one block RAM each.
FLOORPLAN = [
    # RGMII TXC of ports 0 to 7 at X6, X13, X20, X54, X85, X101, X107 and X114 of the top edge
    ("egress[0].bridge.bridge.frame_fifo.", 22, [4, 6, 8, 10]),
    ("egress[1].bridge.bridge.frame_fifo.", 22, [13, 15, 17, 19]),
    ("egress[2].bridge.bridge.frame_fifo.", 22, [22, 24, 26, 28]),
    ("egress[3].bridge.bridge.frame_fifo.", 22, [49, 51, 53, 55]),
    ("egress[4].bridge.bridge.frame_fifo.", 22, [80, 82, 84, 87]),
    ("egress[5].bridge.bridge.frame_fifo.", 22, [96, 98, 100, 102]),
    ("egress[6].bridge.bridge.frame_fifo.", 22, [105, 107, 109, 111]),
    ("egress[7].bridge.bridge.frame_fifo.", 22, [114, 116, 118, 120]),
    # link A enters at X0/Y44, link B at X126/Y44
    ("link_a.fabric.fifo.cell_ram.", 46, [4, 6, 8, 10]),
    ("link_b.fabric.fifo.cell_ram.", 46, [114, 116, 118, 120]),
]


class FloorplanError(Exception):
    pass


def assign(block_rams, sites, floorplan=FLOORPLAN):
    """Return (cell, site) pairs for the floorplan's rules.

    block_rams: names of the block RAM cells. sites: {(x, y): site name} of the free block RAM
    sites, or None to check only the rules against the names.
    """
    pairs = []
    taken = set()
    for prefix, row, columns in floorplan:
        cells = sorted(name for name in block_rams if name.startswith(prefix))
        if not cells:
            raise FloorplanError(f"no block RAM named {prefix}*")
        if len(cells) != len(columns):
            raise FloorplanError(f"{len(cells)} block RAMs named {prefix}* for {len(columns)} sites")
        for name, column in zip(cells, columns):
            if (column, row) in taken:
                raise FloorplanError(f"X{column}/Y{row} is given twice")
            taken.add((column, row))
            if sites is not None and (column, row) not in sites:
                raise FloorplanError(f"X{column}/Y{row} is not a free block RAM site")
            site = sites[(column, row)] if sites is not None else f"X{column}/Y{row}"
            pairs.append((name, site))
    return pairs


def apply_in_nextpnr(ctx):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
            x, y, _ = str(bel).split("/")
            sites[(int(x[1:]), int(y[1:]))] = str(bel)
    # The cell map's iterator has no __iter__, so it is walked by hand
    block_rams = []
    walk = iter(ctx.cells)
    while True:
        try:
            item = next(walk)
        except StopIteration:
            break
        if item.second.type == "DP16KD":
            block_rams.append(item.first)
    try:
        pairs = assign(block_rams, sites)
    except FloorplanError as error:
        raise RuntimeError(f"bram_floorplan: {error}")
    for name, site in pairs:
        ctx.cells[name].setAttr("BEL", site)
    print(f"bram_floorplan: {len(pairs)} block RAMs placed by the floorplan")


def check_netlist(path):
    import json

    with open(path) as handle:
        netlist = json.load(handle)
    modules = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(modules) != 1:
        raise FloorplanError(f"{path} has {len(modules)} top modules")
    block_rams = [
        name for name, cell in modules[0]["cells"].items() if cell["type"] in ("DP16KD", "PDPW16KD")
    ]
    return assign(block_rams, None)


if "ctx" in globals():
    apply_in_nextpnr(ctx)  # noqa: F821, given by nextpnr
elif __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: bram_floorplan.py NETLIST.json")
    try:
        pairs = check_netlist(sys.argv[1])
    except (FloorplanError, OSError, KeyError, ValueError) as error:
        print(f"bram_floorplan: FAIL {error}")
        sys.exit(1)
    print(f"bram_floorplan: PASS, {len(pairs)} block RAMs of {sys.argv[1]} fit the floorplan")
