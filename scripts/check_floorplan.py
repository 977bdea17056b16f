#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed partition held to floorplan and scan targets
# ============================================================================
"""check_floorplan.py --def DEF --lef LEF.. --settings TCL --chains RPT

Exits 1 and names each fault when the placed partition misses a target.
"""

import argparse
import re
import sys

UTILIZATION_TOLERANCE = 0.02
LEGAL_ORIENTATIONS = {"N", "S", "FN", "FS"}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes.setdefault("class:" + macro, words[1])
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": 0, "wire_layers": set()}
    section = None
    pin = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "ROW":
            design["rows"] += 1
        if section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"].append({
                    "name": words[1], "master": words[2], "status": match.group(1),
                    "x": float(match.group(2)) / units, "y": float(match.group(3)) / units,
                    "orient": match.group(4)})
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "layer": None, "x": None, "y": None}
                if "USE POWER" in line or "USE GROUND" in line:
                    pin["supply"] = True
                design["pins"][words[1]] = pin
            elif "USE POWER" in line or "USE GROUND" in line:
                pin["supply"] = True
            elif words[:2] == ["+", "LAYER"] and pin is not None:
                pin["layer"] = words[2]
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin is not None:
                pin["x"] = float(match.group(2)) / units
                pin["y"] = float(match.group(3)) / units
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", line):
                design["wire_layers"].add(layer)
    return design


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expected_order(patterns, names):
    ordered = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        group = [name for name in names if regex.match(name) and name not in ordered]
        ordered += sorted(group, key=bit_key)
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)

    # Outline and utilization
    margin = float(settings["core_margin"][0])
    x0, y0, x1, y1 = design["die"]
    core_width = x1 - x0 - 2 * margin
    core_height = y1 - y0 - 2 * margin
    aspect = max(core_width, core_height) / min(core_width, core_height)
    if aspect > 1.5:
        faults.append(f"core aspect {aspect:.3f} is over 1.5")

    used = 0.0
    macros = []
    cells = []
    for component in design["components"]:
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']}")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        used += width * height
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if sizes.get("class:" + component["master"]) == "BLOCK":
            macros.append((component, box))
        else:
            cells.append((component, box))
    target = float(settings["core_utilization"][0])
    utilization = used / (core_width * core_height)
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is not within "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # Macros: orientation, edges, pin edges and keep-outs
    halo = float(settings["macro_halo"][0])
    core_left, core_bottom = x0 + margin, y0 + margin
    core_right, core_top = x1 - margin, y1 - margin
    centre = (core_left + core_right) / 2
    for component, box in macros:
        name, orient = component["name"], component["orient"]
        if orient not in LEGAL_ORIENTATIONS:
            faults.append(f"macro {name} is turned ({orient})")
            continue
        if component["status"] != "FIXED":
            faults.append(f"macro {name} is not fixed")
        pins_east = orient in ("FN", "S")
        if component["master"] == "fakeram_256x64":
            if re.search(settings["counter_table_pattern"][0].replace("*", ".*"), name):
                if abs(box[1] - core_bottom) > 0.01:
                    faults.append(f"counter table {name} is not on the south edge")
            else:
                west = box[0] - core_left < 0.5
                east = core_right - box[2] < 0.5
                if not (west or east):
                    faults.append(f"data bank {name} is not on the west or east edge")
                elif west != pins_east:
                    faults.append(f"data bank {name} has its pins toward the edge ({ORIENTATION_NAMES[orient]})")
        elif component["master"] == "fakeram7_64x28":
            middle = (box[1] + box[3]) / 2
            if middle < (core_bottom + core_top) / 2:
                faults.append(f"tag array {name} is not in the north half")
            if ((box[0] + box[2]) / 2 < centre) != pins_east:
                faults.append(f"tag array {name} has its pins away from the channel")
        for component_cell, cell_box in cells:
            if (cell_box[0] < box[2] + halo - 0.01 and box[0] - halo + 0.01 < cell_box[2] and
                    cell_box[1] < box[3] + halo - 0.01 and box[1] - halo + 0.01 < cell_box[3]):
                faults.append(f"cell {component_cell['name']} lies in the keep-out of {name}")
                break

    # Pins: sides, order and layer
    design["pins"] = {name: pin for name, pin in design["pins"].items() if not pin.get("supply")}
    names = list(design["pins"])
    north = expected_order(settings["north_port_order"], names)
    for name, pin in design["pins"].items():
        if pin["y"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        side = "north" if pin["y"] > (y0 + y1) / 2 else "south"
        if side != ("north" if name in north else "south"):
            faults.append(f"pin {name} is on the {side} edge")
        if pin["layer"] != settings["pin_layer"][0]:
            faults.append(f"pin {name} is on {pin['layer']}")
    for edge, patterns in (("north", settings["north_port_order"]), ("south", settings["south_port_order"])):
        wanted = [name for name in expected_order(patterns, names) if design["pins"][name]["x"] is not None]
        found = sorted(wanted, key=lambda name: design["pins"][name]["x"])
        if found != wanted:
            first = next(index for index, (a, b) in enumerate(zip(found, wanted)) if a != b)
            faults.append(f"{edge} pins out of order at {wanted[first]}")

    # Routing layers
    low, high = settings["signal_layers"][0].split("-")
    if (low, high) != ("M2", "M6"):
        faults.append(f"signal layers are {low}-{high}, not M2-M6")
    for layer in design["wire_layers"]:
        if int(layer[1:]) > int(high[1:]):
            faults.append(f"signal wire on {layer}")

    # Scan chains
    lengths = [int(value) for value in re.findall(r"^chain \d+ length (\d+)", open(args.chains).read(), re.M)]
    wanted_chains = int(settings["scan_chains"][0])
    if len(lengths) != wanted_chains:
        faults.append(f"{len(lengths)} scan chains, not {wanted_chains}")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > float(settings["scan_balance"][0]):
            faults.append(f"scan chains differ by {100 * spread:.1f}% ({min(lengths)} to {max(lengths)})")

    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, "
          f"utilization {100 * utilization:.1f}%, {len(macros)} macros, "
          f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
    for fault in faults:
        print("FAIL:", fault)
    print("floorplan check:", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
