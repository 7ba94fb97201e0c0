#!/usr/bin/env python3
# =============================================================================
# cell_report.py : cell counts of a netlist by class and threshold
# =============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Classes by cell name
CLASSES = [
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("tie", re.compile(r"^TIE")),
    ("buffer", re.compile(r"^(BUF|HB\d)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
]


def count_cells(netlist, macros, spares=None):
    with open(netlist) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"cell_report: expected one flat module in {netlist}, found {len(modules)}")

    counts = collections.Counter()
    thresholds = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if spares is not None and spares.match(name.lstrip("\\")):
            counts["spare"] += 1
        if cell in macros:
            counts["macro"] += 1
            continue
        if "_ASAP7_" not in cell:
            sys.exit(f"cell_report: unknown cell {cell}")
        kind = next((name for name, pattern in CLASSES if pattern.match(cell)), "logic")
        counts[kind] += 1
        if kind != "physical":
            thresholds[THRESHOLD.search(cell).group(1)] += 1

    if sum(thresholds.values()) == 0:
        sys.exit(f"cell_report: no standard cells in {netlist}")
    return counts, thresholds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of cells, percent")
    args = parser.parse_args()

    counts, thresholds = count_cells(args.netlist, args.macros)
    standard = sum(thresholds.values())
    print(f"netlist      {args.netlist}")
    for kind in ("logic", "buffer", "inverter", "register", "clock_gate", "tie", "macro", "physical"):
        print(f"{kind:<12} {counts[kind]:>8}")
    print(f"{'cells':<12} {standard:>8}   (standard cells without taps and fill)")
    for tag, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:<12} {thresholds[tag]:>8}   {100.0 * thresholds[tag] / standard:5.1f}%")

    share = 100.0 * thresholds["SL"] / standard
    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"cell_report: SLVT is {share:.1f}% of cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
