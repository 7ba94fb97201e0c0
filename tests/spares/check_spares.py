#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell groups of one placed or routed level
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

# =============================================================================
# Group mix
# =============================================================================

MIX = {
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0":  "NOR2x1_ASAP7_75t_R",
    "nor2_1":  "NOR2x1_ASAP7_75t_R",
    "inv_0":   "INVx1_ASAP7_75t_R",
    "inv_1":   "INVx1_ASAP7_75t_R",
    "buf":     "BUFx2_ASAP7_75t_R",
    "aoi21":   "AOI21x1_ASAP7_75t_R",
    "oai21":   "OAI21x1_ASAP7_75t_R",
    "xor2":    "XOR2x1_ASAP7_75t_R",
    "flop":    "SDFHx1_ASAP7_75t_R",
    "tielo":   "TIELOx1_ASAP7_75t_R",
    "tiehi":   "TIEHIx1_ASAP7_75t_R",
}
REACH_KINDS = ("nand2", "nor2", "inv", "buf", "aoi21", "oai21", "xor2", "flop")
TIE_KINDS = ("tielo", "tiehi")
GATE_KINDS = tuple(kind for kind in MIX if kind not in TIE_KINDS + ("flop",))

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SCAN_IN = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")

PORT = "<port>"


class CheckError(Exception):
    """An input that cannot be read or understood."""


def read_text(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise CheckError(f"cannot read {path}")
    text = file.read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"{path} is empty")
    return text


def some(items, count=4):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# =============================================================================
# LEF
# =============================================================================

Master = collections.namedtuple("Master", "name cls width height pins buses")
MasterPin = collections.namedtuple("MasterPin", "direction use")


def read_lef(path, masters):
    lines = [line.split("#")[0].replace(";", " ").split() for line in read_text(path).splitlines()]
    index = 0
    found = 0
    while index < len(lines):
        words = lines[index]
        if words[:1] == ["MACRO"] and len(words) == 2:
            index = read_macro(lines, index + 1, words[1], masters, path)
            found += 1
        else:
            index += 1
    if found == 0 and not path.endswith("tech_1x_201209.lef"):
        raise CheckError(f"{path} holds no MACRO")


def read_macro(lines, index, name, masters, path):
    cls, size, pins = "", None, {}
    while index < len(lines):
        words = lines[index]
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["CLASS"]:
            cls = " ".join(words[1:])
        elif words[:1] == ["SIZE"] and len(words) >= 4:
            size = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"] and len(words) == 2:
            pin, direction, use = words[1], "", "SIGNAL"
            index += 1
            while index < len(lines) and lines[index][:2] != ["END", pin]:
                if lines[index][:1] == ["DIRECTION"]:
                    direction = lines[index][1]
                elif lines[index][:1] == ["USE"]:
                    use = lines[index][1]
                index += 1
            pins[pin] = MasterPin(direction, use)
        elif words[:1] == ["OBS"]:
            while index < len(lines) and lines[index] != ["END"]:
                index += 1
        index += 1
    if size is None:
        raise CheckError(f"{path}: macro {name} has no SIZE")

    # Bus pins such as scan_in[9] are listed most significant bit first, the
    # order in which a netlist's concatenation names them
    members = collections.defaultdict(list)
    for pin in pins:
        bit = BUS_BIT.match(pin)
        if bit:
            members[bit.group(1)].append((int(bit.group(2)), pin))
    buses = {bus: [pin for _, pin in sorted(bits, reverse=True)] for bus, bits in members.items()}
    masters[name] = Master(name, cls, size[0], size[1], pins, buses)
    return index + 1


def role(master):
    """What a master is for this check: macro, tap, filler, decap, tie or cell."""
    cls = master.cls.split()
    if not cls or cls[0] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macro"
    if cls[1:2] == ["WELLTAP"]:
        return "tap"

    # Physical-only cells such as end caps count with the fillers
    if cls[0] == "ENDCAP" or cls[1:2] in (["SPACER"], ["ANTENNACELL"]):
        return "decap" if master.name.startswith("DECAP") else "filler"
    if cls[1:2] in (["TIEHIGH"], ["TIELOW"]):
        return "tie"
    return "cell"


# =============================================================================
# DEF
# =============================================================================

Component = collections.namedtuple("Component", "master x y")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROTATED = {"E", "W", "FE", "FW"}


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    """Cell places of a DEF, with centres in microns. Spacers are only counted."""

    def __init__(self, path, masters):
        self.path = path
        text = read_text(path)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
        if not (design and units and start):
            raise CheckError(f"{path}: no DESIGN, UNITS or COMPONENTS")
        end = text.find("\nEND COMPONENTS", start.end())
        if end < 0:
            raise CheckError(f"{path}: COMPONENTS has no end")
        self.name = design.group(1)
        dbu = float(units.group(1))

        self.components = {}
        self.unplaced = []
        self.counts = collections.Counter()
        statements = 0
        for match in COMPONENT.finditer(text, start.end(), end):
            statements += 1
            name, master_name, rest = unescape_def(match.group(1)), match.group(2), match.group(3)
            master = masters.get(master_name)
            if master is None:
                raise CheckError(f"{path}: no LEF for {master_name} ({name})")
            kind = role(master)
            self.counts[kind] += 1
            if kind in ("filler", "decap"):
                continue
            place = PLACEMENT.search(rest)
            if place is None:
                self.unplaced.append(name)
                self.components[name] = Component(master_name, None, None)
                continue
            width, height = master.width, master.height
            if place.group(4) in ROTATED:
                width, height = height, width
            x = int(place.group(2)) / dbu + width / 2
            y = int(place.group(3)) / dbu + height / 2
            self.components[name] = Component(master_name, x, y)
        if statements != int(start.group(1)):
            raise CheckError(f"{path}: COMPONENTS declares {start.group(1)} and holds {statements}")

        # Signal pins, and the end of a whole file
        pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
        if pins is None or not re.search(r"^END DESIGN\s*$", text[-4096:], re.M):
            raise CheckError(f"{path}: no PINS section or no END DESIGN, so the file is not whole")
        statements = [statement for statement in pins.group(2).split(";") if statement.strip().startswith("-")]
        if len(statements) != int(pins.group(1)):
            raise CheckError(f"{path}: PINS declares {pins.group(1)} and holds {len(statements)}")
        self.pins = {unescape_def(statement.split()[1]) for statement in statements
                     if not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement)}


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|[A-Za-z_][\w$]*|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def plain(token):
    """An escaped identifier that needs no escape is the plain one."""
    return token[1:] if token.startswith("\\") and re.match(r"^[A-Za-z_][\w$]*$", token[1:]) else token


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = [plain(token) for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if token == "" or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected '{expected or 'more'}', found '{token}' "
                             f"after '{' '.join(self.tokens[max(0, self.position - 6):self.position])}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek():
            self.take("module")
            module = self.module()
            found[module.name] = module
        if not found:
            raise CheckError(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            elif re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word) and word not in ("reg", "supply0", "supply1", "tri"):
                self.instance(module, word)
            else:
                raise CheckError(f"{self.path}: statement '{word}' in {module.name} is not read")

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        if name == "#":
            raise CheckError(f"{self.path}: parameters on {cell} are not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        name = name[1:] if name.startswith("\\") else name
        if name in module.instances:
            raise CheckError(f"{self.path}: instance {name} twice")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = format(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]),
                            f"0{width}b") if not re.search(r"[xXzZ]", value) else "x" * int(width)
            return [f"'{digit}" for digit in digits[-int(width):]]
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token):
            raise CheckError(f"{self.path}: '{token}' in a connection is not read")
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{token}[{high}]"]


class Circuit:
    """Drivers and loads by net bit, for one flat module."""

    def __init__(self, module, masters, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.masters = masters
        self.conflicts = []

        # Assigned nets are one net, named by a constant where one is assigned
        parent = {}

        def root(net):
            while net in parent:
                net = parent[net]
            return net

        for target, source in module.assigns:
            a, b = root(target), root(source)
            if a == b:
                continue
            if a.startswith("'") and b.startswith("'"):
                raise CheckError(f"{path}: constants {a[1:]} and {b[1:]} assigned together")
            if a.startswith("'"):
                a, b = b, a
            parent[a] = b

        for name, direction in module.ports.items():
            for bit in module.bits(name):
                net = root(bit)
                if direction == "input":
                    self.drive(net, (PORT, bit))
                else:
                    self.loads[net].append((PORT, bit))

        for name, (cell, connections) in module.instances.items():
            master = masters.get(cell)
            if master is None:
                raise CheckError(f"{path}: no LEF for {cell} ({name})")
            self.cells[name] = cell
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in master.pins:
                    names = [pin]
                elif pin in master.buses:
                    names = master.buses[pin]
                else:
                    raise CheckError(f"{path}: {cell} has no pin {pin} ({name})")
                if len(names) != len(bits):
                    raise CheckError(f"{path}: {len(bits)} bits on {name} {pin} of {len(names)}")
                for member, bit in zip(names, bits):
                    if master.pins[member].use in ("POWER", "GROUND"):
                        continue
                    net = root(bit)
                    self.pins[(name, member)] = net
                    if net.startswith("'"):
                        continue
                    if master.pins[member].direction == "OUTPUT":
                        self.drive(net, (name, member))
                    else:
                        self.loads[net].append((name, member))

    def drive(self, net, where):
        if net in self.driver:
            self.conflicts.append(f"{net} by {self.driver[net][0]} and {where[0]}")
        self.driver[net] = where

    def repeater(self, inst):
        name = self.cells.get(inst, "")
        return bool(BUFFER.match(name) or INVERTER.match(name))

    def output(self, inst):
        master = self.masters[self.cells[inst]]
        return next((self.pins.get((inst, pin)) for pin, info in master.pins.items() if info.direction == "OUTPUT"), None)

    def input(self, inst):
        master = self.masters[self.cells[inst]]
        return next((self.pins.get((inst, pin)) for pin, info in master.pins.items()
                     if info.direction == "INPUT" and info.use not in ("POWER", "GROUND")), None)

    def fanout(self, net):
        """Loads of a net behind buffers and inverters."""
        found, stack, seen = [], [net], {net}
        while stack:
            for load in self.loads.get(stack.pop(), ()):
                if load[0] != PORT and self.repeater(load[0]):
                    output = self.output(load[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        stack.append(output)
                else:
                    found.append(load)
        return found

    def trace_back(self, net, through_gates):
        """The port or pin behind a net, through buffers, inverters and
        optionally clock gates, with the buffer and inverter counts."""
        buffers = inverters = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            where = self.driver.get(net)
            if where is None:
                return ("undriven", net), buffers, inverters
            inst, pin = where
            if inst == PORT:
                return where, buffers, inverters
            name = self.cells[inst]
            if BUFFER.match(name):
                buffers += 1
                net = self.input(inst)
            elif INVERTER.match(name):
                inverters += 1
                net = self.input(inst)
            elif through_gates and CLOCK_GATE.match(name) and pin == "GCLK":
                net = self.pins.get((inst, "CLK"))
            else:
                return where, buffers, inverters
        return ("loop" if net is not None else "open", net), buffers, inverters

    def scan_input(self, load):
        inst, pin = load
        if inst == PORT:
            return bool(SCAN_OUT.match(pin))
        master = self.masters[self.cells[inst]]
        if role(master) == "macro":
            return bool(SCAN_IN.match(pin))
        return bool(SCAN_FLOP.match(master.name)) and pin == "SI"


# =============================================================================
# Report
# =============================================================================

class Report:
    def __init__(self):
        self.failed = 0
        self.figures = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not ok

    def na(self, name, detail):
        print(f"N/A {name}: {detail}", flush=True)

    def figure(self, name, value):
        self.figures.append((name, value))

    def close(self):
        width = max((len(name) for name, _ in self.figures), default=0) + 2
        for name, value in self.figures:
            print(f"{name:<{width}}{value}")
        print(f"spares: {'PASS' if self.failed == 0 else 'FAIL'}")
        return 0 if self.failed == 0 else 1


# =============================================================================
# Groups
# =============================================================================

def find_groups(names, prefix):
    pattern = re.compile(rf"^{re.escape(prefix)}_g(\d{{3}})_(\w+)$")
    groups = collections.defaultdict(dict)
    for name in names:
        match = pattern.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    return groups


def check_groups(report, circuit, layout, groups, layout_groups, prefix, spare_report):
    netlist_spares = {name for cells in groups.values() for name in cells.values()}
    layout_spares = {name for cells in layout_groups.values() for name in cells.values()}
    spare_cells = len(netlist_spares | layout_spares)
    standard = sum(count for kind, count in layout.counts.items() if kind != "macro")
    base = standard - layout.counts["tap"] - layout.counts["filler"] - layout.counts["decap"] - len(layout_spares)
    share = 100.0 * spare_cells / base if base > 0 else 0.0
    report.figure("groups", len(groups))
    report.figure("spare_cells", spare_cells)
    report.figure("standard_cells", base)
    report.figure("spare_share_pct", f"{share:.2f}")

    # Count and numbering
    faults = []
    numbers = sorted(groups)
    gaps = [f"g{number:03d}" for number in range(numbers[-1] + 1) if number not in groups] if numbers else []
    if not numbers:
        faults.append(f"no {prefix}_gNNN cells in the netlist")
    if gaps:
        faults.append(f"groups missing from the numbering: {some(gaps)}")
    if spare_report:
        planned = re.search(r"^groups\s+(\d+)\s*$", read_text(spare_report), re.M)
        if planned is None:
            raise CheckError(f"{spare_report} gives no group count")
        if int(planned.group(1)) != len(groups):
            faults.append(f"{len(groups)} groups against {planned.group(1)} placed before global placement")
    report.item("groups", not faults,
                f"{len(groups)} groups" + (f" g000 to g{numbers[-1]:03d}" if numbers else "")
                + f", {spare_cells} spare cells, {share:.2f}% of {base} standard cells without taps, "
                f"fillers, decap and spares" + (f", {'; '.join(faults)}" if faults else ""))

    # Mix of each group
    faults = []
    for number in numbers:
        cells = groups[number]
        missing = [kind for kind in MIX if kind not in cells]
        extra = [kind for kind in cells if kind not in MIX]
        masters = [f"{cells[kind]} is {circuit.cells[cells[kind]]}" for kind in MIX
                   if kind in cells and circuit.cells[cells[kind]] != MIX[kind]]
        if missing or extra or masters:
            faults.append(f"g{number:03d}" + (f" lacks {'/'.join(missing)}" if missing else "")
                          + (f" has extra {'/'.join(extra)}" if extra else "")
                          + (f" {', '.join(masters)}" if masters else ""))
    if not numbers:
        report.item("groups/mix", False, "no groups to judge")
    else:
        report.item("groups/mix", not faults,
                    f"{len(MIX)} cells of the mix in each of {len(numbers)} groups" if not faults
                    else f"{len(faults)} groups off the mix: {some(faults, 6)}")

    # Netlist against DEF
    absent = sorted(netlist_spares - layout_spares)
    unlisted = sorted(layout_spares - netlist_spares)
    unplaced = sorted(name for name in netlist_spares & layout_spares if layout.components[name].x is None)
    moved = sorted(name for name in netlist_spares & layout_spares
                   if layout.components[name].master != circuit.cells[name])
    faults = ([f"not in the DEF: {some(absent)}"] if absent else []) \
        + ([f"not in the netlist: {some(unlisted)}"] if unlisted else []) \
        + ([f"unplaced: {some(unplaced)}"] if unplaced else []) \
        + ([f"other master in the DEF: {some(moved)}"] if moved else [])
    report.item("groups/placed", bool(netlist_spares) and not faults,
                f"{len(netlist_spares)} spare cells placed in the DEF" + (f", {'; '.join(faults)}" if faults else ""))


# =============================================================================
# Reach
# =============================================================================

class Grid:
    """Nearest point in Manhattan distance, by square bins searched in rings."""

    def __init__(self, points, size):
        self.size = size
        self.bins = collections.defaultdict(list)
        for point in points:
            self.bins[(int(point[0] // size), int(point[1] // size))].append(point)
        keys = list(self.bins)
        self.span = max((max(abs(i), abs(j)) for i, j in keys), default=0) + 2

    def nearest(self, x, y):
        best, found = None, None
        column, row = int(x // self.size), int(y // self.size)
        for ring in range(0, 2 * self.span + abs(column) + abs(row) + 2):
            if best is not None and best <= (ring - 1) * self.size:
                break
            for i in range(column - ring, column + ring + 1):
                for j in ((row - ring, row + ring) if abs(i - column) != ring else range(row - ring, row + ring + 1)):
                    for point in self.bins.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if best is None or distance < best:
                            best, found = distance, point
        return best, found


def check_reach(report, layout, roles, groups, limit):
    spare_names = {name for cells in groups.values() for name in cells.values()}
    cells = [(name, c.x, c.y) for name, c in layout.components.items()
             if name not in spare_names and roles[c.master] == "cell"]
    unplaced = [name for name, x, _ in cells if x is None]
    placed = [cell for cell in cells if cell[1] is not None]

    for kind in REACH_KINDS:
        points = [(layout.components[name].x, layout.components[name].y, name)
                  for cells_of_group in groups.values() for sub, name in cells_of_group.items()
                  if re.sub(r"_\d+$", "", sub) == kind and name in layout.components
                  and layout.components[name].x is not None]
        if not points or not placed:
            report.item(f"reach/{kind}", False, f"{len(points)} placed spares and {len(placed)} placed cells to judge")
            report.figure(f"reach_um_{kind}", "none")
            continue
        grid = Grid(points, 10.0)
        worst, worst_cell, worst_spare = -1.0, None, None
        for name, x, y in placed:
            distance, point = grid.nearest(x, y)
            if distance > worst:
                worst, worst_cell, worst_spare = distance, (name, x, y), point
        ok = worst <= limit and not unplaced
        name, x, y = worst_cell
        report.item(f"reach/{kind}", ok,
                    f"{worst:.2f} um (limit {limit:g}) from {name} at ({x:.2f}, {y:.2f}) to {worst_spare[2]}, "
                    f"{len(placed)} cells, {len(points)} spares"
                    + (f", {len(unplaced)} cells unplaced: {some(unplaced)}" if unplaced else ""))
        report.figure(f"reach_um_{kind}", f"{worst:.2f}")


# =============================================================================
# Ties and loads
# =============================================================================

def check_ties(report, circuit, groups):
    judged, faults = 0, []
    for _, cells in sorted(groups.items()):
        ties = {cells[kind] for kind in TIE_KINDS if kind in cells}
        for kind, name in sorted(cells.items()):
            if kind not in GATE_KINDS and kind != "flop":
                continue
            master = circuit.masters[circuit.cells[name]]
            inputs = ["D"] if kind == "flop" else [pin for pin, info in master.pins.items()
                                                  if info.direction == "INPUT" and info.use not in ("POWER", "GROUND")]
            for pin in inputs:
                judged += 1
                net = circuit.pins.get((name, pin))
                if net is None:
                    faults.append(f"{name} {pin} open")
                    continue
                if net.startswith("'"):
                    faults.append(f"{name} {pin} on constant {net[1:]}")
                    continue
                driver = circuit.driver.get(net)
                if driver is None or driver[0] not in ties:
                    faults.append(f"{name} {pin} on {net} driven by {driver[0] if driver else 'nothing'}")
    report.item("ties", judged > 0 and not faults,
                "no spare inputs to judge" if not judged
                else f"{judged} spare inputs on their own group's tie" if not faults
                else f"{len(faults)} of {judged} spare inputs off their group's tie: {some(faults, 6)}")


def check_loads(report, circuit, groups):
    judged, faults = 0, []
    for cells in groups.values():
        for kind, name in sorted(cells.items()):
            if kind in GATE_KINDS or kind == "tiehi":
                net = circuit.output(name)
                judged += 1
                if net is not None and circuit.loads.get(net):
                    faults.append(f"{name} drives {some(f'{i} {p}' for i, p in circuit.loads[net])}")
            elif kind == "flop":
                net = circuit.pins.get((name, "QN"))
                judged += 1
                if net is None:
                    continue
                other = [f"{inst} {pin}" for inst, pin in circuit.fanout(net) if not circuit.scan_input((inst, pin))]
                if other:
                    faults.append(f"{name} QN reaches {some(other)}")
    report.item("loads", judged > 0 and not faults,
                "no spare outputs to judge" if not judged
                else f"{judged} spare outputs unloaded or on scan inputs only" if not faults
                else f"{len(faults)} spare outputs loaded: {some(faults, 6)}")


# =============================================================================
# Flops
# =============================================================================

def check_flops(report, circuit, groups, clock, scan_enable, stage):
    flops = [cells["flop"] for _, cells in sorted(groups.items()) if "flop" in cells]
    off_clock, sinks, off_enable, depths = [], 0, [], []
    for name in flops:
        root, buffers, inverters = circuit.trace_back(circuit.pins.get((name, "CLK")), through_gates=True)
        if root != (PORT, clock) or inverters % 2:
            off_clock.append(f"{name} from {root[1] if root[0] == PORT else ' '.join(map(str, root))}"
                             + (f" through {inverters} inverters" if inverters % 2 else ""))
        depths.append(buffers + inverters)
        if buffers + inverters > 0:
            sinks += 1
        root, _, inverters = circuit.trace_back(circuit.pins.get((name, "SE")), through_gates=False)
        if root != (PORT, scan_enable) or inverters % 2:
            off_enable.append(f"{name} from {root[1] if root[0] == PORT else ' '.join(map(str, root))}")
    if not flops:
        for item in ("flops/clock", "flops/clock_tree", "flops/scan_enable"):
            report.item(item, False, "no spare flops to judge")
        return
    report.item("flops/clock", not off_clock,
                f"{len(flops)} spare flops clocked from port {clock}" if not off_clock
                else f"{len(off_clock)} of {len(flops)} spare flops not clocked from {clock}: {some(off_clock)}")
    if stage == "placed":
        report.na("flops/clock_tree", "placed stage, the clock tree is not yet built")
    else:
        shallow = [name for name, depth in zip(flops, depths) if depth == 0]
        report.item("flops/clock_tree", not shallow,
                    f"{sinks} spare flops on the clock tree, {min(depths)} to {max(depths)} buffers deep"
                    if not shallow else f"{len(shallow)} spare flops straight on the port: {some(shallow)}")
    report.item("flops/scan_enable", not off_enable,
                f"{len(flops)} spare flops enabled from port {scan_enable}" if not off_enable
                else f"{len(off_enable)} spare flops not on {scan_enable}: {some(off_enable)}")


# =============================================================================
# Chains
# =============================================================================

def read_macro_chains(entries):
    """Chains of lower levels, from their own reports: master to
    {scan_in bit: (scan_out bit, flops)}."""
    chains = {}
    for entry in entries:
        master, separator, path = entry.partition("=")
        if not separator:
            raise CheckError(f"--macro-chains {entry} is not MASTER=REPORT")
        found = re.findall(r"^chain\s+(\S+)\s+(\S+)\s+(\d+)\s*$", read_text(path), re.M)
        if not found or not re.search(r"^spares: (PASS|FAIL)$", read_text(path), re.M):
            raise CheckError(f"{path} is not a whole report of this check")
        chains[master] = {start: (end, int(flops)) for start, end, flops in found}
    return chains


def check_chains(report, circuit, groups, module, macro_chains, max_chain):
    spare_flops = {cells["flop"] for cells in groups.values() if "flop" in cells}
    scan_flops = {name for name, cell in circuit.cells.items() if SCAN_FLOP.match(cell)}
    starts = [bit for name, direction in module.ports.items() if direction == "input" and SCAN_IN.match(name)
              for bit in module.bits(name)]
    starts.sort(key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    on_chain, lengths, faults = {}, [], []

    for start in starts:
        net, flops, spares, end, crossings = start, 0, 0, None, 0
        while True:
            sinks = [load for load in circuit.fanout(net) if circuit.scan_input(load)]
            if len(sinks) != 1:
                faults.append(f"{start} {'stops' if not sinks else 'branches'} at net {net}"
                              + (f" to {some(f'{i} {p}' for i, p in sinks)}" if sinks else ""))
                break
            inst, pin = sinks[0]
            if inst == PORT:
                end = pin
                break
            master = circuit.cells[inst]
            if role(circuit.masters[master]) == "macro":
                known = macro_chains.get(master, {}).get(pin)
                if known is None:
                    faults.append(f"{start} enters {inst} {pin}, whose chain is not given")
                    break
                net = circuit.pins.get((inst, known[0]))
                flops += known[1]
                crossings += 1
                if net is None:
                    faults.append(f"{start} leaves {inst} {known[0]}, which is open")
                    break
                continue
            if inst in on_chain:
                faults.append(f"{start} meets {inst} of {on_chain[inst]} again")
                break
            on_chain[inst] = start
            flops += 1
            spares += inst in spare_flops
            net = circuit.pins.get((inst, "QN"))
            if net is None:
                faults.append(f"{start} stops at {inst}, whose QN is open")
                break
        lengths.append((start, end or "none", flops, spares, crossings))

    off_spares = sorted(spare_flops - set(on_chain))
    off_flops = sorted(scan_flops - spare_flops - set(on_chain))
    long_chains = [f"{start} {flops}" for start, _, flops, _, _ in lengths if flops > max_chain]
    if not starts:
        faults.append("no scan_in port")
    if off_spares:
        faults.append(f"{len(off_spares)} spare flops on no chain: {some(off_spares)}")
    if off_flops:
        faults.append(f"{len(off_flops)} other scan flops on no chain: {some(off_flops)}")
    if long_chains:
        faults.append(f"over {max_chain} flops: {some(long_chains)}")
    longest = max((flops for _, _, flops, _, _ in lengths), default=0)
    crossings = sum(crossing for *_, crossing in lengths)
    report.item("chains", not faults,
                f"{len(starts)} chains, longest {longest} flops (limit {max_chain}), "
                f"{len(spare_flops) - len(off_spares)} of {len(spare_flops)} spare flops on them"
                + (f", {crossings} passes through macros" if crossings else "")
                + (f", {'; '.join(faults)}" if faults else ""))
    report.figure("chains", len(starts))
    report.figure("max_chain", longest)
    return lengths


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="spare cell groups of one level")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog of the same stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--reach-um", type=float, default=20.0, help="largest distance to a spare of each kind")
    parser.add_argument("--max-chain", type=int, default=600, help="most flops on a scan chain")
    parser.add_argument("--prefix", default="spare", help="group name prefix")
    parser.add_argument("--spare-report", help="report of the group placement, for the planned count")
    parser.add_argument("--macro-chains", action="append", default=[], metavar="MASTER=REPORT",
                        help="a lower level's report of this check, for chains through its macros")
    args = parser.parse_args()

    report = Report()
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        roles = {name: role(master) for name, master in masters.items()}
        macro_chains = read_macro_chains(args.macro_chains)

        layout = Layout(args.def_path, masters)
        modules = Parser(args.netlist).modules()
        if layout.name not in modules:
            raise CheckError(f"{args.netlist} has no module {layout.name}")
        module = modules[layout.name]
        circuit = Circuit(module, masters, args.netlist)
        report.figure("level", layout.name)
        report.figure("stage", args.stage)

        # Netlist against layout
        logic = {name for name, cell in circuit.cells.items() if roles[cell] not in ("filler", "decap")}
        absent = sorted(name for name in logic if name not in layout.components)
        unlisted = sorted(name for name in layout.components if name not in circuit.cells)
        other = sorted(name for name in logic if name in layout.components
                       and layout.components[name].master != circuit.cells[name])
        ports = {bit for name in module.ports for bit in module.bits(name)}
        pins = sorted(ports ^ layout.pins)
        faults = ([f"{len(absent)} instances not in the DEF: {some(absent)}"] if absent else []) \
            + ([f"{len(unlisted)} components not in the netlist: {some(unlisted)}"] if unlisted else []) \
            + ([f"{len(other)} on other masters: {some(other)}"] if other else []) \
            + ([f"{len(pins)} ports in only one of the two: {some(pins)}"] if pins else []) \
            + ([f"{len(circuit.conflicts)} nets with two drivers: {some(circuit.conflicts)}"] if circuit.conflicts else [])
        report.item("netlist", not faults, f"{len(logic)} instances and {len(ports)} port bits match the DEF"
                    + (f", {'; '.join(faults)}" if faults else ""))

        groups = find_groups(circuit.cells, args.prefix)
        layout_groups = find_groups(layout.components, args.prefix)
        check_groups(report, circuit, layout, groups, layout_groups, args.prefix, args.spare_report)
        check_reach(report, layout, roles, layout_groups, args.reach_um)
        check_ties(report, circuit, groups)
        check_loads(report, circuit, groups)
        check_flops(report, circuit, groups, args.clock, args.scan_enable, args.stage)
        lengths = check_chains(report, circuit, groups, module, macro_chains, args.max_chain)
    # Any fault of the inputs or of this script fails the level
    except Exception as error:
        print(f"FAIL check: cannot run: {type(error).__name__}: {error}")
        print("spares: FAIL")
        return 1

    # Chains as a level above reads them
    for start, end, flops, _, _ in lengths:
        print(f"chain {start} {end} {flops}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
