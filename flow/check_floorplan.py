#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan rules of both levels
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

# =============================================================================
# Targets
# =============================================================================

BANK_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 600
NOTCH_PIN_REACH_UM = 20.0
LOCAL_NET_PINS = 16
BANK_MAX_LAYER = "M6"
TOP_MAX_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
UPPER_BANK = "u_bank0"

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*(sync|reset)\w*\.")

# DEF orientations: how each maps a master's west edge
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
WEST_EDGE_FACES = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class CheckError(Exception):
    """An input that cannot be read or understood."""


# =============================================================================
# LEF
# =============================================================================

Master = collections.namedtuple("Master", "name cls width height pins")
MasterPin = collections.namedtuple("MasterPin", "direction use layers rects")


def read_lef(path, masters, layers, others=None):
    """Masters by name; routing and cut layers in order, other layers in others."""
    text = read_text(path)
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["LAYER"] and len(words) == 2 and index + 1 < len(lines):
            kind = next((l.replace(";", " ").split() for l in lines[index + 1:index + 4] if l.startswith("TYPE")), None)
            if kind and kind[1] in ("ROUTING", "CUT"):
                if words[1] not in layers:
                    layers.append(words[1])
            elif kind and others is not None:
                others.add(words[1])
        if words[:1] == ["MACRO"] and len(words) == 2:
            index = read_macro(lines, index, words[1], masters)
            continue
        index += 1


def read_macro(lines, index, name, masters):
    cls, width, height, pins = "", None, None, {}
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ").split()
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["CLASS"]:
            cls = " ".join(words[1:])
        elif words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"]:
            pin_name = words[1]
            direction, use, pin_layers, rects, layer = "", "SIGNAL", set(), [], None
            index += 1
            while index < len(lines):
                words = lines[index].replace(";", " ").split()
                if words[:2] == ["END", pin_name]:
                    break
                if words[:1] == ["DIRECTION"]:
                    direction = words[1]
                elif words[:1] == ["USE"]:
                    use = words[1]
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                    pin_layers.add(layer)
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *map(float, words[1:5])))
                index += 1
            pins[pin_name] = MasterPin(direction, use, pin_layers, rects)
        elif words[:1] == ["OBS"]:
            layer = None
            index += 1
            while index < len(lines) and lines[index] != "END":
                words = lines[index].replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                    pins.setdefault("<obs>", MasterPin("", "OBS", set(), []))[2].add(layer)
                index += 1
        index += 1
    if width is None:
        raise CheckError(f"LEF macro {name} has no SIZE")
    masters[name] = Master(name, cls, width, height, pins)
    return index + 1


# =============================================================================
# DEF
# =============================================================================

Component = collections.namedtuple("Component", "name master status x y orient")
Pin = collections.namedtuple("Pin", "name net direction layer rect")
Row = collections.namedtuple("Row", "x0 y0 x1 y1")


class Design:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.dbu = self._units(text)
        self.die = self._die(text)
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = self._special_layers(self._section(text, "SPECIALNETS", required=False))
        self.name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M).group(1)

    def um(self, value):
        return value / self.dbu

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            if required:
                raise CheckError(f"no {name} section")
            return ""
        return match.group(1)

    @staticmethod
    def _statements(section):
        return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]

    def _units(self, text):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not match:
            raise CheckError("no UNITS DISTANCE MICRONS")
        return float(match.group(1))

    def _die(self, text):
        match = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
        if not match:
            raise CheckError("no DIEAREA")
        points = [(self.um(int(x)), self.um(int(y))) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        if len(points) < 4:
            raise CheckError("DIEAREA has fewer than four corners")
        return points

    def _rows(self, text):
        rows = []
        pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;"
        for x, y, orient, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
            x, y = self.um(int(x)), self.um(int(y))
            width = int(count_x) * self.um(int(step_x))
            rows.append(Row(x, y, x + width, y))
        return rows

    def _components(self, section):
        found = {}
        for statement in self._statements(section):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
            if len(words) < 3:
                raise CheckError(f"component without master: {statement[:80]}")
            status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
            x = self.um(int(x)) if x else None
            y = self.um(int(y)) if y else None
            found[words[1]] = Component(words[1], words[2], status, x, y, orient)
        return found

    def _pins(self, section):
        found = {}
        for statement in self._statements(section):
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                continue
            if not (net and layer and place):
                raise CheckError(f"pin without net, shape or place: {words[1]}")
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [transform(px, py, orient, cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
            rect = tuple(self.um(v) for v in (min(c[0] for c in corners), min(c[1] for c in corners),
                                               max(c[0] for c in corners), max(c[1] for c in corners)))
            found[words[1]] = Pin(words[1], net.group(1), direction.group(1) if direction else "", layer.group(1), rect)
        return found

    def _nets(self, section):
        nets = {}
        for statement in self._statements(section):
            head = statement.split(" + ")[0]
            words = head.split()
            name = words[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)", statement))
            nets[name] = (connections, layers)
        return nets

    def _special_layers(self, section):
        layers = collections.defaultdict(set)
        for statement in self._statements(section):
            name = statement.split()[1]
            layers[name] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+|Pad)", statement))
        return layers


def transform(px, py, orient, x, y):
    """A pin shape's point relative to its place, turned by the DEF orientation."""
    turned = {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
              "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turned:
        raise CheckError(f"unknown orientation {orient}")
    dx, dy = turned[orient]
    return px + dx, py + dy


def read_text(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise CheckError(f"cannot read {path}")
    text = file.read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"{path} is empty")
    return text


# =============================================================================
# Settings
# =============================================================================

def read_settings(paths):
    values = {}
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
            if match and not (match.group(2) == "?=" and match.group(1) in values):
                values[match.group(1)] = match.group(3).strip()

    def expand(value, depth=0):
        if depth > 10:
            raise CheckError(f"settings nest too deep at {value}")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), ""), depth + 1), value)

    return {name: expand(value) for name, value in values.items()}


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    return settings[name]


def environment(settings, name):
    pairs = dict(re.findall(r"(\w+)=(\"[^\"]*\"|\S+)", setting(settings, name)))
    return {key: value.strip('"') for key, value in pairs.items()}


# =============================================================================
# Geometry
# =============================================================================

def bounds(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def die_edges(points):
    """Each die edge as (kind, fixed coordinate, low end, high end, inward direction)."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    clockwise = area < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            going_up = y1 > y0
            inward = "west" if going_up != clockwise else "east"
            edges.append(("vertical", x0, min(y0, y1), max(y0, y1), inward))
        elif y0 == y1:
            going_right = x1 > x0
            inward = "north" if going_right != clockwise else "south"
            edges.append(("horizontal", y0, min(x0, x1), max(x0, x1), inward))
        else:
            raise CheckError("the die has a slanted edge")
    return edges


def edge_of(rect, edges, tolerance=0.002):
    for edge in edges:
        kind, fixed, low, high, inward = edge
        if kind == "vertical":
            touches = abs(rect[0] - fixed) <= tolerance or abs(rect[2] - fixed) <= tolerance
            if touches and low - tolerance <= rect[1] and rect[3] <= high + tolerance:
                return edge
        else:
            touches = abs(rect[1] - fixed) <= tolerance or abs(rect[3] - fixed) <= tolerance
            if touches and low - tolerance <= rect[0] and rect[2] <= high + tolerance:
                return edge
    return None


def layer_level(name, layers):
    if name not in layers:
        raise CheckError(f"layer {name} is not in the technology LEF")
    return layers.index(name)


# =============================================================================
# Report
# =============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.not_applicable = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def na(self, name, detail):
        """An item with nothing to judge in the files given: neither a pass nor a fail."""
        print(f"N/A {name}: {detail}")
        self.not_applicable += 1

    def counts(self, extra_failed=0):
        return (f"{self.passed} passed, {self.failed + extra_failed} failed, "
                f"{self.not_applicable} not applicable")

    def ok(self):
        return self.failed == 0


def some(items, count=4):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# =============================================================================
# Checks: utilization, channels, keep-outs
# =============================================================================

def check_bank_utilization(report, design, masters, settings):
    planned = float(setting(settings, "BANK_UTILIZATION"))
    report.item("settings/bank_utilization", abs(planned - BANK_UTILIZATION) < 1e-6,
                f"BANK_UTILIZATION {planned:.2f}, target {BANK_UTILIZATION:.2f}")
    cell_area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"{design.path}: no LEF for {component.master}")
        if master.cls.startswith("CORE") and not PHYSICAL.match(master.name):
            cell_area += master.width * master.height
    row_height = min((m.height for m in masters.values() if m.cls.startswith("CORE")), default=0.27)
    row_area = sum((row.x1 - row.x0) * row_height for row in design.rows)
    if row_area <= 0:
        raise CheckError(f"{design.path}: no rows")
    utilization = cell_area / row_area
    report.item("bank/utilization", abs(utilization - BANK_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% of {row_area:.0f} um2 of rows at the floorplan "
                f"(target {100 * BANK_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")


def macros_of(design, masters):
    return {name: component for name, component in design.components.items()
            if masters[component.master].cls.startswith("BLOCK")}


def check_channels(report, design, masters, settings):
    channel = float(setting(settings, "TOP_CHANNEL"))
    report.item("settings/top_channel", channel <= CHANNEL_MAX_UM,
                f"TOP_CHANNEL {channel} um, limit {CHANNEL_MAX_UM} um")
    boxes = {name: bounds(design.components[name], masters) for name in BANKS}
    cells = [bounds(c, masters) for c in design.components.values()
             if masters[c.master].cls.startswith("CORE") and c.x is not None]
    found = 0
    for left in BANKS:
        for right in BANKS:
            a, b = boxes[left], boxes[right]
            shared = min(a[3], b[3]) - max(a[1], b[1])
            if left == right or shared <= 0.5 * min(a[3] - a[1], b[3] - b[1]) or b[0] < a[2]:
                continue
            between = [n for n in BANKS if n not in (left, right) and boxes[n][0] >= a[2] and boxes[n][2] <= b[0]
                       and min(boxes[n][3], a[3]) - max(boxes[n][1], a[1]) > 0]
            if between:
                continue
            found += 1
            gap = b[0] - a[2]
            zone = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            inside = sum(1 for box in cells if overlap(box, zone))
            rows = sum(1 for row in design.rows if row.x0 < zone[2] and zone[0] < row.x1 and zone[1] <= row.y0 < zone[3])
            report.item(f"top/channel/{left}-{right}", gap <= CHANNEL_MAX_UM + 1e-6 and inside == 0 and rows == 0,
                        f"{gap:.3f} um wide (limit {CHANNEL_MAX_UM}), {inside} cells and {rows} rows in it")
    if found == 0:
        report.item("top/channel", False, "no pair of banks stands side by side")


def check_keepouts(report, level, design, masters, halo):
    macros = macros_of(design, masters)
    if not macros:
        raise CheckError(f"{design.path}: no macro placed")
    zones = {name: grown(bounds(c, masters), halo - 0.001) for name, c in macros.items()}
    crowded = []
    for component in design.components.values():
        master = masters[component.master]
        if not master.cls.startswith("CORE") or component.x is None:
            continue
        box = bounds(component, masters)
        for name, zone in zones.items():
            if overlap(box, zone):
                crowded.append(f"{component.name} by {name}")
                break
    report.item(f"{level}/keepout/cells", not crowded,
                f"{len(crowded)} cells within {halo} um of a macro" + (f": {some(crowded)}" if crowded else ""))
    row_height = min((m.height for m in masters.values() if m.cls.startswith("CORE")), default=0.27)
    close_rows = [f"row at {row.x0:.2f} {row.y0:.2f} by {name}"
                  for row in design.rows for name, zone in zones.items()
                  if overlap((row.x0, row.y0, row.x1, row.y0 + row_height), zone)]
    report.item(f"{level}/keepout/rows", not close_rows,
                f"{len(close_rows)} rows within {halo} um of a macro" + (f": {some(close_rows)}" if close_rows else ""))
    unfixed = [name for name, c in macros.items() if c.status not in ("FIXED", "PLACED") or c.x is None]
    report.item(f"{level}/macros/placed", not unfixed,
                f"{len(macros)} macros placed" + (f", not placed: {some(unfixed)}" if unfixed else ""))


# =============================================================================
# Checks: pins and orientation
# =============================================================================

def check_top_pins(report, design):
    edges = die_edges(design.die)
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    inner = [edge for edge in edges if not (edge[1] in (west, east) if edge[0] == "vertical" else edge[1] in (south, north))]
    if len(inner) != 2:
        raise CheckError(f"{design.path}: the die is not an L with one notch ({len(inner)} inner edges)")
    vertical = next(e for e in inner if e[0] == "vertical")
    horizontal = next(e for e in inner if e[0] == "horizontal")
    corner = (vertical[1], horizontal[1])
    east_edge = next(e for e in edges if e[0] == "vertical" and e[1] == east)
    report.item("top/outline", horizontal[2] == corner[0] and east_edge[3] == corner[1],
                f"L of {east - west:.2f} x {north - south:.2f} um, notch corner at {corner[0]:.2f} {corner[1]:.2f} um")

    rules = [
        ("lanes", re.compile(r"^lane_"), lambda e, r: e[0] == "vertical" and e[1] == west),
        ("shrink", re.compile(r"^shrink_"),
         lambda e, r: e in (vertical, horizontal) and max(abs(r[0] - corner[0]) if e is horizontal else 0,
                                                           abs(r[1] - corner[1]) if e is vertical else 0) <= NOTCH_PIN_REACH_UM),
        ("axi", re.compile(r"^m_axi_"), lambda e, r: e[0] == "vertical" and e[1] == east and r[3] <= corner[1] + 1e-3),
        ("apb", re.compile(r"^apb_"), lambda e, r: e[0] == "horizontal" and e[1] == south),
        ("clocks_resets_scan", re.compile(r"^(clk|pclk|rst_n|presetn|scan_)"),
         lambda e, r: e[0] == "horizontal" and e[1] == south),
    ]
    counts = collections.Counter()
    for label, pattern, rule in rules:
        wrong = []
        for pin in design.pins.values():
            if not pattern.match(pin.name):
                continue
            counts[label] += 1
            edge = edge_of(pin.rect, edges)
            if edge is None or not rule(edge, pin.rect):
                wrong.append(f"{pin.name} at {pin.rect[0]:.2f} {pin.rect[1]:.2f}")
        report.item(f"top/pins/{label}", counts[label] > 0 and not wrong,
                    f"{counts[label]} pins" + (f", off their edge: {some(wrong)}" if wrong else ""))
    others = [p.name for p in design.pins.values() if not any(pattern.match(p.name) for _, pattern, _ in rules)]
    report.item("top/pins/all_sorted", not others, "every pin has a side" if not others else f"no side for {some(others)}")


def check_bank_pins(report, design):
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    north = max(ys)
    wrong = [pin.name for pin in design.pins.values() if abs(pin.rect[3] - north) > 0.002]
    report.item("bank/pins/north", bool(design.pins) and not wrong,
                f"{len(design.pins)} pins on the north edge" + (f", elsewhere: {some(wrong)}" if wrong else ""))


def pin_side(master):
    """Edge of an upright master that holds all its signal pins."""
    sides = set()
    for name, pin in master.pins.items():
        if pin.use not in ("SIGNAL", "CLOCK") or not pin.rects:
            continue
        for _, x0, y0, x1, y1 in pin.rects:
            if x0 <= 0.001:
                sides.add("west")
            elif x1 >= master.width - 0.001:
                sides.add("east")
            elif y0 <= 0.001:
                sides.add("south")
            elif y1 >= master.height - 0.001:
                sides.add("north")
            else:
                sides.add("inside")
    return sides


def logic_centre(design, instance, masters):
    """Median place of the cells on an instance's data nets.

    Nets of more than LOCAL_NET_PINS pins (clock, reset, scan enable) are left
    out, since their cells lie all over the die."""
    xs, ys = [], []
    for connections, _ in design.nets.values():
        if len(connections) > LOCAL_NET_PINS or not any(inst == instance for inst, _ in connections):
            continue
        for inst, _ in connections:
            other = design.components.get(inst)
            if inst == instance or other is None or other.x is None:
                continue
            if masters[other.master].cls.startswith("CORE"):
                box = bounds(other, masters)
                xs.append((box[0] + box[2]) / 2)
                ys.append((box[1] + box[3]) / 2)
    if not xs:
        return None
    return sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]


def check_sram_orientation(report, level, design, masters):
    srams = {name: c for name, c in macros_of(design, masters).items() if c.master.startswith("fakeram")}
    if not srams:
        raise CheckError(f"{design.path}: no SRAM macro")
    for name, component in sorted(srams.items()):
        master = masters[component.master]
        sides = pin_side(master)
        if sides != {"west"}:
            raise CheckError(f"{master.name} has pins on {sides}, not on its west edge alone")
        orient = ORIENT_NAMES.get(component.orient, component.orient)
        facing = WEST_EDGE_FACES.get(component.orient)
        centre = logic_centre(design, name, masters)
        box = bounds(component, masters)
        middle = (box[0] + box[2]) / 2
        if centre is None:
            report.item(f"{level}/orientation/{name}", False, f"{orient}, and no placed cell shares a net with it")
            continue
        toward = "east" if centre[0] > middle else "west"
        report.item(f"{level}/orientation/{name}", component.orient in ("N", "FN") and facing == toward,
                    f"{orient}, pins face {facing}, its logic lies {toward} (median x {centre[0]:.1f} um)")


def check_bank_orientation(report, design, masters, bank_lef):
    sides = pin_side(bank_lef)
    report.item("bank/abstract/pins_north", sides == {"north"}, f"signal pins of the abstract on {some(sorted(sides))}")
    for name in BANKS:
        component = design.components[name]
        wanted = "FS" if name == UPPER_BANK else "N"
        report.item(f"top/orientation/{name}", component.orient == wanted,
                    f"{ORIENT_NAMES.get(component.orient, component.orient)}, wanted {ORIENT_NAMES[wanted]}")


# =============================================================================
# Checks: routing layers
# =============================================================================

def check_layers(report, level, design, layers, settings, variable, limit, supply_layers=None, routed_design=None):
    """Settings, pins and supply of the level's layers. Signal wires are judged
    on the routed DEF where one is given; a placed DEF has none to judge."""
    env = environment(settings, variable)
    for key in ("MAX_ROUTING_LAYER", "MAX_CLOCK_LAYER"):
        value = env.get(key)
        report.item(f"settings/{level}/{key.lower()}",
                    value is not None and layer_level(value, layers) <= layer_level(limit, layers),
                    f"{variable} sets {key}={value}, highest allowed {limit}")
    top = layer_level(limit, layers)
    high_pins = [f"{p.name} on {p.layer}" for p in design.pins.values() if layer_level(p.layer, layers) > top]
    report.item(f"{level}/layers/pins", not high_pins,
                f"{len(design.pins)} signal pins up to {limit}" + (f", above: {some(high_pins)}" if high_pins else ""))
    wired = routed_design if routed_design is not None else design
    high_wires = [f"{name} on {sorted(used)}" for name, (_, used) in wired.nets.items()
                  if any(layer_level(layer, layers) > top for layer in used)]
    routed = sum(1 for _, used in wired.nets.values() if used)
    source = pathlib.Path(wired.path).name
    if routed == 0 and routed_design is None:
        report.na(f"{level}/layers/signal_wires",
                  f"{source} has no routed signal net; the routed DEF is judged with --routed-{level}-def")
    elif routed == 0:
        report.item(f"{level}/layers/signal_wires", False, f"{source} was given as routed and has no routed signal net")
    else:
        report.item(f"{level}/layers/signal_wires", not high_wires,
                    f"{source}: {routed} routed signal nets, none above {limit}" if not high_wires
                    else f"{source}: above {limit}: {some(high_wires)}")
    if supply_layers is not None:
        used = set().union(*design.special_layers.values()) if design.special_layers else set()
        missing = supply_layers - used
        report.item(f"{level}/layers/supply", not missing,
                    f"supply wires on {some(sorted(used, key=lambda l: layer_level(l, layers)), 12)}"
                    + (f", none on {some(sorted(missing))}" if missing else ""))
    else:
        used = set().union(*design.special_layers.values()) if design.special_layers else set()
        high = [layer for layer in used if layer_level(layer, layers) > top]
        report.item(f"{level}/layers/supply", not high, f"supply wires up to {limit}" if not high else f"on {high}")


def check_abstract_layers(report, bank_lef, layers, others):
    top = layer_level(BANK_MAX_LAYER, layers)
    used = set()
    for pin in bank_lef.pins.values():
        used |= pin.layers - others
    high = sorted(layer for layer in used if layer_level(layer, layers) > top)
    report.item("bank/abstract/layers", not high,
                f"pins and obstructions up to {BANK_MAX_LAYER}, M7 free for the top" if not high else f"above {BANK_MAX_LAYER}: {high}")


# =============================================================================
# Checks: scan
# =============================================================================

class Netlist:
    """Drivers and loads of a placed DEF, by instance pin."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, (connections, _) in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                component = design.components.get(inst)
                if component is None:
                    raise CheckError(f"{design.path}: net {net} names no component {inst}")
                master = masters.get(component.master)
                if master is None:
                    raise CheckError(f"{design.path}: no LEF for {component.master}")
                direction = master.pins.get(pin, MasterPin("", "", set(), [])).direction
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.design.components[inst].master].name

    def fanout_tree(self, net):
        """Nets reached from a net through buffers and pairs of inverters, with their polarity."""
        reached, queue = {net: True}, [net]
        while queue:
            current = queue.pop()
            for inst, pin in self.loads[current]:
                name = self.master(inst)
                if BUFFER.match(name) or INVERTER.match(name):
                    output = next((self.net_of.get((inst, p)) for p, mp in self.masters[name].pins.items()
                                   if mp.direction == "OUTPUT"), None)
                    if output and output not in reached:
                        reached[output] = reached[current] != bool(INVERTER.match(name))
                        queue.append(output)
        return reached

    def source(self, net):
        """The driver of a net behind buffers and inverters."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, pin = self.driver[net]
            if inst == "PIN":
                return inst, pin
            name = self.master(inst)
            if not (BUFFER.match(name) or INVERTER.match(name)):
                return inst, pin
            net = self.net_of.get((inst, "A"))
        return None


def check_scan(report, level, design, masters):
    netlist = Netlist(design, masters)
    port = design.pins.get("scan_en")
    if port is None:
        raise CheckError(f"{design.path}: no scan_en pin")
    tree = netlist.fanout_tree(port.net)
    enabled = {net for net, straight in tree.items() if straight}

    gates = [name for name, c in design.components.items() if CLOCK_GATE.match(c.master)]
    loose = [f"{name} ({netlist.net_of.get((name, 'SE'), 'open')})" for name in gates
             if netlist.net_of.get((name, "SE")) not in enabled]
    report.item(f"{level}/scan/clock_gates", not loose,
                f"{len(gates)} clock gates with SE on scan_en" + (f", not: {some(loose)}" if loose else ""))

    flops = [name for name, c in design.components.items() if SCAN_FLOP.match(c.master)]
    loose = [name for name in flops if netlist.net_of.get((name, "SE")) not in enabled]
    report.item(f"{level}/scan/flops", bool(flops) and not loose,
                f"{len(flops)} scan flops with SE on scan_en" + (f", not: {some(loose)}" if loose else ""))

    plain = sorted(name for name, c in design.components.items() if PLAIN_FLOP.match(c.master))
    unsynchronized = [name for name in plain if not SYNCHRONIZER.search(name)]
    report.item(f"{level}/scan/plain_flops", not unsynchronized,
                f"{len(plain)} flops without scan, all in synchronizers"
                if not unsynchronized else f"flops without scan outside synchronizers: {some(unsynchronized)}")

    check_chains(report, level, design, netlist, flops)


def check_chains(report, level, design, netlist, flops):
    own = [name for name in flops if netlist.source(netlist.net_of.get((name, "SI"))) == (name, "QN")]
    if len(own) == len(flops):
        report.item(f"{level}/scan/chains", False, f"not stitched: all {len(flops)} scan flops read their own QN on SI")
        return
    outputs = sorted((p for p in design.pins.values() if re.match(r"scan_out\[\d+\]$", p.name)),
                     key=lambda p: int(re.search(r"\d+", p.name).group()))
    lengths, faults, on_chains = {}, [], set()
    for pin in outputs:
        count, clocks, where = 0, set(), netlist.source(pin.net)
        while where is not None and where[0] != "PIN":
            inst, output = where
            name = netlist.master(inst)
            if not SCAN_FLOP.match(name):
                break
            count += 1
            on_chains.add(inst)
            clock = netlist.source(netlist.net_of.get((inst, "CLK")))
            clocks.add(clock_root(netlist, clock))
            where = netlist.source(netlist.net_of.get((inst, "SI")))
            if count > len(flops):
                faults.append(f"{pin.name} loops")
                break
        if where is None or where[0] != "PIN" or not where[1].startswith("scan_in"):
            if where is None or where[0] == "PIN" or not netlist.master(where[0]).startswith(("obf_bank",)):
                faults.append(f"{pin.name} does not reach a scan_in port")
        if count > CHAIN_MAX_FLOPS or len(clocks) > 1:
            faults.append(f"{pin.name}: {count} flops on {sorted(map(str, clocks))}")
        lengths[pin.name] = count
    unchained = [name for name in flops if name not in on_chains]
    longest = max(lengths.values(), default=0)
    report.item(f"{level}/scan/chains", not faults and not unchained,
                f"{len(outputs)} chains, longest {longest} flops (limit {CHAIN_MAX_FLOPS})"
                + (f", faults: {some(faults)}" if faults else "")
                + (f", {len(unchained)} flops on no chain: {some(unchained)}" if unchained else ""))


def clock_root(netlist, where):
    """The port or macro pin at the root of a flop's clock, through clock gates."""
    seen = 0
    while where is not None and where[0] != "PIN" and seen < 100:
        inst, _ = where
        if CLOCK_GATE.match(netlist.master(inst)):
            where = netlist.source(netlist.net_of.get((inst, "CLK")))
        else:
            break
        seen += 1
    return where


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules of obf and obf_bank")
    parser.add_argument("--top-def", required=True, help="placed top")
    parser.add_argument("--bank-def", required=True, help="placed bank")
    parser.add_argument("--bank-floorplan-def", required=True, help="bank at its floorplan, scan flops in")
    parser.add_argument("--bank-lef", required=True, help="the bank's abstract, as the top read it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--settings", nargs="+", required=True, help="make fragments of both levels")
    parser.add_argument("--routed-top-def", help="routed top, whose signal wires are judged in place of the placed one's")
    parser.add_argument("--routed-bank-def", help="routed bank, whose signal wires are judged in place of the placed one's")
    args = parser.parse_args()
    if (args.routed_top_def is None) != (args.routed_bank_def is None):
        parser.error("give both routed DEFs or neither")

    report = Report()
    try:
        masters, layers, others = {}, [], set()
        for path in args.lef:
            read_lef(path, masters, layers, others)
        bank_masters = {}
        read_lef(args.bank_lef, bank_masters, [])
        if "obf_bank" not in bank_masters:
            raise CheckError(f"{args.bank_lef} holds no obf_bank")
        masters.update(bank_masters)
        for name in (BANK_MAX_LAYER, TOP_MAX_LAYER, *TOP_SUPPLY_LAYERS):
            layer_level(name, layers)
        settings = read_settings(args.settings)
        top = Design(args.top_def)
        bank = Design(args.bank_def)
        bank_start = Design(args.bank_floorplan_def)
        if top.name != "obf" or bank.name != "obf_bank" or bank_start.name != "obf_bank":
            raise CheckError(f"designs are {top.name}, {bank.name} and {bank_start.name}, not obf and obf_bank")
        missing = [name for name in BANKS if name not in top.components]
        if missing:
            raise CheckError(f"{args.top_def} lacks {some(missing)}")
        routed_top = Design(args.routed_top_def) if args.routed_top_def else None
        routed_bank = Design(args.routed_bank_def) if args.routed_bank_def else None
        if (routed_top and routed_top.name != "obf") or (routed_bank and routed_bank.name != "obf_bank"):
            raise CheckError("the routed DEFs are not obf and obf_bank")

        check_bank_utilization(report, bank_start, masters, settings)
        check_channels(report, top, masters, settings)
        check_keepouts(report, "top", top, masters, float(setting(settings, "TOP_MACRO_HALO")))
        check_keepouts(report, "bank", bank, masters, float(setting(settings, "BANK_MACRO_HALO")))
        check_top_pins(report, top)
        check_bank_pins(report, bank)
        check_bank_orientation(report, top, masters, bank_masters["obf_bank"])
        check_sram_orientation(report, "top", top, masters)
        check_sram_orientation(report, "bank", bank, masters)
        check_scan(report, "top", top, masters)
        check_scan(report, "bank", bank, masters)
        check_layers(report, "top", top, layers, settings, "TOP_LAYER_ENV", TOP_MAX_LAYER, TOP_SUPPLY_LAYERS, routed_top)
        check_layers(report, "bank", bank, layers, settings, "BANK_LAYER_ENV", BANK_MAX_LAYER, routed_design=routed_bank)
        check_abstract_layers(report, bank_masters["obf_bank"], layers, others)
    except (CheckError, OSError, ValueError, KeyError, AttributeError, IndexError, StopIteration) as error:
        print(f"FAIL check: cannot run: {type(error).__name__}: {error}")
        print(report.counts(extra_failed=1))
        return 2
    print(report.counts())
    return 0 if report.ok() else 1


if __name__ == "__main__":
    sys.exit(main())
