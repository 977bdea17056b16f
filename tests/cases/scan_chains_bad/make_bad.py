#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Partition chain report with one chain a flop short
# ============================================================================

import re
import sys

CHAIN = 5

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
found = False
with open(target, "w") as out:
    for line in lines:
        match = re.match(rf"chain {CHAIN} length (\d+) (.*)", line)
        if match:
            line = f"chain {CHAIN} length {int(match.group(1)) - 1} {match.group(2)}"
            found = True
        out.write(line + "\n")
if not found:
    sys.exit(f"chain {CHAIN} is not in {source}")
