#!/usr/bin/env python3
# ============================================================================
# lagging_enable.py  Top netlist whose slice enable lags CONTROL[0]
# ============================================================================
"""lagging_enable.py --netlist TOP_V --out BAD_V [--slice u_slice1]

Copies the final top netlist with one partition's cfg_prefetch_en driven by
prefetch_en_q and its own disable bit alone, without the direct CONTROL[0]
term, so that the partition's enable lags CONTROL[0] by one cycle. Exits 1,
naming what it missed, unless it finds that partition's enable cone reading
exactly those three registers as the AND of prefetch_en_q, CONTROL[0] and
the inverse of the disable bit.
"""

import argparse
import itertools
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Gates that the cone may hold, by the name before the drive strength, with
# their inputs in the kit's pin order
GATES = {
    "INV": (("A",), lambda values: not values[0]),
    "BUF": (("A",), lambda values: values[0]),
    "AND": (None, all),
    "OR": (None, any),
    "NAND": (None, lambda values: not all(values)),
    "NOR": (None, lambda values: not any(values)),
}
PIN_ORDER = ("A", "B", "C", "D", "E")

# Registers of the enable, as instance name prefixes in the top's regfile.
# The disable bit of partition n is prefetch_disable_q[n].
ENABLE = r"\u_regfile.prefetch_en_q$"
CONTROL0 = r"\u_regfile.control_q[0]$"
DISABLE = r"\u_regfile.prefetch_disable_q[{index}]$"

NEW_ENABLE = "lagging_enable"


def fail(text):
    sys.exit(f"lagging_enable: {text}")


def gate_of(cell):
    match = re.match(r"^([A-Z]+?)(\d*)x", cell)
    if not match:
        return None
    kind, width = match.group(1), match.group(2)
    if kind == "HB":
        kind, width = "BUF", ""
    if kind == "CKINVDC":
        kind = "INV"
    if kind not in GATES:
        return None
    pins, function = GATES[kind]
    if pins is None:
        if not width:
            return None
        pins = PIN_ORDER[:int(width)]
    elif width:
        return None
    return pins, function


def read_instances(text):
    instances, drivers = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "wire", "input", "output"):
            continue
        pins = dict(CONNECTION.findall(match.group(3)))
        instances[name] = (cell, pins, match)
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    return instances, drivers


def cone(net, instances, drivers, leaves, gates):
    """Gates from net back to the registers that feed it."""
    if net not in drivers:
        fail(f"net {net} has no driver in the netlist")
    name = drivers[net]
    cell, pins, _ = instances[name]
    gate = gate_of(cell)
    if gate is None:
        if "QN" not in pins or pins["QN"] != net:
            fail(f"{name} ({cell}) drives {net} and is neither a known gate nor a register's QN")
        leaves[net] = name
        return
    inputs, _ = gate
    if any(pin not in pins for pin in inputs) or pins.get("Y") != net:
        fail(f"{name} ({cell}) does not have the pins {', '.join(inputs)} and Y")
    gates[net] = (gate, [pins[pin] for pin in inputs])
    for source in gates[net][1]:
        if source not in gates and source not in leaves:
            cone(source, instances, drivers, leaves, gates)


def evaluate(net, values, gates):
    if net in values:
        return values[net]
    (_, function), sources = gates[net]
    return bool(function([evaluate(source, values, gates) for source in sources]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", default="u_slice1")
    args = parser.parse_args()
    index = re.fullmatch(r"u_slice(\d)", args.slice)
    if not index:
        fail(f"{args.slice} is no partition instance name")

    with open(args.netlist) as stream:
        text = stream.read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        fail(f"{args.netlist} should hold the one module ctp_top")
    instances, drivers = read_instances(text)

    # Partition's enable pin
    if args.slice not in instances or instances[args.slice][0] != "ctp_slice":
        fail(f"no ctp_slice instance {args.slice}")
    _, slice_pins, slice_match = instances[args.slice]
    if "cfg_prefetch_en" not in slice_pins:
        fail(f"{args.slice} has no cfg_prefetch_en connection")
    old_net = slice_pins["cfg_prefetch_en"]

    # The three registers, each found once
    registers = {}
    for role, prefix in (("enable", ENABLE), ("control0", CONTROL0),
                         ("disable", DISABLE.format(index=index.group(1)))):
        found = [name for name in instances if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} instances named {prefix}*, not one")
        cell, pins, _ = instances[found[0]]
        if "QN" not in pins:
            fail(f"{found[0]} ({cell}) has no QN")
        registers[role] = pins["QN"]

    # Cone of the enable and the polarity of each register's QN in it
    leaves, gates = {}, {}
    cone(old_net, instances, drivers, leaves, gates)
    if set(leaves) != set(registers.values()):
        fail(f"{args.slice}.cfg_prefetch_en reads {', '.join(sorted(leaves.values()))}, "
             f"not prefetch_en_q, control_q[0] and prefetch_disable_q[{index.group(1)}] alone")
    roles = list(registers)
    polarity = None
    for inverted in itertools.product((False, True), repeat=3):
        matches = True
        for levels in itertools.product((False, True), repeat=3):
            values = {registers[role]: level for role, level in zip(roles, levels)}
            truth = {role: level != flip for role, level, flip in zip(roles, levels, inverted)}
            expected = truth["enable"] and truth["control0"] and not truth["disable"]
            if evaluate(old_net, values, gates) != expected:
                matches = False
                break
        if matches:
            polarity = dict(zip(roles, inverted))
            break
    if polarity is None:
        fail(f"{args.slice}.cfg_prefetch_en is not prefetch_en_q & control_q[0] & ~prefetch_disable_q")
    old_gates = len(gates)

    # New enable: prefetch_en_q and the inverse of the disable, from the QNs
    cells, wires = [], [NEW_ENABLE]
    enable_net, disable_net = registers["enable"], registers["disable"]
    if polarity["enable"]:
        wires.append(f"{NEW_ENABLE}_q")
        cells.append(f" INVx1_ASAP7_75t_R {NEW_ENABLE}_invert_q (.A({enable_net}),\n    .Y({NEW_ENABLE}_q));")
        enable_net = f"{NEW_ENABLE}_q"
    if not polarity["disable"]:
        wires.append(f"{NEW_ENABLE}_allowed")
        cells.append(f" INVx1_ASAP7_75t_R {NEW_ENABLE}_invert_disable (.A({disable_net}),\n"
                     f"    .Y({NEW_ENABLE}_allowed));")
        disable_net = f"{NEW_ENABLE}_allowed"
    cells.append(f" AND2x2_ASAP7_75t_R {NEW_ENABLE}_and (.A({enable_net}),\n    .B({disable_net}),\n"
                 f"    .Y({NEW_ENABLE}));")

    # Rewire the partition's pin, declare the wires, add the cells
    body = slice_match.group(0)
    pin = re.compile(r"\.cfg_prefetch_en\(\s*" + re.escape(old_net) + r"\s*\)")
    if len(pin.findall(body)) != 1:
        fail(f"cannot rewire {args.slice}.cfg_prefetch_en")
    bad = text[:slice_match.start()] + pin.sub(f".cfg_prefetch_en({NEW_ENABLE})", body) + text[slice_match.end():]
    first_wire = re.search(r"^ wire ", bad, re.M)
    end = bad.rfind("\nendmodule")
    if not first_wire or end < 0:
        fail("no wire declarations or no endmodule in the netlist")
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    bad = bad[:first_wire.start()] + declarations + bad[first_wire.start():end] + "\n" + "\n".join(cells) + bad[end:]

    # The copy must hold the fault and nothing else
    new_instances, new_drivers = read_instances(bad)
    if new_instances[args.slice][1].get("cfg_prefetch_en") != NEW_ENABLE:
        fail("the rewired pin was not found in the copy")
    if len(new_instances) != len(instances) + len(cells):
        fail(f"the copy holds {len(new_instances)} instances, not {len(instances)} + {len(cells)}")
    leaves, gates = {}, {}
    cone(NEW_ENABLE, new_instances, new_drivers, leaves, gates)
    for levels in itertools.product((False, True), repeat=3):
        values = {registers[role]: level for role, level in zip(roles, levels)}
        truth = {role: level != polarity[role] for role, level in zip(roles, levels)}
        if evaluate(NEW_ENABLE, values, gates) != (truth["enable"] and not truth["disable"]):
            fail("the new enable is not prefetch_en_q & ~prefetch_disable_q")

    with open(args.out, "w") as stream:
        stream.write(bad)
    print(f"{args.slice}.cfg_prefetch_en: {old_net} ({old_gates} gates from prefetch_en_q, control_q[0] and "
          f"prefetch_disable_q[{index.group(1)}]) replaced by {NEW_ENABLE}, prefetch_en_q & "
          f"~prefetch_disable_q[{index.group(1)}] from {registers['enable']} and {registers['disable']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
