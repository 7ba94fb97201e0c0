#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : hardened blocks' layouts into the top's GDS
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Put the layout of each hardened block into the top's GDS.")
    parser.add_argument("--top", required=True, help="GDS of the top, blocks as empty cells")
    parser.add_argument("--cell", required=True, help="the top's cell")
    parser.add_argument("--block", nargs="+", required=True, metavar="NAME=GDS", help="block cell and its GDS")
    parser.add_argument("--library", nargs="+", required=True, help="GDS of the kit's cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.cell(args.cell)
    if top is None:
        print(f"merge: {args.top} has no cell {args.cell}", file=sys.stderr)
        return 1

    library_cells = set()
    for path in args.library:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())

    failures = []
    for item in args.block:
        name, path = item.split("=", 1)
        target = layout.cell(name)
        if target is None:
            failures.append(f"{name} is not in the top")
            continue
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None:
            failures.append(f"{path} has no cell {name}")
            continue
        # The block's LEF view in the top gives way to its layout
        target.clear()
        added = copy_block(layout, block, source, target, library_cells, name)
        print(f"merge: {name} from {path}, {added} cells added, "
              f"{len(list(source.each_inst()))} instances")

    layout.write(args.out)
    print(f"merge: {len(list(top.each_inst()))} instances in {top.name}")
    for failure in failures:
        print(f"merge: {failure}", file=sys.stderr)
    return 1 if failures else 0


def copy_block(layout, block, source, target, library_cells, prefix):
    # Kit cells map onto the top's own copies, which are the same layouts.
    # Every other cell is copied, renamed where the top has one of the same
    # name (the router's via cells).
    mapping = {}
    added = 0
    order = list(source.called_cells()) + [source.cell_index()]
    for index in sorted(set(order), key=lambda i: block.cell(i).hierarchy_levels()):
        cell = block.cell(index)
        if index == source.cell_index():
            copy = target
        elif cell.name in library_cells and layout.has_cell(cell.name):
            mapping[index] = layout.cell(cell.name).cell_index()
            continue
        else:
            name = cell.name if not layout.has_cell(cell.name) else f"{prefix}_{cell.name}"
            copy = layout.create_cell(name)
            added += 1
        mapping[index] = copy.cell_index()
        for layer in block.layer_indexes():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                copy.shapes(layout.layer(block.get_info(layer))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            copy.insert(array)
    return added


if __name__ == "__main__":
    sys.exit(main())
