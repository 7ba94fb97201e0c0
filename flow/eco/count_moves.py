#!/usr/bin/env python3
# =============================================================================
# count_moves.py : cells moved, removed, added and resized by an ECO
# =============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def read_components(path):
    """Each component's master, status, location and orientation."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        entry = ENTRY.match(statement)
        if not entry:
            raise ValueError(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = entry.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise ValueError(f"{path}: component {name} has no placement")
        status, x, y, orient = place.groups()
        location = (int(x), int(y)) if x is not None else None
        components[name] = (master, status, location, orient)
    if len(components) != int(match.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description="Compare the cells of an ECO layout with its base.")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--limit", type=int, default=300, help="most existing cells moved and removed")
    parser.add_argument("--fill", default=r"FILLER\w*", help="masters of fill cells, placed again by the ECO")
    parser.add_argument("--macro", default=r"fakeram\w*", help="masters of the SRAMs")
    parser.add_argument("--clock", default=r"clkbuf\w*", help="names of the clock tree's buffers")
    parser.add_argument("--gate", default=r"ICGx\w*", help="masters of the clock gates")
    parser.add_argument("--report", help="file for the list of changed cells")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except (OSError, ValueError) as error:
        print(f"moves: {error}", file=sys.stderr)
        return 2

    fill = re.compile(args.fill)
    macro = re.compile(args.macro)
    clock = re.compile(args.clock)
    gate = re.compile(args.gate)

    def is_fill(entry):
        return fill.fullmatch(entry[0]) is not None

    def is_clock(name, entry):
        return clock.fullmatch(name) is not None or gate.fullmatch(entry[0]) is not None

    # Fill is placed again after every change, so it is left out of the counts
    moved, removed, resized, added = [], [], [], []
    for name, entry in base.items():
        if is_fill(entry):
            continue
        if name not in eco:
            removed.append(name)
            continue
        other = eco[name]
        if other[0] != entry[0]:
            resized.append(name)
        if other[2] != entry[2] or other[3] != entry[3]:
            moved.append(name)
    for name, entry in eco.items():
        if name not in base and not is_fill(entry):
            added.append(name)

    failures = []
    if len(moved) + len(removed) > args.limit:
        failures.append(f"{len(moved)} cells moved and {len(removed)} removed, over the limit of {args.limit}")
    for name in moved + removed:
        entry = base[name]
        if macro.fullmatch(entry[0]):
            failures.append(f"SRAM {name} {'moved' if name in moved else 'removed'}")
    for name in sorted(set(moved + removed + resized)):
        entry = base[name]
        if is_clock(name, entry):
            change = "removed" if name in removed else "moved" if name in moved else "resized"
            failures.append(f"clock tree cell {name} ({entry[0]}) {change}")

    if args.report:
        with open(args.report, "w") as out:
            for kind, names in (("moved", moved), ("removed", removed), ("resized", resized), ("added", added)):
                for name in sorted(names):
                    entry = base.get(name) or eco.get(name)
                    out.write(f"{kind:8s} {name} {entry[0]}\n")

    cells = [sum(1 for entry in layout.values() if not is_fill(entry)) for layout in (base, eco)]
    print(f"moves: base {cells[0]} cells, ECO {cells[1]}, fill left out")
    print(f"moves: moved    {len(moved):6d}")
    print(f"moves: removed  {len(removed):6d}")
    print(f"moves: resized  {len(resized):6d}")
    print(f"moves: added    {len(added):6d}")
    print(f"moves: moved and removed {len(moved) + len(removed)} of at most {args.limit}")
    for failure in failures:
        print(f"moves: FAIL {failure}")
    print("moves: FAIL" if failures else "moves: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
