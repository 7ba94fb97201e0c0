#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : drop-in comparison of two macro LEFs
# =============================================================================

import argparse
import sys
from collections import namedtuple
from decimal import Decimal, InvalidOperation

OVERLAP_LAYER = "OVERLAP"
TOLERANCE     = Decimal("0.000001")
DETAIL_LINES  = 20

Shape = namedtuple("Shape", "layer kind mask values text")


class LefError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: {word} is not a number") from None
    if not value.is_finite():
        raise LefError(f"{where}: {word} is not a number")
    return value


class Statements:
    # LEF statements of one MACRO block, as words with the line they start on.
    # Block openers and closers carry no semicolon, so each context names the
    # words that are read without one and how many words they take.

    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def next(self, bare):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside the MACRO block")
        word, line = self.tokens[self.index]
        if word in bare:
            words = [entry[0] for entry in self.tokens[self.index:self.index + bare[word]]]
            if len(words) < bare[word] or ";" in words:
                raise LefError(f"{self.path}:{line}: {' '.join(words)} is not understood")
            self.index += bare[word]
            return words, f"{self.path}:{line}"
        words = []
        while self.index < len(self.tokens) and self.tokens[self.index][0] != ";":
            words.append(self.tokens[self.index][0])
            self.index += 1
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}:{line}: {word} has no closing semicolon before the end of the file")
        self.index += 1
        if not words:
            raise LefError(f"{self.path}:{line}: an empty statement")
        return words, f"{self.path}:{line}"

    def line(self):
        return self.tokens[self.index - 1][1] if self.index else 0


def read_shape(words, layer, where):
    if layer is None:
        raise LefError(f"{where}: {words[0]} before any LAYER")
    kind, rest = words[0], words[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        if len(rest) < 2:
            raise LefError(f"{where}: MASK without a number")
        mask, rest = rest[1], rest[2:]
    values = tuple(number(word, where) for word in rest)
    if kind == "RECT" and len(values) != 4:
        raise LefError(f"{where}: RECT with {len(values)} numbers")
    if kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise LefError(f"{where}: POLYGON with {len(values)} numbers")
    return Shape(layer, kind, mask, values, f"{layer} {' '.join(words)}")


def read_layer(words, where):
    if len(words) < 2:
        raise LefError(f"{where}: LAYER without a name")
    return " ".join(words[1:])


def read_port(statements, pin, macro):
    port = {"class": None, "shapes": []}
    layer = None
    while True:
        words, where = statements.next({"END": 1})
        head = words[0]
        if head == "END":
            return port
        if head == "LAYER":
            layer = read_layer(words, where)
        elif head in ("RECT", "POLYGON"):
            shape = read_shape(words, layer, where)
            if layer == OVERLAP_LAYER:
                macro["outline"].append(shape)
            else:
                port["shapes"].append(shape)
        elif head == "CLASS" and port["class"] is None:
            port["class"] = words[1:]
        else:
            raise LefError(f"{where}: {head} in a PORT of pin {pin} is not understood")


def read_pin(statements, name, macro):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        words, where = statements.next({"PORT": 1, "END": 2})
        head = words[0]
        if head == "END":
            if words[1] != name:
                raise LefError(f"{where}: END {words[1]} inside pin {name}")
            return pin
        if head == "PORT":
            pin["ports"].append(read_port(statements, name, macro))
        elif head in ("DIRECTION", "USE", "SHAPE") and pin[head] is None:
            pin[head] = words[1:]
        else:
            raise LefError(f"{where}: {head} in pin {name} is not understood")


def read_obstructions(statements, macro):
    # Obstructions other than the OVERLAP outline are read but not compared,
    # because the grade's routing inside the outline differs from the base's.
    layer = None
    while True:
        words, where = statements.next({"END": 1})
        head = words[0]
        if head == "END":
            return
        if head == "LAYER":
            layer = read_layer(words, where)
        elif head in ("RECT", "POLYGON"):
            shape = read_shape(words, layer, where)
            if layer == OVERLAP_LAYER:
                macro["outline"].append(shape)
        elif head in ("PATH", "VIA", "WIDTH") and layer != OVERLAP_LAYER:
            continue
        else:
            raise LefError(f"{where}: {head} in OBS{' on ' + layer if layer else ''} is not understood")


def read_macro(statements, name):
    macro = {"FOREIGN": [], "SITE": [], "CLASS": None, "SIZE": None, "ORIGIN": None, "SYMMETRY": None,
             "pins": {}, "outline": []}
    while True:
        words, where = statements.next({"PIN": 2, "OBS": 1, "END": 2})
        head = words[0]
        if head == "END":
            if words[1] != name:
                raise LefError(f"{where}: END {words[1]} inside MACRO {name}")
            return macro
        if head == "PIN":
            if words[1] in macro["pins"]:
                raise LefError(f"{where}: pin {words[1]} is written twice")
            macro["pins"][words[1]] = read_pin(statements, words[1], macro)
        elif head == "OBS":
            read_obstructions(statements, macro)
        elif head in ("FOREIGN", "SITE"):
            macro[head].append(words[1:])
        elif head == "SIZE" and macro["SIZE"] is None:
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{where}: SIZE is not understood")
            macro["SIZE"] = words[1:]
        elif head == "ORIGIN" and macro["ORIGIN"] is None:
            if len(words) != 3:
                raise LefError(f"{where}: ORIGIN is not understood")
            macro["ORIGIN"] = words[1:]
        elif head == "SYMMETRY" and macro["SYMMETRY"] is None:
            macro["SYMMETRY"] = sorted(words[1:])
        elif head == "CLASS" and macro["CLASS"] is None:
            macro["CLASS"] = words[1:]
        else:
            raise LefError(f"{where}: {head} in MACRO {name} is not understood")


def read_lef(path, name):
    with open(path) as stream:
        lines = stream.readlines()

    # The macro's words from its MACRO line on
    start = None
    in_properties = False
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            in_properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = False
        elif words == ["MACRO", name] and not in_properties:
            start = line_number
            break
    if start is None:
        raise LefError(f"{path}: no MACRO {name}")
    tokens = []
    for line_number, line in enumerate(lines[start:], start + 1):
        tokens.extend((word, line_number) for word in line.split("#", 1)[0].replace(";", " ; ").split())

    statements = Statements(path, tokens)
    macro = read_macro(statements, name)

    # Lines after the macro: a second copy of it is ambiguous, and a file cut
    # short after END of the macro still lacks its END LIBRARY.
    library_end = False
    for line in lines[statements.line():]:
        words = line.split("#", 1)[0].split()
        if words == ["MACRO", name]:
            raise LefError(f"{path}: MACRO {name} is written twice")
        if words == ["END", "LIBRARY"]:
            library_end = True
    if not library_end:
        raise LefError(f"{path}: no END LIBRARY after MACRO {name}, the file may be cut short")
    return macro


# =============================================================================
# Comparison
# =============================================================================


def same_words(first, second):
    if first is None or second is None:
        return first is None and second is None
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        try:
            if abs(Decimal(one) - Decimal(other)) > TOLERANCE:
                return False
        except (InvalidOperation, ValueError):
            if one != other:
                return False
    return True


def same_shape(first, second):
    return (first.layer == second.layer and first.kind == second.kind and first.mask == second.mask
            and len(first.values) == len(second.values)
            and all(abs(one - other) <= TOLERANCE for one, other in zip(first.values, second.values)))


def unmatched(base_shapes, grade_shapes):
    remaining = list(grade_shapes)
    base_only = []
    for shape in base_shapes:
        for index, other in enumerate(remaining):
            if same_shape(shape, other):
                del remaining[index]
                break
        else:
            base_only.append(shape)
    return base_only, remaining


def text(words):
    return "not written" if words is None else " ".join(words) or "(empty)"


def texts(statements):
    return "; ".join(" ".join(words) for words in statements) or "not written"


def listed(shapes, most=2):
    shown = ", ".join(shape.text for shape in shapes[:most]) or "none"
    return shown + (f" and {len(shapes) - most} more" if len(shapes) > most else "")


def pin_shapes(pin):
    return [shape for port in pin["ports"] for shape in port["shapes"]]


def need(condition, message):
    if not condition:
        raise LefError(message)


def compare(base, grade, rectangular=False):
    groups = []
    details = []

    # Size and origin
    differ = 0
    for key in ("SIZE", "ORIGIN"):
        if not same_words(base[key], grade[key]):
            differ += 1
            details.append(f"size: {key} base {text(base[key])}, grade {text(grade[key])}")
    need(base["SIZE"] is not None, "the base LEF has no SIZE to compare")
    groups.append(("size", differ == 0,
                   f"SIZE {text(base['SIZE'])}, ORIGIN {text(base['ORIGIN'])}, {differ} of 2 differ"))

    # Outline: a rectangular macro's is its SIZE, and neither LEF may hold an
    # OVERLAP shape; an L-shaped macro's is its OVERLAP shapes
    if rectangular:
        extra = len(base["outline"]) + len(grade["outline"])
        if extra:
            details.append(f"outline: {len(base['outline'])} {OVERLAP_LAYER} shapes in base, "
                           f"{len(grade['outline'])} in grade, where a rectangle has none")
        groups.append(("outline", extra == 0, f"rectangular, SIZE {text(base['SIZE'])}, "
                       f"{len(base['outline'])} and {len(grade['outline'])} {OVERLAP_LAYER} shapes"))
        return compare_rest(base, grade, groups, details)
    need(base["outline"], f"the base LEF has no {OVERLAP_LAYER} shapes to compare")
    base_only, grade_only = unmatched(base["outline"], grade["outline"])
    for shape in base_only:
        details.append(f"outline: {shape.text} in base only")
    for shape in grade_only:
        details.append(f"outline: {shape.text} in grade only")
    groups.append(("outline", not base_only and not grade_only,
                   f"{len(base['outline'])} {OVERLAP_LAYER} shapes in base, {len(grade['outline'])} in grade, "
                   f"{len(base_only)} missing, {len(grade_only)} extra"))

    return compare_rest(base, grade, groups, details)


def compare_rest(base, grade, groups, details):
    # Class, foreign, symmetry and site
    differ = 0
    for key in ("CLASS", "SYMMETRY"):
        if not same_words(base[key], grade[key]):
            differ += 1
            details.append(f"macro: {key} base {text(base[key])}, grade {text(grade[key])}")
    for key in ("FOREIGN", "SITE"):
        if len(base[key]) != len(grade[key]) or not all(map(same_words, base[key], grade[key])):
            differ += 1
            details.append(f"macro: {key} base {texts(base[key])}, grade {texts(grade[key])}")
    groups.append(("macro", differ == 0,
                   f"CLASS {text(base['CLASS'])}, FOREIGN {texts(base['FOREIGN'])}, "
                   f"SYMMETRY {text(base['SYMMETRY'])}, SITE {texts(base['SITE'])}, {differ} of 4 differ"))

    # Pin set, direction, use and ports
    need(base["pins"], "the base LEF has no pins to compare")
    missing = [name for name in base["pins"] if name not in grade["pins"]]
    extra = [name for name in grade["pins"] if name not in base["pins"]]
    common = [name for name in base["pins"] if name in grade["pins"]]
    for name in missing:
        details.append(f"pins {name}: missing from grade (base {listed(pin_shapes(base['pins'][name]))})")
    for name in extra:
        details.append(f"pins {name}: not in base (grade {listed(pin_shapes(grade['pins'][name]))})")
    changed = []
    for name in common:
        first, second = base["pins"][name], grade["pins"][name]
        found = False
        for key in ("DIRECTION", "USE", "SHAPE"):
            if not same_words(first[key], second[key]):
                found = True
                details.append(f"pins {name}: {key} base {text(first[key])}, grade {text(second[key])}")
        ports = [sorted(text(port["class"]) for port in pin["ports"]) for pin in (first, second)]
        if ports[0] != ports[1]:
            found = True
            details.append(f"pins {name}: ports base {len(ports[0])} ({', '.join(ports[0])}), "
                           f"grade {len(ports[1])} ({', '.join(ports[1])})")
        if found:
            changed.append(name)
    failed = missing + extra + changed
    groups.append(("pins", not failed,
                   f"{len(base['pins'])} pins in base, {len(grade['pins'])} in grade, {len(missing)} missing, "
                   f"{len(extra)} extra, {len(changed)} with another direction, use or port"
                   + (f" (first {failed[0]})" if failed else "")))

    # Layers and shapes of every pin in both
    moved = []
    shape_count = 0
    for name in common:
        base_shapes, grade_shapes = pin_shapes(base["pins"][name]), pin_shapes(grade["pins"][name])
        shape_count += len(base_shapes)
        base_only, grade_only = unmatched(base_shapes, grade_shapes)
        if not base_only and not grade_only:
            continue
        moved.append(name)
        layers = [sorted({shape.layer for shape in shapes}) for shapes in (base_shapes, grade_shapes)]
        if layers[0] != layers[1]:
            details.append(f"shapes {name}: layers base {' '.join(layers[0]) or 'none'}, "
                           f"grade {' '.join(layers[1]) or 'none'}")
        else:
            details.append(f"shapes {name}: base {listed(base_only)}, grade {listed(grade_only)}")
    need(shape_count, "the pins of the base LEF have no shapes to compare")
    groups.append(("shapes", not moved,
                   f"{len(common)} pins, {shape_count} shapes in base, {len(moved)} moved"
                   + (f" (first {moved[0]})" if moved else "")))
    return groups, details


# =============================================================================
# Report
# =============================================================================


def report_lines(args, groups, details):
    lines = [f"drop-in comparison of MACRO {args.macro}",
             f"base  {args.base}",
             f"grade {args.grade}",
             ""]
    lines += [f"{'PASS' if passed else 'FAIL'} {name}: {summary}" for name, passed, summary in groups]
    lines.append("")
    lines.append(f"differences: {len(details)}")
    lines += ["  " + detail for detail in details[:DETAIL_LINES]]
    if len(details) > DETAIL_LINES:
        lines.append(f"  and {len(details) - DETAIL_LINES} more")
    failed = sum(not passed for _, passed, _ in groups)
    lines.append(f"result: {'FAIL' if failed else 'PASS'}, {failed} of {len(groups)} groups fail")
    return lines


def write(path, lines):
    if path:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's top LEF with the base top's LEF.")
    parser.add_argument("--base", required=True, help="LEF of the base top")
    parser.add_argument("--grade", required=True, help="LEF of the speed grade's top")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", help="report file, else standard output")
    parser.add_argument("--rectangular", action="store_true", help="the macro is a rectangle without OVERLAP")
    args = parser.parse_args()

    try:
        base = read_lef(args.base, args.macro)
        grade = read_lef(args.grade, args.macro)
        groups, details = compare(base, grade, args.rectangular)
        lines = report_lines(args, groups, details)
        write(args.out, lines)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"lef_compare: {error}", file=sys.stderr)
        if args.out:
            try:
                write(args.out, [f"ERROR {error}"])
            except OSError:
                pass
        return 2

    if args.out:
        print(lines[-1] if all(passed for _, passed, _ in groups) else
              "\n".join(line for line in lines if line.startswith("FAIL") or line.startswith("result")))
    return 0 if all(passed for _, passed, _ in groups) else 1


if __name__ == "__main__":
    sys.exit(main())
