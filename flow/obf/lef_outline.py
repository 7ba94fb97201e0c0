#!/usr/bin/env python3
# =============================================================================
# lef_outline.py : the top's abstract cut to its L outline
# =============================================================================

import argparse
import sys
from decimal import Decimal

# =============================================================================
# Outline geometry
# =============================================================================
# Rectangles are (x1, y1, x2, y2) in DEF database units.


def slabs(points):
    # Horizontal slabs of a rectilinear polygon, each with the x intervals
    # that lie inside it (even-odd rule on the vertical edges)
    edges = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif x1 != x2 and y1 != y2:
            raise ValueError("the die area has an edge that is not rectilinear")
    heights = sorted({y for _, y in points})
    result = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        result.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return result


def merge_slabs(pieces):
    # Stack slabs whose intervals are equal into one rectangle each
    rectangles = []
    open_rectangles = {}
    for low, high, intervals in pieces:
        current = {}
        for x1, x2 in intervals:
            if (x1, x2) in open_rectangles and open_rectangles[(x1, x2)][3] == low:
                bottom = open_rectangles.pop((x1, x2))[1]
            else:
                bottom = low
            current[(x1, x2)] = (x1, bottom, x2, high)
        rectangles.extend(open_rectangles.values())
        open_rectangles = current
    rectangles.extend(open_rectangles.values())
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def outline_rectangles(points):
    return merge_slabs(slabs(points))


def notch_rectangles(points):
    xs = [x for x, _ in points]
    left, right = min(xs), max(xs)
    pieces = []
    for low, high, intervals in slabs(points):
        gaps = []
        edge = left
        for x1, x2 in intervals:
            if x1 > edge:
                gaps.append((edge, x1))
            edge = x2
        if edge < right:
            gaps.append((edge, right))
        pieces.append((low, high, gaps))
    return merge_slabs(pieces)


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def intersect(first, second):
    x1, y1 = max(first[0], second[0]), max(first[1], second[1])
    x2, y2 = min(first[2], second[2]), min(first[3], second[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


def corner_name(box, notch):
    vertical = "north" if notch[3] == box[3] else "south" if notch[1] == box[1] else ""
    horizontal = "east" if notch[2] == box[2] else "west" if notch[0] == box[0] else ""
    return (vertical + horizontal) or "inside"


# =============================================================================
# DEF: units, die area and pins
# =============================================================================

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place_shape(shape, origin, orientation):
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(shape[0], shape[1]), turn(shape[2], shape[3])
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1],
            max(ax, bx) + origin[0], max(ay, by) + origin[1])


def read_def(path):
    units = None
    points = None
    pin_text = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pin_text.append(line)
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
    if units is None or points is None or not in_pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, points, parse_pins(" ".join(pin_text))


def parse_pins(text):
    pins = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unexpected text in PINS: {' '.join(tokens[:6])}")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        shapes = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+":
                index += 1
                continue
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif word in ("NET", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            elif word == "PORT":
                if shapes:
                    raise ValueError(f"pin {name}: a port without placement")
                index += 1
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] != "(":
                    index += 2
                numbers = [int(tokens[index + 1]), int(tokens[index + 2]),
                           int(tokens[index + 5]), int(tokens[index + 6])]
                shapes.append((layer, numbers))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                orientation = tokens[index + 5]
                pin["ports"].append([(layer, place_shape(shape, origin, orientation))
                                     for layer, shape in shapes])
                shapes = []
                index += 6
            elif word in ("SPECIAL", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR"):
                index += 1 if word == "SPECIAL" else 2
            else:
                raise ValueError(f"pin {name}: {word} is not read by this script")
        if shapes:
            raise ValueError(f"pin {name}: shapes without placement")
        pins[name] = pin
    return pins


# =============================================================================
# LEF: the abstract's header, pins and obstructions
# =============================================================================


def lef_statements(path):
    # One statement a line, as the abstract writer puts them: a statement
    # with a semicolon, or a line that opens or closes a block.
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if ";" not in line:
                tokens = line.split()
                if tokens[0] not in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END"):
                    raise ValueError(f"{path}:{number}: a statement across lines is not read by this script")
                yield tokens, False
                continue
            for part in line.split(";"):
                if part.strip():
                    yield part.split(), True


def read_lef(path):
    abstract = {"header": [], "macro": None, "properties": [], "pins": {}, "obstructions": {}}
    block = []
    pin = None
    layer = None
    for tokens, terminated in lef_statements(path):
        head = tokens[0]
        context = block[-1] if block else None
        if head == "END" and not terminated:
            if len(tokens) == 1 or tokens[1] != "LIBRARY":
                if not block:
                    raise ValueError(f"{path}: END {' '.join(tokens[1:])} closes nothing")
                block.pop()
                layer = None
            continue
        if head == "MACRO" and context is None:
            abstract["macro"] = tokens[1]
            block.append("MACRO")
        elif head == "PIN" and context == "MACRO":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract["pins"][tokens[1]] = pin
            block.append("PIN")
        elif head in ("PORT", "OBS", "UNITS") and not terminated:
            block.append(head)
        elif head == "LAYER" and context in ("PORT", "OBS"):
            layer = tokens[1]
        elif head == "RECT" and context in ("PORT", "OBS"):
            box = tuple(Decimal(value) for value in tokens[1:5])
            if context == "OBS":
                abstract["obstructions"].setdefault(layer, []).append(box)
            else:
                pin["shapes"].append((layer, box))
        elif context in ("PORT", "OBS"):
            raise ValueError(f"{path}: {head} in {context} is not read by this script")
        elif context == "PIN":
            if head == "DIRECTION":
                pin["direction"] = tokens[1]
            elif head == "USE":
                pin["use"] = tokens[1]
        elif context == "MACRO":
            abstract["properties"].append(tokens)
        elif context == "UNITS":
            abstract["units"] = tokens
        elif context is None:
            abstract["header"].append(tokens)
    if abstract["macro"] is None or block:
        raise ValueError(f"{path}: no MACRO, or a block left open")
    return abstract


# =============================================================================
# Writing
# =============================================================================


def microns(value, units):
    text = format(Decimal(value) / Decimal(units), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def rect_line(box, units, indent):
    return indent + "RECT " + " ".join(microns(value, units) for value in box) + " ;"


def write_lef(out, abstract, units, box, outline, pins, obstructions):
    lines = [" ".join(statement) + " ;" for statement in abstract["header"]]
    if "units" in abstract:
        lines += ["UNITS", "    " + " ".join(abstract["units"]) + " ;", "END UNITS"]
    lines.append("")

    name = abstract["macro"]
    lines.append(f"MACRO {name}")
    for statement in abstract["properties"]:
        if statement[0] == "SIZE":
            width, height = box[2] - box[0], box[3] - box[1]
            lines.append(f"  SIZE {microns(width, units)} BY {microns(height, units)} ;")
        else:
            lines.append("  " + " ".join(statement) + " ;")

    for pin_name in sorted(pins):
        pin = pins[pin_name]
        lines.append(f"  PIN {pin_name}")
        lines.append(f"    DIRECTION {pin['direction']} ;")
        lines.append(f"    USE {pin['use']} ;")
        for port in pin["ports"]:
            lines.append("    PORT")
            for layer in dict.fromkeys(layer for layer, _ in port):
                lines.append(f"      LAYER {layer} ;")
                lines.extend(rect_line(shape, units, "        ") for shape_layer, shape in port
                             if shape_layer == layer)
            lines.append("    END")
        lines.append(f"  END {pin_name}")

    lines.append("  OBS")
    for layer, shapes in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(shape, units, "      ") for shape in shapes)
    lines.append("    LAYER OVERLAP ;")
    lines.extend(rect_line(shape, units, "      ") for shape in outline)
    lines.append("  END")
    lines.append(f"END {name}")
    lines.append("")
    lines.append("END LIBRARY")

    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Rewrite a block's abstract LEF to the outline of its routed DEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, points, def_pins = read_def(args.def_file)
        abstract = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"lef_outline: {error}", file=sys.stderr)
        return 1

    box = bounding_box(points)
    outline = outline_rectangles(points)
    notch = notch_rectangles(points)

    # Pins and obstructions in the DEF's frame, counted from the box's corner
    def shift(shape):
        return (shape[0] - box[0], shape[1] - box[1], shape[2] - box[0], shape[3] - box[1])

    outline_local = [shift(shape) for shape in outline]
    pins = {}
    for name, pin in def_pins.items():
        ports = [[(layer, shift(shape)) for layer, shape in port] for port in pin["ports"]]
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "ports": ports}

    # The abstract must come from the same layout: the same pins on the same
    # layers and shapes, or its obstructions are another layout's too.
    scale = Decimal(units)
    failures = []
    missing = sorted(set(pins) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(pins))
    if missing:
        failures.append(f"{len(missing)} pins of the DEF are not in the abstract, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins of the abstract are not in the DEF, first {extra[0]}")
    moved = []
    for name in sorted(set(pins) & set(abstract["pins"])):
        wanted = sorted((layer, tuple(Decimal(value) / scale for value in shape))
                        for port in pins[name]["ports"] for layer, shape in port)
        found = sorted(abstract["pins"][name]["shapes"])
        if wanted != found:
            moved.append(name)
    if moved:
        failures.append(f"{len(moved)} pins differ between the abstract and the DEF, first {moved[0]}")
    if failures:
        for failure in failures:
            print(f"lef_outline: {failure}", file=sys.stderr)
        return 1

    obstructions = {}
    for layer, shapes in abstract["obstructions"].items():
        if layer == "OVERLAP":
            continue
        clipped = []
        for shape in shapes:
            local = tuple(int(value * scale) for value in shape)
            for piece in outline_local:
                part = intersect(local, piece)
                if part:
                    clipped.append(part)
        if clipped:
            obstructions[layer] = clipped

    write_lef(args.out, abstract, units, box, outline_local, pins, obstructions)

    width, height = box[2] - box[0], box[3] - box[1]
    print(f"outline: {len(points)} corners, box {microns(width, units)} x {microns(height, units)} um, "
          f"{len(outline)} rectangles")
    for shape in notch:
        print(f"notch: {microns(shape[2] - shape[0], units)} x {microns(shape[3] - shape[1], units)} um "
              f"at the {corner_name(box, shape)} corner")
    print(f"pins: {len(pins)}, obstructions on {len(obstructions)} layers, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
