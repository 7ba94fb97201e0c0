#!/usr/bin/env python3
# =============================================================================
# shift_cells.py : DEF copy with placed cells shifted by one site
# =============================================================================

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description="Shift the first placed cells of a DEF by one site, for a faulty ECO.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, required=True, help="cells to shift")
    parser.add_argument("--name", default=r".*", help="instance names that may be shifted")
    parser.add_argument("--skip", default=r"FILLER\w*", help="masters that are never shifted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read().split("\n")
    steps = [int(match.group(1)) for line in text for match in [re.search(r"^ROW .* STEP (\d+) \d+", line)] if match]
    if not steps:
        sys.exit("shift_cells: no ROW with a step in the DEF")
    site = steps[0]

    name = re.compile(args.name)
    skip = re.compile(args.skip)
    shifted = 0
    inside = False
    for index, line in enumerate(text):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        if not inside or shifted == args.count:
            continue
        match = PLACED.match(line)
        if match and name.fullmatch(match.group(2)) and not skip.fullmatch(match.group(3)):
            text[index] = f"{match.group(1)}{int(match.group(4)) + site}{match.group(5)}"
            shifted += 1
    if shifted != args.count:
        sys.exit(f"shift_cells: {shifted} cells could be shifted, not {args.count}")

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"shift_cells: {shifted} cells shifted by {site} units into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
