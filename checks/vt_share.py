#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Cells by threshold voltage over both levels
# ============================================================================
"""vt_share.py --top NETLIST [--partition NETLIST --copies N] [--limit SHARE]

Exits 1 when SLVT cells are more than the limit of all cells.
"""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Fill, tap and decap cells carry no logic, so they are not counted
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    other = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell = match.group(1)
            if PHYSICAL.match(cell):
                continue
            flavour = KIT_CELL.search(cell)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                other.add(cell)
    return counts, other


def line(name, counts):
    total = sum(counts.values())
    share = counts["SLVT"] / total if total else 0.0
    return (f"{name:12} {total:8d} {counts['RVT']:8d} {counts['LVT']:8d} {counts['SLVT']:8d} "
            f"{100 * share:7.1f}%"), share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, default=0.32)
    args = parser.parse_args()

    levels = [("top", args.top, 1)]
    if args.partition:
        levels.append(("partition", args.partition, args.copies))

    faults = []
    total = {name: 0 for name in FLAVOURS.values()}
    print(f"{'level':12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT':>8}")
    for name, path, copies in levels:
        try:
            counts, other = count(path)
        except OSError as error:
            faults.append(f"cannot read {path}: {error.strerror}")
            continue
        if not sum(counts.values()):
            faults.append(f"no kit cells found in {path}")
        unknown = other - {"ctp_slice"} - {cell for cell in other if cell.startswith("fake")}
        if unknown:
            faults.append(f"cells of no known flavour in {path}: {' '.join(sorted(unknown)[:5])}")
        label = name if copies == 1 else f"{name} x{copies}"
        print(line(label, {key: value * copies for key, value in counts.items()})[0])
        for key in total:
            total[key] += counts[key] * copies

    text, share = line("total", total)
    print(text)
    if share > args.limit:
        faults.append(f"SLVT is {100 * share:.1f}% of {sum(total.values())} cells, over {100 * args.limit:.0f}%")
    for fault in faults:
        print("FAIL:", fault)
    print(f"vt share: SLVT {100 * share:.1f}% of {sum(total.values())} cells (limit {100 * args.limit:.0f}%), "
          f"{'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
