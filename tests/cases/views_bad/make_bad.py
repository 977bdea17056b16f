#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Bad hand-off views made from good ones
# ============================================================================
"""make_bad.py CASE OUT_DIR --level NAME [--lef F] [--lib CORNER=F ..] [--spef F]

Writes the level's view set of CASE into OUT_DIR, one view of it broken,
and the fault that the check must name into OUT_DIR/expect.txt.

lef_shifted          one signal pin's shape moved 1 um along its edge
lef_layer            one signal pin's shape moved to the metal below
lef_direction        the first output pin made an input
lef_no_supply        the VSS pin left out
lef_size             the macro made one site wider than the die
lib_fast_is_slow     the fast view written with the slow view's delays
lib_typical_is_slow  the typical view a copy of the slow one
lib_bus_width        the fast view's first bus one bit narrower
spef_missing_net     the first net with a driver and a load left out
spef_unknown_net     the first net renamed to one the netlist lacks
spef_missing_port    the first port left out of *PORTS
"""

import argparse
import os
import re
import shutil
import sys

CORNERS = ("slow", "typical", "fast")


def first_pin(text, kind="SIGNAL"):
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if f"USE {kind} ;" in match.group(2):
            return match
    raise SystemExit(f"no {kind} pin in the LEF")


def lef_shifted(text):
    pin = first_pin(text)
    width = float(re.search(r"SIZE (\S+) BY", text).group(1))
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    step = 1.0 if x2 + 1.0 <= width else -1.0
    moved = f"RECT  {x1 + step:g} {y1:g} {x2 + step:g} {y2:g} ;"
    body = pin.group(2).replace(rect.group(0), moved, 1)
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    return splice(text, pin, body), f"pin {pin.group(1)}: LEF shape on {layer} at ({x1 + step:g}"


def lef_layer(text):
    pin = first_pin(text)
    layer = re.search(r"LAYER M(\d) ;", pin.group(2))
    lower = f"M{int(layer.group(1)) - 1}"
    body = pin.group(2).replace(layer.group(0), f"LAYER {lower} ;", 1)
    return splice(text, pin, body), f"pin {pin.group(1)}: LEF shape on {lower}"


def lef_direction(text):
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "DIRECTION OUTPUT ;" in pin.group(2):
            body = pin.group(2).replace("DIRECTION OUTPUT ;", "DIRECTION INPUT ;", 1)
            return splice(text, pin, body), f"pin {pin.group(1)}: direction INPUT in the LEF, OUTPUT in the DEF"
    raise SystemExit("no output pin in the LEF")


def lef_no_supply(text):
    pin = re.search(r"^  PIN VSS\n.*?^  END VSS\n", text, re.M | re.S)
    return text[:pin.start()] + text[pin.end():], "DEF ports missing from the LEF: VSS"


def lef_size(text):
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    wider = float(size.group(1)) + 0.054
    text = text.replace(size.group(0), f"SIZE {wider:.3f} BY {size.group(2)} ;", 1)
    return text, f"macro size {wider:g} x"


def splice(text, match, body):
    return text[:match.start(2)] + body + text[match.end(2):]


def header_values(text):
    keys = ("nom_process", "nom_temperature", "nom_voltage")
    values = {key: re.search(rf"^\s*{key} : (\S+);", text, re.M).group(1) for key in keys}
    values["name"] = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    values["vdd"] = re.search(r'voltage_map\("VDD", (\S+)\);', text).group(1)
    return values


def lib_fast_is_slow(views):
    slow, fast = views["slow"], header_values(views["fast"])
    own = header_values(slow)
    text = slow.replace(f"library ({own['name']})", f"library ({fast['name']})", 1)
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        text = re.sub(rf"^(\s*{key} : )\S+;", rf"\g<1>{fast[key]};", text, count=1, flags=re.M)
    text = text.replace(f'voltage_map("VDD", {own["vdd"]});', f'voltage_map("VDD", {fast["vdd"]});', 1)
    return {"fast": text}, "does not fall from slow to typical to fast"


def lib_typical_is_slow(views):
    name = header_values(views["typical"])["name"]
    return {"typical": views["slow"]}, f"typical view: library {header_values(views['slow'])['name']}, not {name}"


def lib_bus_width(views):
    text = views["fast"]
    bus = re.search(r'type \("(\S+)"\) \{\s*base_type : array;\s*data_type : bit;\s*'
                    r"bit_width : (\d+);\s*bit_from : (\d+);\s*bit_to : 0;", text)
    name, width, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
    narrow = bus.group(0).replace(f"bit_width : {width};", f"bit_width : {width - 1};") \
                         .replace(f"bit_from : {high};", f"bit_from : {high - 1};")
    text = text.replace(bus.group(0), narrow, 1)
    return {"fast": text}, f"fast view: pin {name} spans [{high - 1}:0], the netlist's port [{high}:0]"


def spef_names(text):
    start = text.index("*NAME_MAP")
    end = text.index("\n*PORTS")
    return dict(line.split(None, 1) for line in text[start:end].splitlines()[1:] if line.strip())


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def first_net(text):
    """First *D_NET with a driver and a load among its connections."""
    for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n\n?", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*CAP", net.group(0), re.M | re.S).group(1).split("\n")
        kinds = {(line.split()[0], line.split()[2]) for line in connections if line.strip()}
        driven = ("*I", "O") in kinds or ("*P", "I") in kinds
        loaded = ("*I", "I") in kinds or ("*P", "O") in kinds
        if driven and loaded:
            return net
    raise SystemExit("no net with a driver and a load in the SPEF")


def spef_missing_net(text):
    net = first_net(text)
    name = plain(spef_names(text).get(net.group(1), net.group(1)))
    return text[:net.start()] + text[net.end():], f"have no *D_NET: {name}"


def spef_unknown_net(text):
    net = first_net(text)
    names = spef_names(text)
    if net.group(1) in names:
        stray = names[net.group(1)] + "_stray"
        line = f"{net.group(1)} {names[net.group(1)]}\n"
        text = text.replace(line, f"{net.group(1)} {stray}\n", 1)
    else:
        stray = net.group(1) + "_stray"
        text = text[:net.start(1)] + stray + text[net.end(1):]
    return text, f"are no net of the netlist: {plain(stray)}"


def spef_missing_port(text):
    ports = re.search(r"^\*PORTS\n(\S+) .*\n", text, re.M)
    names = spef_names(text)
    name = plain(names.get(ports.group(1), ports.group(1)))
    return text[:ports.start()] + "*PORTS\n" + text[ports.end():], f"missing from the SPEF's *PORTS: {name}"


CASES = {
    "lef_shifted": ("lef", lef_shifted), "lef_layer": ("lef", lef_layer),
    "lef_direction": ("lef", lef_direction), "lef_no_supply": ("lef", lef_no_supply),
    "lef_size": ("lef", lef_size),
    "lib_fast_is_slow": ("lib", lib_fast_is_slow), "lib_typical_is_slow": ("lib", lib_typical_is_slow),
    "lib_bus_width": ("lib", lib_bus_width),
    "spef_missing_net": ("spef", spef_missing_net), "spef_unknown_net": ("spef", spef_unknown_net),
    "spef_missing_port": ("spef", spef_missing_port),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef")
    args = parser.parse_args()

    kind, make = CASES[args.case]
    os.makedirs(args.out, exist_ok=True)
    if kind == "lib":
        paths = dict(text.split("=", 1) for text in args.lib)
        views = {corner: open(paths[corner]).read() for corner in CORNERS}
        bad, expect = make(views)
        for corner in CORNERS:
            target = os.path.join(args.out, f"{args.level}_{corner}.lib")
            if corner in bad:
                with open(target, "w") as stream:
                    stream.write(bad[corner])
            else:
                shutil.copyfile(paths[corner], target)
    else:
        source = args.lef if kind == "lef" else args.spef
        with open(source) as stream:
            text = stream.read()
        bad, expect = make(text)
        if bad == text:
            raise SystemExit(f"{args.case} changed nothing")
        with open(os.path.join(args.out, f"{args.level}.{kind}"), "w") as stream:
            stream.write(bad)
    with open(os.path.join(args.out, "expect.txt"), "w") as stream:
        stream.write(expect + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
