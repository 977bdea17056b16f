#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the level's database
# ============================================================================
"""check_views.py lef|liberty|spef|sdc ...

  lef      --lef VIEW --def FINAL_DEF
  liberty  --lib slow=VIEW --lib typical=VIEW --lib fast=VIEW
           --kit-lib slow=LIB ... --netlist FINAL_V --def FINAL_DEF --level NAME
  spef     --spef VIEW --netlist FINAL_V --cell-lef LEF..
  sdc      --sdc LEVEL_MODE[_GRADE].sdc.. --def FINAL_DEF --level NAME

Prints a FAIL line for each fault and exits 1 on any. An input that is
missing or cannot be parsed is a fault.
"""

import argparse
import gzip
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
SHOWN = 8


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def bit_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def show(items):
    items = sorted(items)
    text = ", ".join(items[:SHOWN])
    if len(items) > SHOWN:
        text += f" and {len(items) - SHOWN} more"
    return text


# ============================================================================
# DEF ports and die
# ============================================================================

# Orientation of a pin's shapes about its placement point
ORIENT = {
    "N": lambda x, y: (x, y),    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),   "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}
PIN_SKIPPED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}


def def_pin(tokens):
    """One PINS statement as (net, direction, use, [(layer, x1, y1, x2, y2)])."""
    name = bit_name(tokens[1])
    net, direction, use = name, "INPUT", "SIGNAL"
    ports, port = [], None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"pin {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            net = bit_name(tokens[index])
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            direction = tokens[index]
            index += 1
        elif key == "USE":
            use = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "at": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2
            x1, y1, x2, y2 = (int(tokens[index + k]) for k in (1, 2, 5, 6))
            port["shapes"].append((layer, x1, y1, x2, y2))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ParseError(f"pin {name}: placed before any shape")
            port["at"] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            index += 5
        elif key in PIN_SKIPPED:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ParseError(f"pin {name}: '+ {key}' is not read by this check")

    shapes = []
    for port in ports:
        if port["at"] is None:
            raise ParseError(f"pin {name} is not placed")
        x0, y0, orient = port["at"]
        turn = ORIENT[orient]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    return net, direction, use, shapes


def read_def(path):
    """Units, die and ports of a DEF; the file is read up to END PINS."""
    units, die, ports = None, None, {}
    statement = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if statement is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ParseError(f"{path}: the die is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    statement = []
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            statement.extend(words)
            if statement[-1] == ";":
                net, direction, use, shapes = def_pin(statement[:-1])
                entry = ports.setdefault(net, {"direction": direction, "use": use, "shapes": []})
                if (entry["direction"], entry["use"]) != (direction, use):
                    raise ParseError(f"{path}: pins of net {net} differ in direction or use")
                entry["shapes"].extend(shapes)
                statement = []
        else:
            raise ParseError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ParseError(f"{path}: UNITS or DIEAREA is missing")
    return units, die, ports


# ============================================================================
# LEF macro
# ============================================================================

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    return text.replace(";", " ; ").split()


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def read_lef_macros(path, shapes=True):
    """MACRO name -> size, origin and pins (direction, use, shapes in um)."""
    tokens = lef_tokens(path)
    macros = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            while tokens[index] != "END" or tokens[index + 1] != "PROPERTYDEFINITIONS":
                index += 1
            index += 2
            continue
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        macros[name] = macro
        index += 2
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            word = tokens[index]
            if word == "SIZE":
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index = skip_statement(tokens, index)
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = skip_statement(tokens, index)
            elif word == "PIN":
                index = read_lef_pin(tokens, index + 1, macro["pins"], shapes)
            elif word == "OBS":
                while tokens[index] != "END":
                    index += 1
                index += 1
            else:
                index = skip_statement(tokens, index)
        index += 2
    return macros


def read_lef_pin(tokens, index, pins, shapes):
    name = bit_name(tokens[index])
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    pins[name] = pin
    index += 1
    while not (tokens[index] == "END" and bit_name(tokens[index + 1]) == name):
        word = tokens[index]
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "PORT":
            index += 1
            layer = None
            while tokens[index] != "END":
                word = tokens[index]
                if word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    numbers = tokens[index + 1:index + 8]
                    if numbers[0] == "MASK":
                        numbers = numbers[2:]
                    pin["shapes"].append((layer, *(float(value) for value in numbers[:4])))
                elif shapes and word not in ("CLASS",):
                    raise ParseError(f"pin {name}: '{word}' in a PORT is not read by this check")
                index = skip_statement(tokens, index)
            index += 1
        else:
            index = skip_statement(tokens, index)
    return index + 2


def check_lef(args):
    faults = []
    units, die, def_ports = read_def(args.def_file)
    macros = read_lef_macros(args.lef)
    if len(macros) != 1:
        return [f"{args.lef} holds {len(macros)} macros, not one"]
    name, macro = next(iter(macros.items()))
    die_x, die_y = die[0], die[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Size and origin
    if macro["size"] is None:
        faults.append(f"macro {name} has no SIZE")
    else:
        width, height = (round(value * units) for value in macro["size"])
        if (width, height) != (die_width, die_height):
            faults.append(f"macro size {width / units:g} x {height / units:g} um differs from the DEF die "
                          f"{die_width / units:g} x {die_height / units:g} um")
    offset_x = die_x + round(macro["origin"][0] * units)
    offset_y = die_y + round(macro["origin"][1] * units)

    # Pin sets
    lef_pins = macro["pins"]
    missing = set(def_ports) - set(lef_pins)
    extra = set(lef_pins) - set(def_ports)
    if missing:
        faults.append(f"DEF ports missing from the LEF: {show(missing)}")
    if extra:
        faults.append(f"LEF pins that are no DEF port: {show(extra)}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in lef_pins.values()):
            faults.append(f"the LEF has no {use.lower()} pin")

    # Direction, use and shapes of each pin
    checked_shapes = 0
    for pin_name in sorted(set(lef_pins) & set(def_ports)):
        pin, port = lef_pins[pin_name], def_ports[pin_name]
        for key in ("direction", "use"):
            if pin[key] != port[key]:
                faults.append(f"pin {pin_name}: {key} {pin[key]} in the LEF, {port[key]} in the DEF")
        if not pin["shapes"]:
            faults.append(f"pin {pin_name} has no shape in the LEF")
        lef_shapes = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            box = (layer, offset_x + round(x1 * units), offset_y + round(y1 * units),
                   offset_x + round(x2 * units), offset_y + round(y2 * units))
            lef_shapes.append(box)
            checked_shapes += 1
            if not (die[0] <= box[1] and box[3] <= die[2] and die[1] <= box[2] and box[4] <= die[3]):
                faults.append(f"pin {pin_name}: LEF shape on {layer} at {fmt_box(box, units)} is outside the die")
            elif not any(shape[0] == layer and shape[1] <= box[1] and shape[2] <= box[2]
                         and box[3] <= shape[3] and box[4] <= shape[4] for shape in port["shapes"]):
                layers = sorted({shape[0] for shape in port["shapes"]})
                faults.append(f"pin {pin_name}: LEF shape on {layer} at {fmt_box(box, units)} lies on no DEF "
                              f"pin shape (DEF: {', '.join(layers)})")
        for shape in port["shapes"]:
            if not any(box[0] == shape[0] and box[1] < shape[3] and shape[1] < box[3]
                       and box[2] < shape[4] and shape[2] < box[4] for box in lef_shapes):
                faults.append(f"pin {pin_name}: DEF shape on {shape[0]} at {fmt_box(shape, units)} "
                              f"has no LEF shape")

    print(f"lef: {name} {len(lef_pins)} pins, {len(def_ports)} DEF ports, {checked_shapes} shapes, "
          f"die {die_width / units:g} x {die_height / units:g} um")
    return faults


def fmt_box(box, units):
    return "(" + " ".join(f"{value / units:g}" for value in box[1:]) + ")"


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


def read_netlist(path, cell_pins=None):
    """Ports, nets and, given cell pin directions, each net's drivers and loads."""
    tokens = [token for token in VERILOG_TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
    ports, nets = {}, {}
    drivers, loads = {}, {}
    unknown_cells = set()
    modules = 0
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise ParseError(f"{path}: '{token}' expected, '{tokens[index]}' found")
        index += 1

    def read_select():
        """An optional [msb:lsb] or [bit] after a name."""
        nonlocal index
        if index >= len(tokens) or tokens[index] != "[":
            return None
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            index += 5
        else:
            low = high
            index += 3
        return high, low

    def bits(name, select):
        if select is None:
            span = nets.get(name)
            if span is None:
                raise ParseError(f"{path}: net {name} is not declared")
            if span == "scalar":
                return [name]
            select = span
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression():
        """Bits of one connection, up to its closing parenthesis."""
        nonlocal index
        result = []
        while tokens[index] != ")":
            token = tokens[index]
            index += 1
            if token in ("{", "}", ","):
                continue
            if "'" in token:
                result.append(None)
            elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                name = token[1:] if token.startswith("\\") else token
                result.extend(bits(name, read_select()))
            else:
                raise ParseError(f"{path}: '{token}' in a connection is not read by this check")
        return result

    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            modules += 1
            if modules > 1:
                raise ParseError(f"{path}: more than one module")
            index += 2
            if tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                index += 1
            expect(";")
        elif word in ("input", "output", "inout", "wire"):
            index += 1
            span = read_select()
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index].lstrip("\\")
                    nets[name] = span or "scalar"
                    if word != "wire":
                        ports[name] = (word, span)
                index += 1
            index += 1
        elif word == "endmodule":
            index += 1
        elif word == "assign":
            raise ParseError(f"{path}: assign statements are not read by this check")
        else:
            cell = word
            index += 2
            expect("(")
            pins = cell_pins.get(cell) if cell_pins is not None else None
            if cell_pins is not None and pins is None:
                unknown_cells.add(cell)
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                connected = read_expression()
                expect(")")
                if pins is None:
                    continue
                direction = pins.get(pin)
                if direction is None:
                    raise ParseError(f"{path}: cell {cell} has no pin {pin} in the LEFs")
                for net in connected:
                    if net is None:
                        continue
                    if direction in ("OUTPUT", "INOUT"):
                        drivers[net] = drivers.get(net, 0) + 1
                    if direction in ("INPUT", "INOUT"):
                        loads[net] = loads.get(net, 0) + 1
            index += 1
            expect(";")

    if modules != 1:
        raise ParseError(f"{path}: no module")
    if unknown_cells:
        raise ParseError(f"{path}: cells without a LEF: {show(unknown_cells)}")

    # A port drives the nets of an input and loads those of an output
    port_bits = {}
    for name, (direction, span) in ports.items():
        for bit in bits(name, None):
            port_bits[bit] = direction
            if direction in ("input", "inout"):
                drivers[bit] = drivers.get(bit, 0) + 1
            if direction in ("output", "inout"):
                loads[bit] = loads.get(bit, 0) + 1
    all_bits = set()
    for name in nets:
        all_bits.update(bits(name, None))
    return {"ports": ports, "port_bits": port_bits, "nets": all_bits, "drivers": drivers, "loads": loads}


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, {}, []

    def name(self):
        return self.args[0] if self.args else ""

    def value(self, key, default=None):
        return self.attributes.get(key, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    index = 0

    def statements(group):
        nonlocal index
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                index += 1
                return
            if word == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                group.attributes[word] = unquote(tokens[index + 2])
                index += 3
            elif following == "(":
                index += 2
                args = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(unquote(tokens[index]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = Group(word, args)
                    group.groups.append(child)
                    statements(child)
                else:
                    group.complex.setdefault(word, []).append(args)
            else:
                raise ParseError(f"{path}: unparsed statement at '{word} {following}'")
        if group.kind != "file":
            raise ParseError(f"{path}: group {group.kind} ({group.name()}) is not closed")

    root = Group("file", [])
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def table_corner(group):
    """First entry of a delay table: the least input slew and least load."""
    values = group.complex.get("values")
    if not values or not values[0]:
        raise ParseError(f"table {group.kind} has no values")
    return float(values[0][0].split(",")[0])


def clock_arcs(pin_group):
    """Latest clock-to-output delay of a pin, in the library's time unit."""
    delays = []
    for timing in pin_group.children("timing"):
        if timing.value("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                delays.append(table_corner(table))
    return max(delays) if delays else None


def time_scale(library):
    unit = library.value("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ps|ns)", unit)
    if not match:
        raise ParseError(f"time unit {unit} is not read by this check")
    return int(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)


def liberty_view(library, level):
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != level:
        raise ParseError(f"library {library.name()} should hold the one cell {level}, "
                         f"holds {', '.join(cell.name() for cell in cells) or 'none'}")
    cell = cells[0]
    types = {group.name(): group for group in library.children("type")}
    scale = time_scale(library)
    pins, delays, supplies, problems = {}, {}, {}, []
    for group in cell.children("pg_pin"):
        supplies[group.name()] = group.value("pg_type")
    for group in cell.children("pin"):
        pins[group.name()] = (group.value("direction"), None)
        delay = clock_arcs(group)
        if delay is not None:
            delays[group.name()] = delay * scale
    for group in cell.children("bus"):
        bus_type = types.get(group.value("bus_type"))
        if bus_type is None:
            raise ParseError(f"bus {group.name()} has no type group")
        span = (int(bus_type.value("bit_from")), int(bus_type.value("bit_to")))
        if int(bus_type.value("bit_width")) != abs(span[0] - span[1]) + 1:
            problems.append(f"type {bus_type.name()}: bit_width disagrees with bit_from and bit_to")
        pins[group.name()] = (group.value("direction"), span)
        shared = clock_arcs(group)
        for bit in range(min(span), max(span) + 1):
            if shared is not None:
                delays[f"{group.name()}[{bit}]"] = shared * scale
        for member in group.children("pin"):
            match = re.fullmatch(re.escape(group.name()) + r"\[(\d+)\]", member.name())
            if not match or not min(span) <= int(match.group(1)) <= max(span):
                problems.append(f"bus {group.name()} holds pin {member.name()} outside its range")
            delay = clock_arcs(member)
            if delay is not None:
                delays[member.name()] = max(delay * scale, delays.get(member.name(), 0.0))
    return pins, supplies, delays, problems


def corner_conditions(library):
    conditions = {key: library.value(key) for key in ("nom_process", "nom_temperature", "nom_voltage")}
    for key, value in conditions.items():
        if value is None:
            raise ParseError(f"library {library.name()} has no {key}")
        conditions[key] = float(value)
    for group in library.children("operating_conditions"):
        for key in ("process", "temperature", "voltage"):
            if group.value(key) is not None and float(group.value(key)) != conditions["nom_" + key]:
                raise ParseError(f"library {library.name()}: operating condition {group.name()} has "
                                 f"{key} {group.value(key)}, not its nominal {conditions['nom_' + key]:g}")
    return conditions


def check_liberty(args):
    faults = []
    views = dict(split_pair(text) for text in args.lib)
    kits = dict(split_pair(text) for text in args.kit_lib)
    if set(views) != set(CORNERS) or set(kits) != set(CORNERS):
        return [f"give --lib and --kit-lib for each of {', '.join(CORNERS)}"]
    netlist = read_netlist(args.netlist)
    _, _, def_ports = read_def(args.def_file)
    def_supplies = {name: port["use"] for name, port in def_ports.items() if port["use"] in ("POWER", "GROUND")}

    delays = {}
    for corner in CORNERS:
        library = read_liberty(views[corner])
        kit = read_liberty(kits[corner])
        label = f"{corner} view"

        # Corner of the view
        expected_name = f"{args.level}_{corner}"
        if library.name() != expected_name:
            faults.append(f"{label}: library {library.name()}, not {expected_name}")
        own, reference = corner_conditions(library), corner_conditions(kit)
        for key in ("nom_voltage", "nom_temperature", "nom_process"):
            if abs(own[key] - reference[key]) > 1e-6:
                faults.append(f"{label}: {key} {own[key]:g}, but the kit's {corner} corner "
                              f"({kit.name()}) has {reference[key]:g}")
        for supply, voltage in library.complex.get("voltage_map", []):
            if supply == "VDD" and abs(float(voltage) - own["nom_voltage"]) > 1e-6:
                faults.append(f"{label}: voltage_map VDD {voltage} differs from nom_voltage {own['nom_voltage']:g}")

        # Pins against the netlist's ports and the DEF's supplies
        pins, supplies, delays[corner], problems = liberty_view(library, args.level)
        faults.extend(f"{label}: {problem}" for problem in problems)
        for name, (direction, span) in netlist["ports"].items():
            if name not in pins:
                faults.append(f"{label}: port {name} has no pin")
                continue
            pin_direction, pin_span = pins[name]
            if pin_direction != direction:
                faults.append(f"{label}: pin {name} is {pin_direction}, the netlist's port is {direction}")
            if pin_span != span:
                faults.append(f"{label}: pin {name} spans {fmt_span(pin_span)}, the netlist's port {fmt_span(span)}")
        extra = set(pins) - set(netlist["ports"])
        if extra:
            faults.append(f"{label}: pins that are no port of the netlist: {show(extra)}")
        kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
        for name, use in def_supplies.items():
            if supplies.get(name) != kinds[use]:
                faults.append(f"{label}: supply {name} is {supplies.get(name) or 'missing'}, "
                              f"the DEF's pin is {use}")
        extra = set(supplies) - set(def_supplies)
        if extra:
            faults.append(f"{label}: supply pins that are no DEF port: {show(extra)}")
        print(f"liberty: {label} {library.name()} at {own['nom_voltage']:g} V {own['nom_temperature']:g} C, "
              f"{len(pins)} pins, {len(supplies)} supplies, {len(delays[corner])} clocked outputs")

    # Clock-to-output delays must fall from the slow corner to the fast one
    outputs = set(delays["slow"])
    if not outputs:
        faults.append("the slow view has no clock-to-output arc")
    for corner in ("typical", "fast"):
        if set(delays[corner]) != outputs:
            differ = set(delays[corner]) ^ outputs
            faults.append(f"{corner} view: clocked outputs differ from the slow view's: {show(differ)}")
    slower = []
    for name in sorted(outputs & set(delays["typical"]) & set(delays["fast"])):
        slow, typical, fast = (delays[corner][name] for corner in CORNERS)
        if not fast < typical < slow:
            slower.append(f"{name} ({slow:.1f}, {typical:.1f}, {fast:.1f})")
    if slower:
        faults.append(f"clock-to-output of {len(slower)} outputs does not fall from slow to typical to fast "
                      f"(ps): {show(slower)}")
    if outputs:
        ratios = sorted((delays["fast"].get(name, 0.0) / delays["slow"][name], name) for name in outputs)
        print(f"liberty: clock-to-output of {len(outputs)} outputs, fast over slow {ratios[0][0]:.2f} to "
              f"{ratios[-1][0]:.2f} ({ratios[-1][1]})")
    return faults


def split_pair(text):
    if "=" not in text:
        raise ParseError(f"'{text}' is not CORNER=FILE")
    return tuple(text.split("=", 1))


def fmt_span(span):
    return "one bit" if span is None else f"[{span[0]}:{span[1]}]"


# ============================================================================
# SPEF
# ============================================================================

SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}

# Nets that a complete SPEF leaves out, by name, each with its reason. A
# constant (1'b0) or an open pin is no net of the netlist, and a net without
# a driver or without a load needs no parasitics, so neither is listed.
NET_EXCEPTIONS = {
    "VDD": "supply net, extracted with the grid and not as a signal net",
    "VSS": "supply net, extracted with the grid and not as a signal net",
}


def read_spef(path):
    names, ports, nets = {}, {}, []
    section, open_net = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key in ("*D_NET", "*R_NET"):
                if open_net is not None:
                    raise ParseError(f"{path}:{number}: net {open_net} has no *END")
                section = "net"
                open_net = names.get(words[1], words[1])
                nets.append(bit_name(open_net))
            elif key == "*END":
                if open_net is None:
                    raise ParseError(f"{path}:{number}: *END outside a net")
                open_net = None
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
            elif section == "ports" and not key.startswith("*"):
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    raise ParseError(f"{path}:{number}: unparsed port line")
                ports[bit_name(names.get(key, key))] = SPEF_DIRECTIONS[words[1]]
            elif section == "ports" and key.startswith("*") and key[1:].isdigit():
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    raise ParseError(f"{path}:{number}: unparsed port line")
                ports[bit_name(names.get(key, key))] = SPEF_DIRECTIONS[words[1]]
            elif section in ("map", "ports") and key.startswith("*"):
                section = None
    if open_net is not None:
        raise ParseError(f"{path}: the file ends inside net {open_net}")
    return ports, nets


def check_spef(args):
    faults = []
    cell_pins = {}
    for path in args.cell_lef:
        for name, macro in read_lef_macros(path, shapes=False).items():
            cell_pins[name] = {re.sub(r"\[\d+\]$", "", pin): value["direction"]
                               for pin, value in macro["pins"].items()}
    netlist = read_netlist(args.netlist, cell_pins)
    ports, nets = read_spef(args.spef)

    # Ports
    port_bits = netlist["port_bits"]
    missing = set(port_bits) - set(ports)
    extra = set(ports) - set(port_bits)
    if missing:
        faults.append(f"netlist ports missing from the SPEF's *PORTS: {show(missing)}")
    if extra:
        faults.append(f"SPEF ports that are no port of the netlist: {show(extra)}")
    wrong = [f"{name} ({ports[name]}, netlist {port_bits[name]})"
             for name in set(ports) & set(port_bits) if ports[name] != port_bits[name]]
    if wrong:
        faults.append(f"SPEF ports with another direction: {show(wrong)}")

    # Nets
    seen = set(nets)
    if len(seen) != len(nets):
        faults.append(f"{len(nets) - len(seen)} nets have more than one *D_NET")
    unknown = seen - netlist["nets"]
    if unknown:
        faults.append(f"{len(unknown)} SPEF nets are no net of the netlist: {show(unknown)}")
    expected = {net for net in netlist["nets"] if netlist["drivers"].get(net) and netlist["loads"].get(net)}
    excepted = expected & set(NET_EXCEPTIONS)
    expected -= excepted
    missing = expected - seen
    if missing:
        faults.append(f"{len(missing)} nets with a driver and a load have no *D_NET: {show(missing)}")
    undriven = sum(1 for net in netlist["nets"] if not netlist["drivers"].get(net))
    unloaded = sum(1 for net in netlist["nets"] if netlist["drivers"].get(net) and not netlist["loads"].get(net))
    print(f"spef: {len(nets)} nets, {len(ports)} ports; netlist {len(netlist['nets'])} nets, {len(expected)} with a "
          f"driver and a load, {undriven} without a driver, {unloaded} without a load, "
          f"{len(excepted)} excepted ({show(excepted) or 'none'})")
    return faults


# ============================================================================
# Hand-off SDC
# ============================================================================

# Core period and the budgets (input, output) of the port groups of each
# level at each grade, in ps. The file name's suffix names its grade.
GRADE_SUFFIXES = {"": "850", "_950": "950"}
GRADE_VALUES = {
    "850": {"period": 1176.0, "ctp_top": {"l2_": (470.0, 470.0), "fab_": (590.0, 590.0)},
            "ctp_slice": {"l2_": (520.0, 520.0)}},
    "950": {"period": 1052.0, "ctp_top": {"l2_": (420.0, 420.0), "fab_": (528.0, 528.0)},
            "ctp_slice": {"l2_": (575.0, 495.0)}},
}
SHIFT_PERIOD = 10000.0
OTHER_CLOCKS = {"ctp_top": {"apb_pclk": 10000.0, "jtag_tck": 40000.0}, "ctp_slice": {}}

# Case analysis of each mode: scan_en, scan_mode, and the BIST select
# register's QN (the inverse of the select), or None where it is free
MODE_CASES = {
    "func":    {"scan_en": "0", "scan_mode": "0", "bist_sel": "1"},
    "shift":   {"scan_en": "1", "scan_mode": "1", "bist_sel": None},
    "capture": {"scan_en": "0", "scan_mode": "1", "bist_sel": None},
    "bist":    {"scan_en": "0", "scan_mode": "0", "bist_sel": "0"},
}

OBJECTS = re.compile(r"\[get_(ports|pins|clocks)\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]")


def sdc_statements(path):
    """Commands of a written SDC, each with its continuation lines joined."""
    statements, pending = [], ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not pending and line.lstrip().startswith("#"):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statement = (pending + line).strip()
            pending = ""
            if statement:
                statements.append(statement)
    if pending:
        raise ParseError(f"{path}: the file ends inside a continued line")
    return statements


def sdc_objects(statement, kind):
    names = []
    for match in OBJECTS.finditer(statement):
        if match.group(1) == kind:
            names.extend((match.group(2) if match.group(2) is not None else match.group(3)).split())
    return names


def read_sdc(path):
    """Clock periods, -max port delays by clock and case values of an SDC."""
    clocks, delays, cases = {}, {"input": {}, "output": {}}, {}
    for statement in sdc_statements(path):
        words = statement.split()
        command = words[0]
        if command == "create_clock":
            if "-name" not in words or "-period" not in words:
                raise ParseError(f"{path}: create_clock without -name or -period: {statement[:80]}")
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif command in ("set_input_delay", "set_output_delay"):
            if "-min" in words and "-max" not in words:
                continue
            numbers = [word for word in OBJECTS.sub(" ", statement).split()[1:]
                       if re.fullmatch(r"-?\d+(\.\d*)?", word)]
            if len(numbers) != 1:
                raise ParseError(f"{path}: no single delay value in: {statement[:80]}")
            value = float(numbers[0])
            clock = sdc_objects(statement, "clocks")
            clock = clock[0] if clock else None
            side = "input" if command == "set_input_delay" else "output"
            for port in sdc_objects(statement, "ports"):
                delays[side].setdefault(port, []).append((clock, value))
        elif command == "set_case_analysis":
            for name in sdc_objects(statement, "ports") + sdc_objects(statement, "pins"):
                cases[name] = words[1]
    return clocks, delays, cases


def sdc_label(path, level):
    """Mode and grade that the file's name gives it."""
    name = os.path.basename(path)
    for suffix, grade in GRADE_SUFFIXES.items():
        for mode in MODE_CASES:
            if name == f"{level}_{mode}{suffix}.sdc":
                return mode, grade
    return None, None


def check_one_sdc(path, level, ports):
    faults = []
    label = os.path.basename(path)
    mode, grade = sdc_label(path, level)
    if mode is None:
        return [f"{label}: the name gives no mode and grade of {level}"]
    if not os.path.isfile(path):
        return [f"{label}: missing (make handoff)"]
    values = GRADE_VALUES[grade]
    clocks, delays, cases = read_sdc(path)

    # Clocks
    period = SHIFT_PERIOD if mode == "shift" else values["period"]
    expected = {"clk": period, **OTHER_CLOCKS[level]}
    for clock, value in expected.items():
        if clock not in clocks:
            faults.append(f"{label}: no clock {clock}")
        elif abs(clocks[clock] - value) > 0.01:
            faults.append(f"{label}: {clock} period {clocks[clock]:g} ps, the {grade} MHz grade's {mode} mode "
                          f"needs {value:g} ps")

    # Port budgets against clk, on every bit of each group
    counted = []
    for prefix, budgets in values[level].items():
        for side, budget in zip(("input", "output"), budgets):
            group = sorted(name for name, port in ports.items()
                           if name.startswith(prefix) and port["use"] == "SIGNAL"
                           and port["direction"] == side.upper())
            if not group:
                faults.append(f"{label}: the DEF has no {prefix}* {side}")
                continue
            missing, wrong = [], {}
            for name in group:
                found = [value for clock, value in delays[side].get(name, []) if clock == "clk"]
                if not found:
                    missing.append(name)
                for value in found:
                    if abs(value - budget) > 0.01:
                        wrong.setdefault(value, []).append(name)
            if missing:
                faults.append(f"{label}: {len(missing)} {prefix}* {side}s have no -max {side} delay on clk: "
                              f"{show(missing)}")
            for value, names in sorted(wrong.items()):
                faults.append(f"{label}: {prefix}* {side} delay {value:g} ps on {len(names)} ports "
                              f"({show(names)}), the {grade} MHz grade's is {budget:g} ps")
            counted.append(f"{len(group)} {prefix}* {side}s against {budget:g}")

    # Case analysis of the mode
    for port in ("scan_en", "scan_mode"):
        value = MODE_CASES[mode][port]
        if cases.get(port) != value:
            faults.append(f"{label}: {port} held at {cases.get(port, 'nothing')}, the {mode} mode holds it at {value}")
    select = MODE_CASES[mode]["bist_sel"]
    select_pins = {name: value for name, value in cases.items() if re.search(r"bist_sel[^/]*/QN$", name)}
    if select is None and select_pins:
        faults.append(f"{label}: BIST select held in the {mode} mode: {show(select_pins)}")
    if select is not None:
        if not select_pins:
            faults.append(f"{label}: the BIST select is not held in the {mode} mode")
        elif set(select_pins.values()) != {select}:
            faults.append(f"{label}: BIST select QN held at {show(set(select_pins.values()))}, the {mode} mode "
                          f"holds it at {select}")

    print(f"sdc: {label}, {grade} MHz {mode}: clk {clocks.get('clk', 0):g} ps, {', '.join(counted)} ps")
    return faults


def check_sdc(args):
    _, _, ports = read_def(args.def_file)
    faults = []
    for path in args.sdc:
        faults.extend(check_one_sdc(path, args.level, ports))
    return faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--lib", action="append", default=[])
    liberty.add_argument("--kit-lib", action="append", default=[])
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--level", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--cell-lef", nargs="+", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", nargs="+", required=True)
    sdc.add_argument("--def", dest="def_file", required=True)
    sdc.add_argument("--level", required=True)
    args = parser.parse_args()

    check = {"lef": check_lef, "liberty": check_liberty, "spef": check_spef, "sdc": check_sdc}[args.command]
    try:
        faults = check(args)
    except OSError as error:
        faults = [f"cannot read {error.filename}: {error.strerror}"]
    except (ParseError, IndexError, ValueError, KeyError) as error:
        faults = [f"cannot parse: {type(error).__name__} {error}"]
    for fault in faults:
        print("FAIL:", fault)
    print(f"check-views {args.command}: {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
