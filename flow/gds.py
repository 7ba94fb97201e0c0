#!/usr/bin/env python3
# =============================================================================
# gds.py : GDS of a routed DEF with the cells' layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with KLayout, cells kept as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with every LEF named in full, since the technology file's paths
    # count from the DEF's folder and a via it misses is dropped with a warning
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the LEF outlines
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    failures = []
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not (allow and allow.fullmatch(name)):
            failures.append(f"cell {name} has no layout")

    # Every via of the DEF stands in the GDS, as an instance of a cell with
    # shapes (the reader names the cell VIA_ and the via's name)
    expected = count_def_vias(args.def_file)
    streamed = {}
    for instance in top.each_inst():
        name = def_via_name(instance.cell.name)
        if name in expected:
            streamed[name] = streamed.get(name, 0) + 1
            if instance.cell.is_empty():
                failures.append(f"via {name} has no shapes")
    for name in sorted(expected):
        if expected[name] != streamed.get(name, 0):
            failures.append(f"via {name}: {expected[name]} in the DEF, {streamed.get(name, 0)} in the GDS")
    print(f"gds: {sum(expected.values())} vias in the DEF, {sum(streamed.values())} in the GDS, "
          f"{len(used)} cells used")

    layout.write(args.out)
    for failure in failures:
        print(f"gds: {failure}", file=sys.stderr)
    return 1 if failures else 0


def def_via_name(cell_name):
    return cell_name[4:] if cell_name.startswith("VIA_") else cell_name


ROUTING_WORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}


def count_def_vias(path):
    counts = {}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for match in re.finditer(r"\)\s+([^\s()+;*]+)", line):
                name = match.group(1)
                if name not in ROUTING_WORDS:
                    counts[name] = counts.get(name, 0) + 1
    return counts


if __name__ == "__main__":
    sys.exit(main())
