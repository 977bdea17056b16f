#!/usr/bin/env python3
# ============================================================================
# cut_scan_link.py  Netlist copy with a broken scan chain
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", re.S)
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}


def read_instances(text, module):
    start = text.index(f"module {module} ")
    end = text.index("endmodule", start)
    instances = {}
    for match in INSTANCE.finditer(text, start, end):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.start(3), match.end(3))
    return instances


def trace_chain(instances, port_net):
    loads = {}
    for name, (master, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # Buffers and inverters that repair put into a link are passed through.
    def next_stage(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, pins, _, _ = instances[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append((name, "QN"))
                elif name.startswith("scan_lockup") and pin == "D":
                    found.append((name, "Q"))
                elif name.startswith("scan_gate") and pin in ("A", "B"):
                    found.append((name, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    queue.append(pins["Y"])
        return found

    flops = []
    net = port_net
    while True:
        stages = next_stage(net)
        if len(stages) != 1:
            sys.exit(f"scan link after net {net} leads to {len(stages)} stages")
        name, output = stages[0]
        if name.startswith("scan_gate"):
            return flops, name, output
        if instances[name][0].startswith("SDF"):
            flops.append(name)
        net = instances[name][1][output]


def replace_pin(text, instance, pin, value):
    _, pins, body_start, body_end = instance
    body = text[body_start:body_end]
    new_body, count = re.subn(r"\.%s\((.*?)\)" % pin, f".{pin}({value})", body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"pin {pin} not found")
    return text[:body_start] + new_body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan link tied to 0 and, "
                                                 "optionally, one chain's output gate held open.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--cut-chain", type=int, required=True, help="chain whose middle flop loses its scan input")
    parser.add_argument("--open-gate", type=int, help="chain whose scan_out no longer follows scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text, args.module)
    flops, gate, _ = trace_chain(instances, f"scan_in[{args.cut_chain}]")
    middle = flops[len(flops) // 2]
    print(f"chain {args.cut_chain}: {len(flops)} flops traced, ends in {gate}; "
          f"scan input of flop {len(flops) // 2} ({middle.strip()}) tied to 0")

    # Edits run from the end of the file, so the offsets of the first stay valid.
    edits = [(instances[middle], "SI", "1'b0")]
    if args.open_gate is not None:
        _, gate, chain_pin = trace_chain(instances, f"scan_in[{args.open_gate}]")
        enable_pin = "B" if chain_pin == "A" else "A"
        edits.append((instances[gate], enable_pin, "1'b1"))
        print(f"chain {args.open_gate}: scan_en input {enable_pin} of {gate} tied to 1")
    for instance, pin, value in sorted(edits, key=lambda edit: -edit[0][2]):
        text = replace_pin(text, instance, pin, value)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
