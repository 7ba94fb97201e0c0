#!/usr/bin/env python3
# =============================================================================
# tile_cells.py : routed cell counts and SLVT share of the tile
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from cell_report import count_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME:COPIES:NETLIST",
                        help="a level, how often the tile holds it and its routed netlist")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--spares", help="pattern of spare cells' instance names, counted apart")
    args = parser.parse_args()
    spares = re.compile(args.spares) if args.spares else None

    rows = []
    for entry in args.level:
        try:
            name, copies, netlist = entry.split(":", 2)
            copies = int(copies)
        except ValueError:
            sys.exit(f"tile_cells: cannot read level {entry}")
        if copies < 1:
            sys.exit(f"tile_cells: level {name} has {copies} copies")
        if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
            sys.exit(f"tile_cells: missing or empty netlist {netlist}")
        counts, thresholds = count_cells(netlist, args.macros, spares)
        rows.append((name, copies, sum(thresholds.values()), thresholds["SL"], counts["spare"]))

    failed = False
    print(f"{'level':<10} {'copies':>6} {'cells':>8} {'slvt':>7} {'share':>7}" + (f" {'spares':>7}" if spares else ""))
    for name, copies, cells, slvt, spare in rows:
        share = 100.0 * slvt / cells
        print(f"{name:<10} {copies:>6} {cells:>8} {slvt:>7} {share:>6.1f}%" + (f" {spare:>7}" if spares else ""))
        if share > args.max_slvt:
            print(f"FAIL {name}: SLVT is {share:.1f}% of cells, over {args.max_slvt}%")
            failed = True
    cells = sum(copies * count for _, copies, count, _, _ in rows)
    slvt = sum(copies * count for _, copies, _, count, _ in rows)
    spare = sum(copies * count for _, copies, _, _, count in rows)
    share = 100.0 * slvt / cells
    print(f"{'tile':<10} {'':>6} {cells:>8} {slvt:>7} {share:>6.1f}%" + (f" {spare:>7}" if spares else ""))
    if spares:
        print(f"spares: {spare} of the tile's {cells} cells ({100.0 * spare / cells:.1f}%), "
              f"{cells - spare} without them; ties included")
    if share > args.max_slvt:
        print(f"FAIL tile: SLVT is {share:.1f}% of cells, over {args.max_slvt}%")
        failed = True
    print(f"tile-cells: {'FAIL' if failed else 'PASS'} (limit {args.max_slvt}% SLVT)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
