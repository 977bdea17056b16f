#!/usr/bin/env python3
# ============================================================================
# clock_levels.py  Clock insertion per level and skew across links
# ============================================================================
"""clock_levels.py [--period PS] SESSION_DIR..

Exits 1 and names each partition whose links miss the clock budget.
"""

import argparse
import os
import sys

# Mean latency of a partition's port registers against that of the top's
# registers on the same links, as a share of the clock period
SKEW_SHARE = 0.05
SHIFT_PERIOD = 10000.0


def read_session(path):
    levels, links = [], []
    with open(os.path.join(path, "clock.txt")) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "level" and len(words) == 7:
                levels.append((words[1], words[2], int(words[3]), *map(float, words[4:7])))
            elif words[0] == "link" and len(words) == 13:
                links.append(words[1:])
            else:
                raise ValueError(f"{path}/clock.txt: unparsed line: {line.strip()}")
    return levels, links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=float, default=1176.0,
                        help="core period in func, capture and bist (ps), 1176 unless given")
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    if args.period <= 0:
        parser.error(f"the core period must be positive, not {args.period:g}")
    core_period = {"func": args.period, "shift": SHIFT_PERIOD, "capture": args.period, "bist": args.period}

    faults = []
    worst_gap = 0.0
    insertion = {}
    print("session    level     clock      pins   mean    min    max (ps)")
    for path in args.sessions:
        session = os.path.basename(os.path.normpath(path))
        mode = session.split("_")[0]
        try:
            levels, links = read_session(path)
        except (OSError, ValueError) as error:
            faults.append(f"{session}: {error}")
            continue
        if not links:
            faults.append(f"{session}: no link registers found")
        for level, clock, pins, mean, least, most in levels:
            print(f"{session:10} {level:9} {clock:9} {pins:6d} {mean:6.1f} {least:6.1f} {most:6.1f}")
            if clock == "clk":
                span = insertion.setdefault(level, [least, most])
                span[0], span[1] = min(span[0], least), max(span[1], most)
        if mode not in core_period:
            faults.append(f"{session}: no mode {mode}, so no period to judge its links by")
            continue
        budget = SKEW_SHARE * core_period[mode]
        ideal = [(partition, float(mean)) for partition, clock, *figures, mean, least, most, gap, pair in links
                 if gap == "-"]
        if ideal:
            faults.append(f"{session}: the top has no clock tree, so its link registers cannot be judged; the port "
                          f"registers of {', '.join(partition for partition, _ in ideal)} sit "
                          f"{min(mean for _, mean in ideal):.1f} to {max(mean for _, mean in ideal):.1f} ps "
                          f"after their clock pins")
        for partition, clock, top_pins, top_mean, top_min, top_max, pins, mean, least, most, gap, pair in links:
            if gap == "-":
                continue
            gap, pair = float(gap), float(pair)
            print(f"{session:10} link {partition} {clock}: top {int(top_pins)} registers at {float(top_mean):.1f} ps, "
                  f"port {int(pins)} at {float(mean):.1f} ps, gap {gap:+.1f} ps, worst pair {pair:.1f} ps, "
                  f"budget {budget:.1f} ps")
            worst_gap = max(worst_gap, abs(gap))
            if abs(gap) > budget:
                faults.append(f"{session} {partition} {clock}: port registers {gap:+.1f} ps from the top's "
                              f"link registers, over {budget:.1f} ps")

    spans = ", ".join(f"{level} {span[0]:.0f} to {span[1]:.0f}" for level, span in sorted(insertion.items()))
    for fault in faults:
        print("FAIL:", fault)
    print(f"clock levels: {len(args.sessions)} sessions at a core period of {args.period:g} ps, "
          f"clk insertion (ps) {spans or 'none'}, worst link gap {worst_gap:.1f} ps, {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
