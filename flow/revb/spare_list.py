#!/usr/bin/env python3
# =============================================================================
# spare_list.py : spare cells of a routed DEF, by group
# =============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^\\?(spare_g\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"spare_list: cannot read {args.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"spare_list: no units or COMPONENTS in {args.def_file}")
    dbu = int(units.group(1))

    rows = []
    for line in section.group(1).splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        spare = SPARE.match(name)
        if spare:
            rows.append((spare.group(1), spare.group(2), master, int(x) / dbu, int(y) / dbu, orient))
    if not rows:
        sys.exit(f"spare_list: no spare cell in {args.def_file}")

    groups = sorted({row[0] for row in rows})
    with open(args.out, "w") as out:
        out.write(f"# spare cells of {args.def_file.split('/')[-1]}: {len(groups)} groups, {len(rows)} cells\n")
        out.write("# group      kind     master                   x_um      y_um    orient\n")
        for row in sorted(rows):
            out.write(f"{row[0]:<12} {row[1]:<8} {row[2]:<24} {row[3]:>9.3f} {row[4]:>9.3f}  {row[5]}\n")
    print(f"spare_list: {len(groups)} groups, {len(rows)} cells -> {args.out}")


if __name__ == "__main__":
    main()
