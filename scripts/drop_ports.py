#!/usr/bin/env python3
# ============================================================================
# drop_ports.py  Copy of a netlist with some outputs made wires
# ============================================================================

import re
import sys


def drop_port(text, port):
    head_end = text.index(");")
    open_paren = text.index("(")
    names = [name.strip() for name in text[open_paren + 1:head_end].split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {port} is not a port of the first module")
    names.remove(port)
    text = text[:open_paren + 1] + ",\n    ".join(names) + text[head_end:]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text = drop_port(text, port)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
