#!/usr/bin/env python3
# =============================================================================
# strip_ports.py : netlist copy without some ports and cells
# =============================================================================
# For the equivalence check: scan outputs that the RTL lacks become plain
# wires, and physical cells without logic are left out.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for port in args.port:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        if not header or not re.search(rf"\b{port}\b", header.group(1)):
            sys.exit(f"strip_ports: port {port} not in the module header")
        names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{port}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")

    for pattern in args.drop_cell:
        cell = re.compile(rf"^\s*{pattern}\s+\S+\s*\([^;]*\);\s*\n", re.M)
        text = cell.sub("", text)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
