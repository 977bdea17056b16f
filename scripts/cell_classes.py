#!/usr/bin/env python3
# ============================================================================
# cell_classes.py  Placed cells counted by class and by stage
# ============================================================================
"""cell_classes.py [--reference DEF] DEF | STAGE=DEF ...

Counts the components of each DEF by the step that made them, from their
names and masters. Given several DEFs in flow order, it also prints what
each stage added, removed and resized. Exits 1 when a DEF cannot be read,
or when a stage removed or resized a spare cell that an earlier stage placed.
"""

import argparse
import re
import sys
from collections import Counter, OrderedDict

# Rules in order, the first match wins: (class, name pattern, master pattern)
RULES = [
    ("partitions and macros",   None,                                r"^(ctp_slice|fakeram\w*|fakeregfile\w*)$"),
    ("taps and end caps",       None,                                r"^TAPCELL_"),
    ("fill and decap",          None,                                r"^(FILLER|DECAP)"),
    ("spare cells",             r"^spare_",                          None),
    ("clock trunk",             r"^clk_(trunk|tap)_",                None),
    ("clock delay buffers",     r"^(clk|apb)_delay_\d+$",            None),
    ("clock tree buffers",      r"^clkbuf_",                         None),
    ("clock gates",             None,                                r"^ICG"),
    ("scan_en tree",            r"^scan_enable_buffer_\d+$",         None),
    ("lockup latches",          r"^scan_lockup_\d+_\d+$",            None),
    ("chain end latches, gates", r"^scan_(lockup_\d+_end|gate_\d+)$", None),
    ("port buffers",            r"^(input|output)\d+$",              None),
    ("hold buffers",            r"^(hold\d+|trim_hold_\d+)$",        None),
    ("repeater buffers",        r"^(rebuffer|split)\d+$",            None),
    ("restructured logic",      r"^(remap|clone)\d+$",               None),
    ("slew and wire buffers",   r"^(load_slew|max_length|wire|fanout|max_cap)\d+$", None),
    ("tie cells",               None,                                r"^TIE"),
    ("synthesized logic",       r"^(_\d+_|[A-Za-z]\w*\..+|.*\$_\w+_)$", None),
]
UNCLASSIFIED = "unclassified"
CLASSES = [rule[0] for rule in RULES] + [UNCLASSIFIED]
NOT_CELLS = {"partitions and macros", "taps and end caps", "fill and decap"}
# Spares are placed cells, but are kept out of the logic's count.
SPARES = {"spare cells"}

COMPILED = [(name, re.compile(pattern) if pattern else None,
             re.compile(master) if master else None) for name, pattern, master in RULES]


def classify(name, master):
    for label, name_rule, master_rule in COMPILED:
        if name_rule and not name_rule.search(name):
            continue
        if master_rule and not master_rule.search(master):
            continue
        return label
    return UNCLASSIFIED


# The scan swap replaces a flop by its twin, which is no resize.
def swap_key(master):
    match = re.match(r"^DFF(H|L)QNx(\d)_(ASAP7_75t_\w+)$", master)
    if match:
        return "SDF%sx%s_%s" % match.groups()
    return master


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("cannot read %s: %s" % (path, error))
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit("%s has no COMPONENTS section" % path)
    declared = int(match.group(1))
    components = OrderedDict()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit("%s: cannot parse component '%s'" % (path, " ".join(words)[:80]))
        components[words[1]] = words[2]
    if len(components) != declared:
        sys.exit("%s declares %d components and holds %d" % (path, declared, len(components)))
    return components


def counts_of(components):
    counts = Counter()
    for name, master in components.items():
        counts[classify(name, master)] += 1
    return counts


def cell_total(counts, spares=False):
    left_out = NOT_CELLS if spares else NOT_CELLS | SPARES
    return sum(count for label, count in counts.items() if label not in left_out)


def resized(before, after):
    changed = Counter()
    for name, master in after.items():
        old = before.get(name)
        if old is not None and swap_key(old) != swap_key(master):
            changed[classify(name, master)] += 1
    return changed


def print_final(path, components, reference):
    counts = counts_of(components)
    changed = resized(reference, components) if reference is not None else None
    print("Cells of %s" % path)
    header = "%-26s %8s" % ("class", "cells")
    if changed is not None:
        header += " %9s" % "resized"
    print(header)
    for label in CLASSES:
        line = "%-26s %8d" % (label, counts[label])
        if changed is not None:
            line += " %9d" % changed[label]
        print(line)
    print("%-26s %8d" % ("standard cells", cell_total(counts)))
    print("%-26s %8d" % ("with spares", cell_total(counts, spares=True)))
    print("%-26s %8d" % ("components", len(components)))


def spare_changes(previous, components):
    changed = []
    for name, master in previous.items():
        if classify(name, master) not in SPARES:
            continue
        if name not in components:
            changed.append("%s removed" % name)
        elif components[name] != master:
            changed.append("%s resized to %s" % (name, components[name]))
    return changed


def print_stages(stages):
    columns = []
    faults = []
    previous = None
    for stage, path in stages:
        components = read_components(path)
        counts = counts_of(components)
        if previous is None:
            added = counts
            removed = Counter()
            changed = Counter()
        else:
            added = counts_of({name: master for name, master in components.items() if name not in previous})
            removed = counts_of({name: master for name, master in previous.items() if name not in components})
            changed = resized(previous, components)
            faults += ["%s: %s" % (stage, change) for change in spare_changes(previous, components)]
        columns.append((stage, counts, added, removed, changed))
        previous = components

    labels = [label for label in CLASSES
              if any(column[1][label] or column[3][label] for column in columns)]
    width = max(len(column[0]) for column in columns)
    width = max(width, 10)
    for title, index in (("Cells at the end of each stage", 1), ("Cells added by each stage", 2),
                         ("Cells removed by each stage", 3), ("Cells resized by each stage", 4)):
        print(title)
        print("%-26s" % "class" + "".join(" %*s" % (width, column[0]) for column in columns))
        for label in labels:
            print("%-26s" % label + "".join(" %*d" % (width, column[index][label]) for column in columns))
        if index == 1:
            print("%-26s" % "standard cells" +
                  "".join(" %*d" % (width, cell_total(column[1])) for column in columns))
            print("%-26s" % "with spares" +
                  "".join(" %*d" % (width, cell_total(column[1], spares=True)) for column in columns))
        print()

    if faults:
        sys.exit("spare cells changed after they were placed:\n  " + "\n  ".join(faults[:20]) +
                 ("\n  and %d more" % (len(faults) - 20) if len(faults) > 20 else ""))


def main():
    parser = argparse.ArgumentParser(description="Placed cells by class and by stage")
    parser.add_argument("--reference", help="DEF whose masters count as unsized, such as 4_scan_swap.def")
    parser.add_argument("defs", nargs="+", help="DEF, or STAGE=DEF in flow order")
    args = parser.parse_args()

    stages = []
    for word in args.defs:
        stage, _, path = word.rpartition("=")
        stages.append((stage or path, path))

    if len(stages) == 1:
        reference = read_components(args.reference) if args.reference else None
        print_final(stages[0][1], read_components(stages[0][1]), reference)
    else:
        print_stages(stages)


if __name__ == "__main__":
    main()
