#!/usr/bin/env python3
# =============================================================================
# lef_fault.py : a faulty copy of the top's L-shaped LEF
# =============================================================================

import argparse
import os
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "obf"))
from lef_outline import bounding_box, microns, notch_rectangles, read_def  # noqa: E402


def move_into_notch(lines, notch, layer):
    # The first obstruction on the layer takes the notch's place
    in_obstructions = False
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["LAYER"]:
            current = words[1]
        elif in_obstructions and current == layer and words[:1] == ["RECT"]:
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT {' '.join(notch)} ;\n"
            return f"{layer} obstruction {' '.join(words[1:5])} moved to {' '.join(notch)}"
    raise ValueError(f"no obstruction on {layer}")


def drop_pin(lines, name):
    start = lines.index(f"  PIN {name}\n")
    end = lines.index(f"  END {name}\n", start)
    del lines[start:end + 1]
    return f"pin {name} left out"


def move_pin(lines, name, shift=Decimal("0.2")):
    # Every rectangle of the pin goes 0.2 um east, about four M5 tracks
    start = lines.index(f"  PIN {name}\n")
    end = lines.index(f"  END {name}\n", start)
    moved = []
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] != ["RECT"]:
            continue
        x1, y1, x2, y2 = (Decimal(value) for value in words[1:5])
        box = f"{x1 + shift} {y1} {x2 + shift} {y2}"
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = f"{indent}RECT {box} ;\n"
        moved.append(f"{' '.join(words[1:5])} to {box}")
    if not moved:
        raise ValueError(f"pin {name} has no RECT")
    return f"pin {name}: {len(moved)} RECT moved {shift} um in x, first {moved[0]}"


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of an L-shaped LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the notch")
    parser.add_argument("--fault", required=True, choices=["notch", "pin", "move"])
    parser.add_argument("--pin", default="shrink_ready")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.fault == "notch" and not args.def_file:
        parser.error("the notch fault needs --def")

    with open(args.lef) as stream:
        lines = stream.readlines()
    try:
        if args.fault == "notch":
            units, points, _ = read_def(args.def_file)
            box = bounding_box(points)
            x1, y1, x2, y2 = notch_rectangles(points)[0]
            notch = [microns(value, units) for value in (x1 - box[0], y1 - box[1], x2 - box[0], y2 - box[1])]
            change = move_into_notch(lines, notch, args.layer)
        elif args.fault == "pin":
            change = drop_pin(lines, args.pin)
        else:
            change = move_pin(lines, args.pin)
    except (ValueError, IndexError) as error:
        print(f"lef_fault: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"lef_fault: {change}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
