#!/usr/bin/env python3
# ============================================================================
# make_bad_sdc.py  Bad hand-off constraints made from good ones
# ============================================================================
"""make_bad_sdc.py CASE OUT_DIR --level NAME --sdc FILE..

Writes one broken hand-off SDC of the level into OUT_DIR, made from the
func mode's files of both grades among the --sdc files, and the fault that
the check must name into OUT_DIR/expect.txt.

sdc_850_as_950     the 850 MHz func SDC written as the 950 MHz grade's
sdc_l2_output_850  the grade's func SDC with the 850 MHz partition's l2_*
                   output budget
"""

import argparse
import os
import re
import sys

# The partition's l2_* output budget at 850 MHz, 25 ps over the grade's
L2_OUTPUT_850 = 520


def sdc_text(paths, name):
    for path in paths:
        if os.path.basename(path) == name:
            with open(path) as stream:
                return stream.read()
    sys.exit(f"no {name} among the --sdc files")


def sdc_850_as_950(paths, level):
    text = sdc_text(paths, f"{level}_func.sdc")
    period = re.search(r"^create_clock -name clk -period (\S+) ", text, re.M)
    if not period:
        sys.exit(f"{level}_func.sdc has no clk")
    name = f"{level}_func_950.sdc"
    return name, text, f"{name}: clk period {float(period.group(1)):g} ps, the 950 MHz grade's func mode needs"


def sdc_l2_output_850(paths, level):
    name = f"{level}_func_950.sdc"
    text = sdc_text(paths, name)
    line = re.compile(r"^set_output_delay \S+ (.* -max .*\[get_ports \{l2_[^}]*\}\])$", re.M)
    bad, count = line.subn(rf"set_output_delay {L2_OUTPUT_850}.0000 \1", text)
    if not count:
        sys.exit(f"{name} has no -max output delay on an l2_* port")
    return name, bad, f"{name}: l2_* output delay {L2_OUTPUT_850} ps on"


CASES = {"sdc_850_as_950": sdc_850_as_950, "sdc_l2_output_850": sdc_l2_output_850}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    name, bad, expect = CASES[args.case](args.sdc, args.level)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, name), "w") as stream:
        stream.write(bad)
    with open(os.path.join(args.out, "expect.txt"), "w") as stream:
        stream.write(expect + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
