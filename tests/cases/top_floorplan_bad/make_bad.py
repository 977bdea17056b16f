#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Bad top floorplans made from the placed top
# ============================================================================
"""make_bad.py CASE GOOD_DEF BAD_DEF | make_bad.py CASE --expect

wrong_side    moves the APB select pin from the west edge to the east edge
wide_channel  moves u_slice3 8 um east, so its channel is over 12 um
"""

import re
import sys

EXPECTED = {
    "wrong_side": "pin apb_psel is on the east edge",
    "wide_channel": "channel between u_slice2 and u_slice3 is",
}


def wrong_side(text):
    width = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) ", text).group(1))
    pattern = re.compile(r"(- apb_psel \+ NET apb_psel .*?\+ FIXED \( )(-?\d+) (-?\d+)( \) )\w+", re.S)
    return pattern.sub(lambda match: f"{match.group(1)}{width - 250} {match.group(3)}{match.group(4)}W", text, count=1)


def wide_channel(text):
    pattern = re.compile(r"(- u_slice3 ctp_slice \+ FIXED \( )(-?\d+)")
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 8000}", text, count=1)


def main():
    case = sys.argv[1]
    if sys.argv[2] == "--expect":
        print(EXPECTED[case])
        return 0
    text = open(sys.argv[2]).read()
    bad = {"wrong_side": wrong_side, "wide_channel": wide_channel}[case](text)
    if bad == text:
        print(f"{case}: nothing to change in {sys.argv[2]}")
        return 1
    open(sys.argv[3], "w").write(bad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
