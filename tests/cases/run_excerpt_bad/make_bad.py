#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Broken copies of a sign-off run's timing reports
# ============================================================================
"""make_bad.py CASE RUN_DIR OUT_DIR

Copies report.json and the setup and hold reports of RUN_DIR into OUT_DIR,
breaks them as CASE says, and writes the fault that run_excerpt.py must
name into OUT_DIR/expect.txt.

truncated     capture at FF: the hold report cut inside its last path
missing_mode  the bist reports left out
worst_cut     func at SS: the worst setup path cut out at a path boundary
"""

import glob
import os
import re
import shutil
import sys


def copy_run(run_dir, out_dir):
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    os.makedirs(out_dir)
    shutil.copyfile(os.path.join(run_dir, "report.json"), os.path.join(out_dir, "report.json"))
    reports = glob.glob(os.path.join(run_dir, "timing", "*", "*", "setup.rpt")) + \
        glob.glob(os.path.join(run_dir, "timing", "*", "*", "hold.rpt"))
    if not reports:
        raise SystemExit(f"{run_dir} holds no timing reports")
    for report in reports:
        target = os.path.join(out_dir, os.path.relpath(report, run_dir))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(report, target)


def truncated(out_dir):
    path = os.path.join(out_dir, "timing", "capture", "FF", "hold.rpt")
    text = open(path).read()
    last = text.rindex("\nEndpoint: ")
    cut = text.index("\n", last + 1) + 1
    open(path, "w").write(text[:cut])
    return "timing/capture/FF/hold.rpt: path"


def missing_mode(out_dir):
    shutil.rmtree(os.path.join(out_dir, "timing", "bist"))
    return "timing/bist/SS/setup.rpt is missing"


def worst_cut(out_dir):
    path = os.path.join(out_dir, "timing", "func", "SS", "setup.rpt")
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r"^Startpoint: ", text, re.M)] + [len(text)]
    blocks = [(starts[k], starts[k + 1]) for k in range(len(starts) - 1)]
    slack = [float(re.search(r"(-?\d+\.\d+)\s+slack \(", text[start:end]).group(1)) for start, end in blocks]
    start, end = blocks[slack.index(min(slack))]
    open(path, "w").write(text[:start] + text[end:])
    return "timing/func/SS/setup.rpt: worst slack"


CASES = {"truncated": truncated, "missing_mode": missing_mode, "worst_cut": worst_cut}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        raise SystemExit(__doc__)
    case, run_dir, out_dir = sys.argv[1:]
    copy_run(run_dir, out_dir)
    expect = CASES[case](out_dir)
    with open(os.path.join(out_dir, "expect.txt"), "w") as stream:
        stream.write(expect + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
