#!/usr/bin/env python3
# ============================================================================
# scan_chain_include.py  Scan chain table for the netlist scan bench
# ============================================================================

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+(?:lockups\s+\d+\s+)?first\s+\S+\s+last\s+\S+$")
LOCKUP_LINE = re.compile(r"^lockups_between_branches\s+\d+$")


def read_report(path):
    chains = {}
    lockup_line = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if match:
                chain = int(match.group(1))
                if chain in chains:
                    sys.exit(f"{path}:{number}: chain {chain} given twice")
                chains[chain] = int(match.group(2))
            elif LOCKUP_LINE.match(line):
                lockup_line = True
            else:
                sys.exit(f"{path}:{number}: line not understood: {line}")
    if not chains or not lockup_line:
        sys.exit(f"{path}: no chains or no lockup count")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the chain table that the scan bench includes.")
    parser.add_argument("--report", action="append", required=True, metavar="RPT[:OFFSET,..]",
                        help="chain report; each offset places its chains once more at that port offset "
                             "(a partition seen from the top)")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    for item in args.report:
        path, _, offsets = item.partition(":")
        offsets = [int(value) for value in offsets.split(",")] if offsets else [0]
        chains = read_report(path)
        for offset in offsets:
            for chain, length in chains.items():
                port = offset + chain
                if port in ports:
                    sys.exit(f"scan port {port} is given by two chains")
                ports[port] = length

    missing = [port for port in range(args.ports) if port not in ports]
    if missing or max(ports) >= args.ports:
        sys.exit(f"chains do not cover scan ports 0 to {args.ports - 1} exactly (missing {missing})")

    # Every scan flop of the kit drives its successor from QN, while the
    # lockup latches and the output gate keep the value, so a chain inverts
    # exactly when its length is odd.
    lengths = [ports[port] for port in range(args.ports)]
    inverts = [length % 2 for length in lengths]
    with open(args.out, "w") as out:
        out.write(f"localparam int SCAN_PORTS = {args.ports};\n")
        out.write("localparam int CHAIN_LENGTH [SCAN_PORTS] = '{%s};\n" % ", ".join(map(str, lengths)))
        out.write("localparam bit CHAIN_INVERTS [SCAN_PORTS] = '{%s};\n" % ", ".join(map(str, inverts)))
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")


if __name__ == "__main__":
    main()
