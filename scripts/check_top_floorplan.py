#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Placed top held to its floorplan targets
# ============================================================================
"""check_top_floorplan.py --def DEF --lef LEF.. --settings TCL
       --partition-def DEF --partition-settings TCL

Exits 1 and names each fault when the top misses a floorplan target.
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

    for fault in faults:
        print("FAIL:", fault)
    print(f"top floorplan: die {x1 - x0:.2f} x {y1 - y0:.2f} um ({ratio:.3f}:1), "
          f"channels {', '.join(f'{channel:.2f}' for channel in channels)} um, {len(pins)} pins, "
          f"{highest_wire(design)}, "
          f"partition {outline[0]:.2f} x {outline[1]:.2f} um at {100 * utilization:.1f}% (aspect {aspect:.3f}, "
          f"{partition_layer}), "
          f"{'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
