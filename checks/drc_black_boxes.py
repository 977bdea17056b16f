#!/usr/bin/env python3
# ============================================================================
# drc_black_boxes.py  Top DRC markers inside the fake SRAMs
# ============================================================================

import argparse
import glob
import os
import re
import sys

MARGIN_UM = 0.3


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def placements(def_path, masters):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in masters:
            found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="sign-off drc folder with window*.lyrdb")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="ctp_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule", action="append", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    macros = [m for m in sizes if m != args.partition]
    inner = placements(args.partition_def, macros)
    outer = placements(args.top_def, [args.partition])
    if not inner or not outer:
        print(f"FAIL: found {len(inner)} macros in the partition and {len(outer)} partitions at the top")
        return 1

    # Partitions stand in R0 at the top, so offsets add.
    for name, master, x, y, orient in outer:
        if orient not in ("N", "R0"):
            print(f"FAIL: {name} stands in {orient}, which this check does not map")
            return 1
    boxes = []
    for _, _, px, py, _ in outer:
        for _, master, x, y, _ in inner:
            width, height = sizes[master]
            boxes.append((px + x - MARGIN_UM, py + y - MARGIN_UM,
                          px + x + width + MARGIN_UM, py + y + height + MARGIN_UM))

    # The top's own SRAMs, which both runs take as black boxes
    own = placements(args.top_def, macros)
    for _, master, x, y, _ in own:
        width, height = sizes[master]
        boxes.append((x - MARGIN_UM, y - MARGIN_UM, x + width + MARGIN_UM, y + height + MARGIN_UM))

    files = sorted(glob.glob(os.path.join(args.drc, "window*.lyrdb")))
    if not files:
        print(f"FAIL: no marker database in {args.drc}")
        return 1

    inside = 0
    outside = []
    for path in files:
        text = open(path).read()
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>'?([^<']+)'?</category>", item)
            if not category or category.group(1) not in args.rule:
                continue
            numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*", " ".join(re.findall(r"<value>(.*?)</value>", item)))]
            if len(numbers) < 4:
                print(f"FAIL: unparsed marker in {os.path.basename(path)}: {item.strip()[:120]}")
                return 1
            xs = numbers[0::2]
            ys = numbers[1::2]
            x = (min(xs) + max(xs)) / 2
            y = (min(ys) + max(ys)) / 2
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                inside += 1
            else:
                outside.append((category.group(1), x, y))

    rules = ", ".join(args.rule)
    print(f"{len(files)} windows, {inside} markers of {rules} inside the footprints of the "
          f"{len(inner)} x {len(outer)} SRAMs in the partitions and the top's {len(own)}, {len(outside)} outside")
    for rule, x, y in outside[:10]:
        print(f"  outside: {rule} at ({x:.3f}, {y:.3f})")
    if outside:
        print(f"FAIL: {len(outside)} markers of {rules} lie outside the SRAMs")
        return 1
    print("drc black boxes: passed" if inside else f"drc black boxes: no marker of {rules}, passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
