#!/usr/bin/env python3
# ============================================================================
# run_excerpt.py  Run record excerpt of a sign-off run
# ============================================================================
"""run_excerpt.py RUN_DIR [--modes M ..] [--corners C ..]

Prints reStructuredText for a run record. Exits 1, printing nothing on
stdout, when a mode's or corner's timing report is missing or unparsed.
"""

import argparse
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "TT", "FF")
TEXT_LIMIT = 240
ITEMS_SHOWN = 3


class RunError(Exception):
    pass


# ============================================================================
# Verdict and checks
# ============================================================================

def check_classes():
    """Class of each block check, as the sign-off command lists them."""
    try:
        listing = subprocess.run(["signoff", "help", "checks"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise RunError(f"cannot list the sign-off checks: {error}")
    classes, section = {}, None
    for line in listing.splitlines():
        if re.match(r"^\S+:$", line):
            section = line[:-1]
        elif section == "block":
            match = re.match(r"^\s+(\w+)\s+\((\w+)\)", line)
            if match:
                classes[match.group(1)] = match.group(2)
    if not classes:
        raise RunError("the sign-off command listed no block checks")
    return classes


def verdict_line(report):
    """The run's last line, rebuilt from report.json."""
    groups = {"pass": [], "fail": [], "open": [], "n/a": []}
    for name, check in report["checks"].items():

        # A check that could not run counts as failed
        status = "fail" if check["status"] == "error" else check["status"]
        if status not in groups:
            raise RunError(f"report.json: check status {status} is not read by this script")
        groups[status].append(name)
    verdict = report["verdict"]
    parts = [f"{len(groups['pass'])} passed"]
    for label, names in (("failed", groups["fail"]), ("open", groups["open"]),
                         ("not applicable", groups["n/a"]), ("not run", report.get("not_run", []))):
        if names:
            parts.append(f"{label}: {', '.join(names)}")
    signed = "" if verdict == "PASS" else " (not signed off)"
    return f"SIGNOFF {verdict} {report['name']}{signed}: {'; '.join(parts)}"


def shorten(text):
    return text if len(text) <= TEXT_LIMIT else text[:TEXT_LIMIT - 4].rstrip() + " ..."


def figure_text(check):
    figures = check.get("figures", {})
    if figures:
        return ", ".join(f"{key} = {entry['value']:g}" for key, entry in figures.items())
    items = check.get("items", [])
    failed = sum(1 for item in items if item["status"] != "pass")
    return f"{failed} of {len(items)} items failed"


def deciding_checks(report, classes):
    rows, lines = [], []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        if name not in classes:
            raise RunError(f"check {name} has no class in the sign-off command's list")
        rows.append((f"``{name}``", classes[name], check["status"], figure_text(check)))
        failed = [item for item in check.get("items", []) if item["status"] != "pass"]
        for item in failed[:ITEMS_SHOWN]:
            line = f"``{name}`` {item['name']}: {shorten(item['text'])}"
            if item.get("pending"):
                line += f" (open: {shorten(item['pending'])})"
            lines.append(line)
        if len(failed) > ITEMS_SHOWN:
            lines.append(f"``{name}``: {len(failed) - ITEMS_SHOWN} more failing items")
    return rows, lines


# ============================================================================
# Timing reports
# ============================================================================

def worst_path(run_dir, name, kind):
    """Start point, end point and slack in ps of the worst path of a report."""
    path = os.path.join(run_dir, name)
    if not os.path.isfile(path):
        raise RunError(f"{name} is missing")
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise RunError(f"{name} holds no path")
    worst = None
    path_type = "max" if kind == "setup" else "min"
    for number, block in enumerate(blocks, 1):
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind_line = re.search(r"^Path Type: (\w+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.M)
        if not (start and end and kind_line and slack):
            raise RunError(f"{name}: path {number} is unparsed (no start, end, type or slack line)")
        if kind_line.group(1) != path_type:
            raise RunError(f"{name}: path {number} is of type {kind_line.group(1)}, not {path_type}")
        value = float(slack.group(1)) * 1000.0
        if worst is None or value < worst[2]:
            worst = (start.group(1), end.group(1), value)
    return worst


def timing_rows(run_dir, report, modes, corners):
    rows = []
    figures = report.get("figures", {})
    for mode in modes:
        for corner in corners:
            for kind in ("setup", "hold"):
                name = f"timing/{mode}/{corner}/{kind}.rpt"
                start, end, slack = worst_path(run_dir, name, kind)

                # The report prints ns to four places, so 0.05 ps either way is rounding
                figure = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
                if figure is not None and abs(figure * 1000.0 - slack) > 0.051:
                    raise RunError(f"{name}: worst slack {slack:.1f} ps, but report.json gives "
                                   f"{figure * 1000.0:.1f} ps")
                rows.append((mode, corner, kind, f"``{start}``", f"``{end}``", f"{slack:.1f}"))
    return rows


# ============================================================================
# Output
# ============================================================================

def table(header, rows, align_right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if column in align_right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run_dir")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    try:
        report_path = os.path.join(args.run_dir, "report.json")
        try:
            with open(report_path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            raise RunError(f"cannot read {report_path}: {error}")
        for key in ("name", "verdict", "checks"):
            if key not in report:
                raise RunError(f"{report_path} has no '{key}'")
        verdict = verdict_line(report)
        rows, lines = deciding_checks(report, check_classes())
        timing = timing_rows(args.run_dir, report, args.modes, args.corners)
    except (RunError, KeyError, TypeError) as error:
        print(f"run_excerpt: {args.run_dir}: {error}", file=sys.stderr)
        return 1

    out = ["::", "", f"  {verdict}", ""]
    if rows:
        out.append("The checks that decided the verdict are given in the following table.")
        out.append("")
        out.extend(table(("Check", "Class", "Status", "Figure"), rows))
        out.append("")
        out.append("Their failing items are as follows.")
        out.append("")
        out.extend(f"- {line}" for line in lines)
    else:
        out.append("Every check that applies passed.")
    out.append("")
    out.append("The worst setup and hold paths of each mode at each corner are given in the following table.")
    out.append("")
    out.extend(table(("Mode", "Corner", "Check", "Start point", "End point", "Slack (ps)"), timing, align_right=(5,)))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
