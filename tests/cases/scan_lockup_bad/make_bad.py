#!/usr/bin/env python3
# ============================================================================
# make_bad.py  Top chains with a lockup latch missing or misplaced
# ============================================================================
"""make_bad.py CASE GOOD_DEF BAD_DEF | make_bad.py CASE --expect

gate_no_latch     takes out the first lockup latch ahead of a gated branch
                  and joins its input net to its output net
quarter_moved     moves the first free flop whose chain neighbour is free
                  too by 200 um along the strip, into another quarter
gate_latch_late   clocks the first latch ahead of a gated branch from that
                  branch
"""

import re
import sys

EXPECTED = {
    "gate_no_latch": "without a lockup latch on 1 of its links, first from clk behind .* to clk behind",
    "quarter_moved": "without a lockup latch on 2 of its links, first from clk quarter [0-3] to clk quarter [0-3]",
    "gate_latch_late": "is clocked on clk behind .*, not on the branch of the flop before it",
}

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statements(text):
    """Span of the NETS section and its statements as (name, start, end)"""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = []
    position = text.index(";", start) + 1
    while True:
        close = text.find(";", position, end)
        if close < 0:
            break
        match = re.match(r"\s*-\s+(\S+)", text[position:close])
        if match:
            statements.append((match.group(1), position, close + 1))
        position = close + 1
    return statements


def connections(text, span):
    head = re.split(r"\s\+\s", text[span[1]:span[2]], maxsplit=1)[0]
    return CONNECTION.findall(head[head.index(span[0]) + len(span[0]):])


def pick_latch(text, statements):
    """The first lockup latch ahead of a gated branch, with the flop after it"""
    nets = {}
    for span in statements:
        for owner, pin in connections(text, span):
            nets[(owner, pin)] = span
    for (owner, pin), span in sorted(nets.items()):
        if pin != "Q" or not re.match(r"^scan_lockup_\d+_\d+$", owner):
            continue
        loads = [end for end in connections(text, span) if end[1] == "SI"]
        if len(loads) != 1:
            continue
        latch_clock = nets.get((owner, "CLK"))
        flop_clock = nets.get((loads[0][0], "CLK"))
        if not latch_clock or not flop_clock:
            continue
        gated = any(pin == "GCLK" for _, pin in connections(text, flop_clock))
        if gated and latch_clock[0] != flop_clock[0]:
            return owner, nets, loads[0][0]
    sys.exit("no lockup latch ahead of a gated branch in the layout")


def rewrite(text, edits):
    """Replace (start, end) spans with new text, from the end of the file"""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def statement_with(text, span, remove, add):
    body = text[span[1]:span[2]]
    for owner, pin in remove:
        body = re.sub(r"\(\s*%s\s+%s\s*\)" % (re.escape(owner), re.escape(pin)), "", body, count=1)
    extra = "".join(f" ( {owner} {pin} )" for owner, pin in add)
    name_end = body.index(span[0]) + len(span[0])
    return body[:name_end] + extra + body[name_end:]


def no_latch(text):
    statements = net_statements(text)
    latch, nets, _ = pick_latch(text, statements)
    data, output = nets[(latch, "D")], nets[(latch, "Q")]
    loads = [end for end in connections(text, output) if end != (latch, "Q")]
    component = re.search(r"^\s*- %s \S+.*?;\n" % re.escape(latch), text, re.M | re.S)
    edits = [(component.start(), component.end(), ""),
             (data[1], data[2], statement_with(text, data, [(latch, "D")], loads)),
             (output[1], output[2], ""),
             (nets[(latch, "CLK")][1], nets[(latch, "CLK")][2],
              statement_with(text, nets[(latch, "CLK")], [(latch, "CLK")], []))]
    text = rewrite(text, edits)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
    return re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)


def latch_late(text):
    statements = net_statements(text)
    latch, nets, flop = pick_latch(text, statements)
    old, new = nets[(latch, "CLK")], nets[(flop, "CLK")]
    return rewrite(text, [(old[1], old[2], statement_with(text, old, [(latch, "CLK")], [])),
                          (new[1], new[2], statement_with(text, new, [], [(latch, "CLK")]))])


def quarter_moved(text):
    statements = net_statements(text)
    clock = next(span for span in statements if span[0] == "clk")
    free = {owner for owner, pin in connections(text, clock) if pin == "CLK"}
    drivers = {}
    for span in statements:
        ends = connections(text, span)
        source = [owner for owner, pin in ends if pin == "QN"]
        for owner, pin in ends:
            if pin == "SI" and source:
                drivers[owner] = source[0]
    flop = next(name for name in sorted(free) if drivers.get(name) in free)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(^\s*- %s \S+.*?\+ PLACED \( )(-?\d+)" % re.escape(flop), re.M | re.S)
    x = int(pattern.search(text).group(2))
    step = 200 * units if x < 400 * units else -200 * units
    return pattern.sub(lambda match: f"{match.group(1)}{x + step}", text, count=1)


def main():
    case = sys.argv[1]
    if sys.argv[2] == "--expect":
        print(EXPECTED[case])
        return 0
    text = open(sys.argv[2]).read()
    cases = {
        "gate_no_latch": no_latch,
        "quarter_moved": quarter_moved,
        "gate_latch_late": latch_late,
    }
    bad = cases[case](text)
    if bad == text:
        print(f"{case}: nothing to change in {sys.argv[2]}")
        return 1
    open(sys.argv[3], "w").write(bad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
