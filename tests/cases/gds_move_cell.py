#!/usr/bin/env python3
# =============================================================================
# gds_move_cell.py : GDS copy with one standard cell moved
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_lef(paths):
    """Site width and the core cells (logic, not fill, taps or decap) of the LEFs."""
    site_width, cells = None, set()
    for path in paths:
        text = open(path).read()
        for site in re.finditer(r"^\s*SITE\s+\S+\s*$(.*?)^\s*END\s+\S+", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", site.group(1), re.M)
            if size and site_width is None:
                site_width = float(size.group(1))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", macro.group(2), re.M)
            if kind and kind.group(1).split() == ["CORE"] and not macro.group(1).startswith("DECAP"):
                cells.add(macro.group(1))
    if site_width is None or not cells:
        raise ValueError(f"no SITE size or no core cells in {' '.join(paths)}")
    return site_width, cells


def main():
    parser = argparse.ArgumentParser(description="GDS copy with one standard cell instance of the top moved")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEFs, for the site and the cells")
    parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_R", help="master of the instance to move")
    parser.add_argument("--sites", type=int, default=1, help="sites to move it east by")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        site_width, cells = read_lef(args.lef)
        if args.cell not in cells:
            raise ValueError(f"{args.cell} is not a core cell of the LEFs")
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"{args.gds} has no cell {args.top}")

        # The middle instance of the master, by position, to keep the choice stable
        instances = sorted((instance for instance in top.each_inst() if instance.cell.name == args.cell),
                           key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
        if not instances:
            raise ValueError(f"{args.top} has no instance of {args.cell}")
        instance = instances[len(instances) // 2]
        before = instance.trans.disp
        step = round(args.sites * site_width / layout.dbu)
        instance.transform(db.Trans(db.Vector(step, 0)))
        layout.write(args.out)
    except (OSError, RuntimeError, ValueError) as error:
        sys.exit(f"gds_move_cell: {error}")

    print(f"gds_move_cell: {args.cell} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) moved "
          f"{step * layout.dbu:.3f} um east ({args.sites} site of {site_width:g} um) in {args.out}")


if __name__ == "__main__":
    main()
