#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Placed top held to its floorplan targets
# ============================================================================
"""check_top_floorplan.py --def DEF --lef LEF.. --settings TCL
       --partition-def DEF --partition-settings TCL

Exits 1 and names each fault when the top misses a floorplan or scan target.
"""

import argparse
import re
import sys

from check_floorplan import UTILIZATION_TOLERANCE, LEGAL_ORIENTATIONS, bit_key, read_def, read_lef_sizes, read_settings

OUTLINE_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0
ASPECT_LIMIT = 1.5
EDGE_TOLERANCE = 1.0
TOP_LAYER = 7
PARTITION_TOP_LAYER = 6
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

# Detailed placement moves a register after the scan stitch has fixed its
# quarter, so before the tree is built a register this close to a quarter
# border may belong to either quarter.
BORDER_TOLERANCE = 3.0
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
QUARTER_TAP = re.compile(r"^clk_tap_quarter_(\d+)$")

# Edge of each port group, first match wins
PORT_EDGES = [
    ("l2_", "north"),
    ("fab_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("apb_", "west"),
    ("jtag_", "west"),
]


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d+$", name) else 0


def highest_wire(design):
    if not design["wire_layers"]:
        return "no signal wires"
    return "signal wires up to " + max(design["wire_layers"], key=layer_number)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["y"] >= y1 - EDGE_TOLERANCE:
        return "north"
    if pin["y"] <= y0 + EDGE_TOLERANCE:
        return "south"
    if pin["x"] <= x0 + EDGE_TOLERANCE:
        return "west"
    if pin["x"] >= x1 - EDGE_TOLERANCE:
        return "east"
    return "inside"


def check_partition(path, settings, sizes, faults):
    """Utilization and aspect of the placed partition"""
    design = read_def(path)
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["core_margin"][0])
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    used = 0.0
    for component in design["components"]:
        if PHYSICAL.match(component["master"]):
            continue
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']} of the partition")
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = used / core_area
    target = float(settings["core_utilization"][0])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"partition utilization {100 * utilization:.1f}% is not within "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    if aspect > ASPECT_LIMIT:
        faults.append(f"partition outline {width:.3f} x {height:.3f} um has an aspect of {aspect:.3f}, over {ASPECT_LIMIT}")
    layers = settings["signal_layers"][0].split("-")
    if layer_number(layers[1]) > PARTITION_TOP_LAYER:
        faults.append(f"partition signal layers are {settings['signal_layers'][0]}, above M{PARTITION_TOP_LAYER}")
    for layer in design["wire_layers"]:
        if layer_number(layer) > PARTITION_TOP_LAYER:
            faults.append(f"partition signal wire on {layer}")
    return (width, height), utilization, aspect, highest_wire(design)


def read_links(path):
    """Connections of every net, and the net on each instance pin"""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    nets = {}
    pins = {}
    if start < 0 or end < 0:
        return nets, pins
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        nets[name] = ends
        for owner, pin in ends:
            pins[(owner, pin)] = name
    return nets, pins


def read_pin_centre(paths, macro_name, pin_name):
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro == macro_name and pin == pin_name and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                return (x0 + x1) / 2, (y0 + y1) / 2
    return None


class Netlist:
    def __init__(self, path, sizes):
        design = read_def(path)
        self.components = {component["name"]: component for component in design["components"]}
        self.nets, self.pins = read_links(path)
        self.sizes = sizes

    def master(self, name):
        return self.components[name]["master"] if name in self.components else ""

    def centre_x(self, name):
        component = self.components[name]
        return component["x"] + self.sizes.get(component["master"], (0.0, 0.0))[0] / 2

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                return "PIN", pin
            if pin in OUTPUT_PINS:
                return owner, pin
        return None, None

    def scan_next(self, net):
        """Next chain stage after a net, through buffers and inverters"""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.nets.get(current, []):
                master = self.master(owner)
                if master.startswith("SDF") and pin == "SI":
                    found.append((owner, "QN"))
                elif owner.startswith("scan_lockup") and pin == "D":
                    found.append((owner, "Q"))
                elif owner.startswith("scan_gate") and pin in ("A", "B"):
                    found.append((owner, "Y"))
                elif LINK_CELL.match(master) and pin == "A" and (owner, "Y") in self.pins:
                    queue.append(self.pins[(owner, "Y")])
            for owner, pin in self.nets.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
        return found


def branch_of(netlist, name, borders):
    """(port, gate, quarters) of the clock behind a register's clock pin"""
    net = netlist.pins.get((name, "CLK"))
    gate = None
    quarter = None
    for _ in range(64):
        if net is None:
            return ("unclocked", None, None)
        owner, pin = netlist.driver(net)
        if owner is None:
            return ("undriven " + net, None, None)
        if owner == "PIN":
            port = pin
            break
        if gate is None and netlist.master(owner).startswith("ICG"):
            gate = owner
        tap = QUARTER_TAP.match(owner)
        if tap and quarter is None:
            quarter = {int(tap.group(1))}
        net = netlist.pins.get((owner, "CLK")) or netlist.pins.get((owner, "A"))
    else:
        return ("loop", None, None)
    if gate is not None:
        return (port, gate, None)
    if port == "clk" and borders:
        if quarter is None:
            x = netlist.centre_x(name)
            quarter = {sum(x >= border + offset for border in borders)
                       for offset in (-BORDER_TOLERANCE, BORDER_TOLERANCE)}
        return (port, None, frozenset(quarter))
    return (port, None, None)


def branch_text(branch):
    port, gate, quarters = branch
    if gate:
        return f"{port} behind {gate}"
    if quarters:
        return f"{port} quarter {' or '.join(map(str, sorted(quarters)))}"
    return port


def joinable(run_branch, branch):
    """The branch shared by a run and one more register, or None"""
    if run_branch is None:
        return branch
    if run_branch[:2] != branch[:2]:
        return None
    if run_branch[2] is None or branch[2] is None:
        return run_branch if run_branch[2] == branch[2] else None
    shared = run_branch[2] & branch[2]
    return (branch[0], branch[1], frozenset(shared)) if shared else None


def check_chains(level, netlist, settings, borders, faults):
    """Chains traced from scan_in: count, balance, and a lockup latch
    wherever a chain passes from one clock branch to another"""
    count = int(settings["scan_chains"][0])
    offset = int(settings["scan_port_offset"][0])
    lengths = []
    lockups = []
    crossings = {}
    for chain in range(offset, offset + count):
        port = f"scan_in[{chain}]"
        net = next((name for name, ends in netlist.nets.items() if ("PIN", port) in ends), None)
        if net is None:
            faults.append(f"{level} chain {chain}: {port} drives nothing")
            continue
        flops = 0
        latches = 0
        run = None
        previous = None
        last_stage = None
        for _ in range(len(netlist.components) + 2):
            stages = netlist.scan_next(net)
            if len(stages) != 1:
                faults.append(f"{level} chain {chain}: the link after {previous or port} leads to {len(stages)} stages")
                break
            name, output = stages[0]
            if name == "PIN":
                if output != f"scan_out[{chain}]":
                    faults.append(f"{level} chain {chain} ends at {output}")
                elif last_stage is None or not last_stage.startswith("scan_gate"):
                    faults.append(f"{level} chain {chain} reaches {output} without its scan_en gate")
                break
            if name.startswith("scan_gate"):
                if previous is None or not previous.startswith("scan_lockup"):
                    faults.append(f"{level} chain {chain} does not end in a lockup latch")
            elif name.startswith("scan_lockup"):
                branch = branch_of(netlist, name, borders)
                if run is not None and joinable(run, branch) is None:
                    faults.append(f"{level} chain {chain}: lockup latch {name} is clocked on {branch_text(branch)}, "
                                  f"not on the branch of the flop before it ({branch_text(run)})")
                if not name.endswith("_end"):
                    latches += 1
                run = None
            else:
                branch = branch_of(netlist, name, borders)
                joined = joinable(run, branch)
                if joined is None:
                    crossings.setdefault(chain, []).append(
                        f"from {branch_text(run)} to {branch_text(branch)} at {name}")
                    joined = branch
                run = joined
                flops += 1
            previous = name
            last_stage = name
            net = netlist.pins.get((name, output))
            if net is None:
                faults.append(f"{level} chain {chain}: {name} drives no link")
                break
        lengths.append(flops)
        lockups.append(latches)
        if chain in crossings:
            faults.append(f"{level} chain {chain} passes between clock branches without a lockup latch "
                          f"on {len(crossings[chain])} of its links, first {crossings[chain][0]}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        if spread > float(settings["scan_balance"][0]):
            faults.append(f"{level} scan chains differ by {100 * spread:.1f}% ({min(lengths)} to {max(lengths)})")
    return lengths, lockups, crossings


def quarter_borders(design, names, lefs):
    """x of the borders between the strip's quarters, halfway between
    neighbouring partition clock pins"""
    pin = read_pin_centre(lefs, "ctp_slice", "clk")
    placed = {component["name"]: component for component in design["components"]}
    if pin is None or any(name not in placed for name in names):
        return None
    xs = [placed[name]["x"] + pin[0] for name in names]
    return [(west + east) / 2 for west, east in zip(xs, xs[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-settings", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    x0, y0, x1, y1 = die

    # Outline
    ratio = (x1 - x0) / (y1 - y0)
    wanted_ratio = float(settings["outline_ratio"][0])
    if abs(ratio / wanted_ratio - 1) > OUTLINE_TOLERANCE:
        faults.append(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um is {ratio:.3f}:1, not within "
                      f"{100 * OUTLINE_TOLERANCE:.1f}% of {wanted_ratio:.0f}:1")

    # Partitions in a row, west to east in slice order
    names = settings["partitions"]
    placed = {component["name"]: component for component in design["components"]}
    row = []
    for name in names:
        component = placed.get(name)
        if component is None or component["master"] != "ctp_slice":
            faults.append(f"partition {name} is not placed")
            continue
        if component["orient"] not in LEGAL_ORIENTATIONS:
            faults.append(f"partition {name} is turned ({component['orient']})")
        width, height = sizes["ctp_slice"]
        row.append((name, component["x"], component["y"], width, height))
    channels = []
    if len(row) == len(names):
        if [entry[0] for entry in sorted(row, key=lambda entry: entry[1])] != names:
            faults.append("partitions are not in slice order from west to east")
        if len({round(entry[2], 3) for entry in row}) != 1:
            faults.append("partitions do not stand in one row")
        for west, east in zip(row, row[1:]):
            channel = east[1] - (west[1] + west[3])
            channels.append(channel)
            if channel < 0:
                faults.append(f"{west[0]} and {east[0]} overlap by {-channel:.3f} um")
            elif channel > CHANNEL_LIMIT:
                faults.append(f"channel between {west[0]} and {east[0]} is {channel:.3f} um, over {CHANNEL_LIMIT:.0f} um")
        if max(entry[2] + entry[4] for entry in row) > y1 + 0.001:
            faults.append("partitions reach beyond the north edge")
    spans = {entry[0]: (entry[1], entry[1] + entry[3]) for entry in row}

    # Pins: edge, slice order and layer
    pins = {name: pin for name, pin in design["pins"].items() if not pin.get("supply")}
    widths = dict(zip(settings["l2_port_widths"][0::2], map(int, settings["l2_port_widths"][1::2])))
    for name, pin in sorted(pins.items()):
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        wanted = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        edge = edge_of(pin, die)
        if wanted is None:
            faults.append(f"pin {name} belongs to no port group")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if layer_number(pin["layer"] or "") > TOP_LAYER:
            faults.append(f"pin {name} is on {pin['layer']}")
        group, bit = bit_key(name)
        if group in widths and bit >= 0 and spans:
            partition = names[bit // widths[group]]
            west, east = spans.get(partition, (None, None))
            if west is not None and not west <= pin["x"] <= east:
                faults.append(f"pin {name} is not above {partition}")
    for group in widths:
        bits = sorted((bit_key(name)[1], pin["x"]) for name, pin in pins.items()
                      if bit_key(name)[0] == group and pin["x"] is not None)
        if [x for _, x in bits] != sorted(x for _, x in bits):
            faults.append(f"{group} pins are not in slice and bit order from west to east")

    # Routing layers
    low, high = settings["signal_layers"][0].split("-")
    if layer_number(high) != TOP_LAYER:
        faults.append(f"top signal layers are {low}-{high}, not up to M{TOP_LAYER}")
    for layer in design["wire_layers"]:
        if layer_number(layer) > TOP_LAYER:
            faults.append(f"signal wire on {layer}, which carries power only")

    # The partition itself
    partition_settings = read_settings(args.partition_settings)
    outline, utilization, aspect, partition_layer = check_partition(args.partition_def, partition_settings, sizes, faults)
    if abs(outline[0] - sizes["ctp_slice"][0]) > 0.01 or abs(outline[1] - sizes["ctp_slice"][1]) > 0.01:
        faults.append(f"partition DEF outline {outline[0]:.3f} x {outline[1]:.3f} um differs from its LEF "
                      f"{sizes['ctp_slice'][0]:.3f} x {sizes['ctp_slice'][1]:.3f} um")

    # Scan chains of both levels
    borders = quarter_borders(design, names, args.lef)
    if borders is None:
        faults.append("no quarter borders: a partition or the clk pin of its LEF is missing")
        borders = []
    summaries = []
    for level, path, level_settings, level_borders in (("top", args.def_file, settings, borders),
                                                       ("partition", args.partition_def, partition_settings, [])):
        lengths, lockups, crossings = check_chains(level, Netlist(path, sizes), level_settings, level_borders, faults)
        summaries.append(f"{level} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops with "
                         f"{sum(lockups)} lockup latches between branches ({', '.join(map(str, lockups))})"
                         + (f", {len(crossings)} chains crossing without one" if crossings else ""))

    for fault in faults:
        print("FAIL:", fault)
    print("; ".join(summaries))
    print(f"top floorplan: die {x1 - x0:.2f} x {y1 - y0:.2f} um ({ratio:.3f}:1), "
          f"channels {', '.join(f'{channel:.2f}' for channel in channels)} um, {len(pins)} pins, "
          f"{highest_wire(design)}, "
          f"partition {outline[0]:.2f} x {outline[1]:.2f} um at {100 * utilization:.1f}% (aspect {aspect:.3f}, "
          f"{partition_layer}), "
          f"{'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
