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

Master = collections.namedtuple("Master", "name cls width height pins buses ports")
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
    cls, size, pins, ports = "", None, {}, {}
    while index < len(lines):
        words = lines[index]
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["CLASS"]:
            cls = " ".join(words[1:])
        elif words[:1] == ["SIZE"] and len(words) >= 4:
            size = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"] and len(words) == 2:
            pin, direction, use, layer = words[1], "", "SIGNAL", None
            ports[pin] = []
            index += 1
            while index < len(lines) and lines[index][:2] != ["END", pin]:
                if lines[index][:1] == ["DIRECTION"]:
                    direction = lines[index][1]
                elif lines[index][:1] == ["USE"]:
                    use = lines[index][1]
                elif lines[index][:1] == ["LAYER"]:
                    layer = lines[index][1]
                elif lines[index][:1] == ["RECT"] and layer:
                    numbers = [word for word in lines[index][1:] if word != "MASK"][-4:]
                    ports[pin].append((layer, *sorted_rect(*map(float, numbers))))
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
    masters[name] = Master(name, cls, size[0], size[1], pins, buses, ports)
    return index + 1


def sorted_rect(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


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
    """Cell places of a DEF, with centres in microns. Spacers are only counted.
    With connections, also every component's place as written, the net of
    every pin, and the routes of the nets whose names start with route_prefix."""

    def __init__(self, path, masters, connections=False, route_prefix=None):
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
        self.dbu = int(units.group(1))

        self.components = {}
        self.unplaced = []
        self.counts = collections.Counter()
        self.places = {}
        statements = 0
        for match in COMPONENT.finditer(text, start.end(), end):
            statements += 1
            name, master_name, rest = unescape_def(match.group(1)), match.group(2), match.group(3)
            master = masters.get(master_name)
            if master is None:
                raise CheckError(f"{path}: no LEF for {master_name} ({name})")
            kind = role(master)
            self.counts[kind] += 1
            place = PLACEMENT.search(rest)
            if connections:
                self.places[name] = (master_name,) + (place.groups() if place else ("UNPLACED",))
            if kind in ("filler", "decap"):
                continue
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

        self.pin_net, self.net_pins, self.routes = {}, {}, {}
        if connections:
            self.read_nets(text, route_prefix)

    def read_nets(self, text, route_prefix):
        vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        self.via_text = vias.group(1) if vias else ""
        start = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
        end = text.find("\nEND NETS", start.end()) if start else -1
        if end < 0:
            raise CheckError(f"{self.path}: no whole NETS section")
        statements = 0
        for statement in text[start.end():end].split(";"):
            if not statement.strip():
                continue
            head = re.match(r"\s*-\s+(\S+)(.*?)(?=\s\+\s|$)", statement, re.S)
            if head is None:
                raise CheckError(f"{self.path}: net statement '{statement.strip()[:60]}' is not read")
            statements += 1
            net = unescape_def(head.group(1))
            pins = [(unescape_def(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
            self.net_pins[net] = pins
            for pin in pins:
                self.pin_net[pin] = net
            if route_prefix and net.startswith(route_prefix):
                self.routes[net] = statement[head.end():]
        if statements != int(start.group(1)):
            raise CheckError(f"{self.path}: NETS declares {start.group(1)} and holds {statements}")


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
        self.parent = parent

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

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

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

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}", flush=True)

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


def logic_cells(layout, roles, groups):
    spare_names = {name for cells in groups.values() for name in cells.values()}
    return [(name, c.x, c.y) for name, c in layout.components.items()
            if name not in spare_names and roles[c.master] == "cell"]


def spare_points(layout, groups, kind, left_out=frozenset()):
    return [(layout.components[name].x, layout.components[name].y, name)
            for cells_of_group in groups.values() for sub, name in cells_of_group.items()
            if re.sub(r"_\d+$", "", sub) == kind and name in layout.components
            and layout.components[name].x is not None and name not in left_out]


def worst_reach(points, placed):
    grid = Grid(points, 10.0)
    worst, worst_cell, worst_spare = -1.0, None, None
    for name, x, y in placed:
        distance, point = grid.nearest(x, y)
        if distance > worst:
            worst, worst_cell, worst_spare = distance, (name, x, y), point
    return worst, worst_cell, worst_spare


def check_reach(report, layout, roles, groups, limit):
    cells = logic_cells(layout, roles, groups)
    unplaced = [name for name, x, _ in cells if x is None]
    placed = [cell for cell in cells if cell[1] is not None]

    for kind in REACH_KINDS:
        points = spare_points(layout, groups, kind)
        if not points or not placed:
            report.item(f"reach/{kind}", False, f"{len(points)} placed spares and {len(placed)} placed cells to judge")
            report.figure(f"reach_um_{kind}", "none")
            continue
        worst, worst_cell, worst_spare = worst_reach(points, placed)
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

def check_ties(report, circuit, groups, used=None):
    judged, faults = 0, []
    for _, cells in sorted(groups.items()):
        ties = {cells[kind] for kind in TIE_KINDS if kind in cells}
        for kind, name in sorted(cells.items()):
            if (kind not in GATE_KINDS and kind != "flop") or name in (used or ()):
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
    spare = "spare inputs" if used is None else "inputs of unused spares"
    report.item("ties", judged > 0 and not faults,
                f"no {spare} to judge" if not judged
                else f"{judged} {spare} on their own group's tie" if not faults
                else f"{len(faults)} of {judged} {spare} off their group's tie: {some(faults, 6)}")


def check_loads(report, circuit, groups, used=None):
    judged, faults = 0, []
    for cells in groups.values():
        for kind, name in sorted(cells.items()):
            if name in (used or ()):
                continue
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
    spare = "spare outputs" if used is None else "outputs of unused spares"
    report.item("loads", judged > 0 and not faults,
                f"no {spare} to judge" if not judged
                else f"{judged} {spare} unloaded or on scan inputs only" if not faults
                else f"{len(faults)} {spare} loaded: {some(faults, 6)}")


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
# Changed level
# =============================================================================

Change = collections.namedtuple("Change", "cell pin before after line")


def read_changes(path):
    lines = read_text(path).splitlines()
    if [word.strip() for word in lines[0].split("\t")] != ["cell", "pin", "net_before", "net_after"]:
        raise CheckError(f"{path}: the header is not cell, pin, net_before and net_after")
    changes = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            raise CheckError(f"{path} line {number}: not four tab-separated fields")
        changes.append(Change(*map(unescape_def, fields), number))
    return changes


def normal(net):
    """A netlist net by its DEF name: an escaped name loses its backslash."""
    return net[1:] if net and net.startswith("\\") else net


def netlist_net(circuit, name):
    for key in (name, "\\" + name):
        if key in circuit.driver or key in circuit.loads or key in circuit.parent:
            return circuit.root(key)
    return name


def signal_pins(master, direction=None):
    return [pin for pin, info in master.pins.items() if info.use not in ("POWER", "GROUND")
            and (direction is None or info.direction == direction)]


def check_changes(report, changes, circuit, layout, base, groups):
    masters = circuit.masters
    spare_of = {name: (number, kind) for number, cells in groups.items() for kind, name in cells.items()}
    listed = {(change.cell, change.pin): change for change in changes}

    # List and used cells
    faults = []
    if not changes:
        faults.append("no rows")
    twice = [f"{cell} {pin}" for (cell, pin), count in
             collections.Counter((change.cell, change.pin) for change in changes).items() if count > 1]
    if twice:
        faults.append(f"pins listed twice: {some(twice)}")
    for change in changes:
        if change.cell not in circuit.cells:
            faults.append(f"line {change.line}: no instance {change.cell} in the netlist")
        elif change.pin not in signal_pins(masters[circuit.cells[change.cell]]):
            faults.append(f"line {change.line}: {circuit.cells[change.cell]} has no signal pin {change.pin}")
        if change.before == change.after:
            faults.append(f"line {change.line}: {change.cell} {change.pin} stays on {change.after}")

    # A spare is used when a row names it, or when it drives a net that a
    # row connects to, as a gate whose inputs stay tied would
    used = {change.cell for change in changes if change.cell in spare_of}
    for change in changes:
        driver = circuit.driver.get(netlist_net(circuit, change.after))
        if driver and driver[0] in spare_of and spare_of[driver[0]][1] != "tielo":
            used.add(driver[0])
    by_group = collections.defaultdict(list)
    for name in used:
        by_group[spare_of[name][0]].append(spare_of[name][1])
    summary = "; ".join(f"g{number:03d} {' '.join(sorted(kinds))}" for number, kinds in sorted(by_group.items()))
    report.item("changes/list", not faults,
                f"{len(changes)} pin connections, {len(used)} used spares in {len(by_group)} groups"
                + (f" ({summary})" if summary else "") + (f", {'; '.join(faults)}" if faults else ""))
    report.figure("changed_pins", len(changes))
    report.figure("used_spares", len(used))
    report.figure("used_groups", " ".join(f"g{number:03d}" for number in sorted(by_group)) or "none")

    # Listed pins on their new nets in both views, and on their old ones before
    faults = []
    for change in changes:
        pin = (change.cell, change.pin)
        net = circuit.pins.get(pin)
        if net is None or (normal(net) != change.after and net != netlist_net(circuit, change.after)):
            faults.append(f"{change.cell} {change.pin} on {normal(net) if net else 'nothing'} in the netlist")
        if layout.pin_net.get(pin) != change.after:
            faults.append(f"{change.cell} {change.pin} on {layout.pin_net.get(pin, 'nothing')} in the DEF")
        if base.pin_net.get(pin) != change.before:
            faults.append(f"{change.cell} {change.pin} was on {base.pin_net.get(pin, 'nothing')}, not {change.before}")
    off = {" ".join(fault.split()[:2]) for fault in faults}
    report.item("changes/listed", bool(changes) and not faults,
                f"{len(changes)} listed pins on net_after in the netlist and DEF, and on net_before before"
                if not faults else f"{len(off)} listed pins off their nets: {some(faults, 6)}")

    # Pins of spares that the list leaves alone
    used_faults, unused_faults, used_judged, unused_judged = [], [], 0, 0
    for name, (number, kind) in sorted(spare_of.items()):
        if name not in circuit.cells:
            continue
        master = masters[circuit.cells[name]]
        pins = signal_pins(master, "INPUT") if name in used else signal_pins(master)
        tie = circuit.pins.get((groups[number].get("tielo"), "L"))
        for pin in pins:
            if (name, pin) in listed:
                continue
            before, after = base.pin_net.get((name, pin)), layout.pin_net.get((name, pin))
            net = circuit.pins.get((name, pin))
            fault = None
            if after != before:
                fault = f"{name} {pin} on {after or 'nothing'}, was on {before or 'nothing'}"
            elif net is None or normal(net) != after:
                fault = f"{name} {pin} on {normal(net) if net else 'nothing'} in the netlist, {after} in the DEF"
            elif name in used and (kind != "flop" or pin == "D") and net != tie:
                fault = f"{name} {pin} on {normal(net)}, not on the group's tie"
            if name in used:
                used_judged += 1
                used_faults += [fault] if fault else []
            else:
                unused_judged += 1
                unused_faults += [fault] if fault else []
    report.item("changes/used_inputs", not used_faults,
                f"{used_judged} unlisted inputs of used spares as before, gate inputs on their group's tie"
                if not used_faults
                else f"{len(used_faults)} unlisted inputs of used spares changed: {some(used_faults, 6)}")
    report.item("changes/unused", unused_judged > 0 and not unused_faults,
                f"{unused_judged} pins of unused spares on the nets they were on" if not unused_faults
                else f"{len(unused_faults)} pins of unused spares changed: {some(unused_faults, 6)}")

    # Every other connection of the level
    faults = sorted(f"{inst} {pin} on {layout.pin_net.get((inst, pin), 'nothing')}, was on "
                    f"{base.pin_net.get((inst, pin), 'nothing')}"
                    for inst, pin in set(base.pin_net) | set(layout.pin_net)
                    if inst not in spare_of and (inst, pin) not in listed
                    and base.pin_net.get((inst, pin)) != layout.pin_net.get((inst, pin)))
    others = sum(1 for inst, _ in layout.pin_net if inst not in spare_of)
    report.item("changes/unlisted", not faults,
                f"{others} other pin connections as before" if not faults
                else f"{len(faults)} pin connections changed that the list does not give: {some(faults, 6)}")

    # Cells in place, with the same masters
    absent = ("absent",)
    moved = sorted(f"{name} {' '.join(base.places.get(name, absent))} now {' '.join(layout.places.get(name, absent))}"
                   for name in set(base.places) | set(layout.places) if base.places.get(name) != layout.places.get(name))
    loose = sorted(name for name in spare_of if layout.places.get(name, ("", ""))[1] != "FIXED")
    spares_moved = [line for line in moved if line.split()[0] in spare_of]
    report.item("changes/cells", not moved and not loose,
                f"{len(layout.places)} components as before, {len(spare_of)} spares among them fixed in place"
                if not moved and not loose else
                f"{len(moved)} components added, removed, moved or resized ({len(spares_moved)} spares): "
                f"{some(moved, 4)}" + (f"; spares not fixed: {some(loose)}" if loose else ""))
    return used


# =============================================================================
# Tie routes
# =============================================================================

class Technology:
    """Routing layers, bottom first, with their widths, and the vias of the
    LEFs and of the DEF, as shapes in DEF units."""

    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layers, self.width, self.vias = [], {}, {}
        for path in paths:
            self.read_lef(path)
        if not self.layers:
            raise CheckError("no routing layer in the LEFs")

    def read_lef(self, path):
        lines = [line.split("#")[0].replace(";", " ").split() for line in read_text(path).splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index]
            block = words[0] if words[:1] in (["LAYER"], ["VIA"], ["MACRO"], ["VIARULE"], ["SITE"]) else None
            if words == ["PROPERTYDEFINITIONS"]:
                block, words = "PROPERTYDEFINITIONS", ["PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS"]
            if block is None or len(words) < 2:
                index += 1
                continue
            end = index + 1
            while end < len(lines) and lines[end][:2] != ["END", words[1]]:
                end += 1
            if end == len(lines):
                raise CheckError(f"{path}: {block} {words[1]} has no end")
            body = lines[index + 1:end]
            if block == "LAYER" and ["TYPE", "ROUTING"] in [line[:2] for line in body]:
                self.layers.append(words[1])
                width = next((line[1] for line in body if line[:1] == ["WIDTH"]), "0")
                self.width[words[1]] = round(float(width) * self.dbu)
            elif block == "VIA":
                shapes, layer = [], None
                for line in body:
                    if line[:1] == ["LAYER"]:
                        layer = line[1]
                    elif line[:1] == ["RECT"] and layer:
                        shapes.append((layer, *sorted_rect(*(round(float(value) * self.dbu) for value in line[-4:]))))
                    elif line[:1] == ["POLYGON"]:
                        raise CheckError(f"{path}: via {words[1]} has a polygon, which is not read")
                self.vias[words[1]] = shapes
            index = end + 1

    def read_def_vias(self, text, path):
        for statement in text.split(";"):
            parts = [part.replace("(", " ").replace(")", " ").split() for part in statement.split("+")]
            if len(parts[0]) < 2 or parts[0][0] != "-":
                continue
            name, value, shapes = parts[0][1], {}, []
            for words in parts[1:]:
                if words[:1] == ["RECT"]:
                    shapes.append((words[1], *sorted_rect(*map(int, words[2:6]))))
                elif words[:1] == ["POLYGON"]:
                    raise CheckError(f"{path}: via {name} has a polygon, which is not read")
                elif words:
                    value[words[0]] = words[1:]
            if "VIARULE" in value:
                cut_x, cut_y = map(int, value["CUTSIZE"][:2])
                bottom, _, top = value["LAYERS"][:3]
                space_x, space_y = map(int, value["CUTSPACING"][:2])
                enclosure = list(map(int, value["ENCLOSURE"][:4]))
                rows, columns = map(int, value.get("ROWCOL", ["1", "1"])[:2])
                origin_x, origin_y = map(int, value.get("ORIGIN", ["0", "0"])[:2])
                offset = list(map(int, value.get("OFFSET", ["0", "0", "0", "0"])[:4]))
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                        (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    x, y = origin_x + shift_x, origin_y + shift_y
                    shapes.append((layer, round(x - half_x - enclose_x), round(y - half_y - enclose_y),
                                   round(x + half_x + enclose_x), round(y + half_y + enclose_y)))
            self.vias[name] = shapes

    def via_layers(self, name):
        return [layer for layer in self.layers if any(shape[0] == layer for shape in self.vias[name])]


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def route_elements(text, technology):
    """Metal of one net's route: elements, each a list of (layer, x1, y1, x2,
    y2), and the pairs of elements that follow each other along a path."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    elements, joins = [], []
    layer = point = last = None
    routing = False

    def add(shapes):
        elements.append(shapes)
        if last is not None:
            joins.append((last, len(elements) - 1))
        return len(elements) - 1

    def coordinates(index):
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) < 2:
            raise CheckError(f"route point '{' '.join(tokens[index:close + 1])}' is not read")
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        return (x, y), values, close + 1

    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER") if index + 1 < len(tokens) else False
            if routing:
                layer, point, last = tokens[index + 2], None, None
                index += 3
            else:
                index += 2
        elif not routing:
            index += 1
        elif token == "NEW":
            layer, point, last = tokens[index + 1], None, None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            new, _, index = coordinates(index)
            if point is not None:
                half = technology.width.get(layer, 0) // 2
                last = add([(layer, min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                             max(point[0], new[0]) + half, max(point[1], new[1]) + half)])
            point = new
        elif token == "RECT":
            _, values, index = coordinates(index + 1)
            dx1, dy1, dx2, dy2 = map(int, values[:4])
            last = add([(layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                         point[0] + max(dx1, dx2), point[1] + max(dy1, dy2))])
        elif token == "VIRTUAL":
            point, _, index = coordinates(index + 1)
        elif token in technology.vias and point is not None:
            orient = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else None
            turned = orient in ("E", "W", "FE", "FW")
            shapes = [(name, point[0] + (y1 if turned else x1), point[1] + (x1 if turned else y1),
                       point[0] + (y2 if turned else x2), point[1] + (x2 if turned else y2))
                      for name, x1, y1, x2, y2 in technology.vias[token]]
            last = add(shapes)
            layers = technology.via_layers(token)
            if len(layers) != 2 or layer not in layers:
                raise CheckError(f"via {token} does not join {layer} to another routing layer")
            layer = layers[1] if layer == layers[0] else layers[0]
            index += 2 if orient else 1
        else:
            raise CheckError(f"route token '{token}' is not read")
    return elements, joins


def pin_shapes(layout, masters, inst, pin):
    place = layout.places.get(inst)
    if place is None or len(place) < 5:
        raise CheckError(f"{inst} is not placed in {layout.path}")
    master = masters[place[0]]
    x, y, orient = int(place[2]), int(place[3]), place[4]
    width, height = round(master.width * layout.dbu), round(master.height * layout.dbu)
    shapes = []
    for layer, *corners in master.ports.get(pin, []):
        x1, y1, x2, y2 = (round(value * layout.dbu) for value in corners)
        if orient == "N":
            rect = (x1, y1, x2, y2)
        elif orient == "S":
            rect = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            rect = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            rect = (x1, height - y2, x2, height - y1)
        else:
            raise CheckError(f"{inst} is placed {orient}, which the tie route check does not turn")
        shapes.append((layer, rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
    if not shapes:
        raise CheckError(f"{place[0]} pin {pin} has no shape in the LEF")
    return shapes


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def check_tie_routes(report, circuit, layout, technology, groups, used):
    masters = circuit.masters
    used_groups = sorted(number for number, cells in groups.items() if used & set(cells.values()))
    faults, nets, judged = [], 0, 0
    for number, cells in sorted(groups.items()):
        tielo = cells.get("tielo")
        tie = circuit.pins.get((tielo, "L"))
        if tie is None:
            faults.append(f"g{number:03d} has no tie net")
            continue
        net = normal(tie)
        expected = {(tielo, "L")} | set(circuit.loads.get(tie, []))
        pins = set(layout.net_pins.get(net, []))
        if pins != expected:
            faults.append(f"{net} holds {some(sorted(' '.join(pin) for pin in pins ^ expected))} "
                          f"in only one of the DEF and the netlist")
        route = layout.routes.get(net)
        if not route or not route.strip():
            faults.append(f"{net} has no route")
            continue
        elements, joins = route_elements(route, technology)
        nets += 1
        judged += len(pins)

        # Pieces of metal joined along paths and where they touch
        parent = list(range(len(elements)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in joins:
            parent[find(first)] = find(second)
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if find(first) != find(second) and touch(elements[first], elements[second]):
                    parent[find(first)] = find(second)

        # A pin joins the pieces that land on it
        landings = {}
        for pin in sorted(pins):
            shapes = pin_shapes(layout, masters, *pin)
            landings[pin] = [index for index, element in enumerate(elements) if touch(element, shapes)]
            for index in landings[pin][1:]:
                parent[find(index)] = find(landings[pin][0])
        unreached = [" ".join(pin) for pin, landing in landings.items() if not landing]
        pieces = collections.defaultdict(list)
        for pin, landing in landings.items():
            if landing:
                pieces[find(landing[0])].append(" ".join(pin))
        if unreached:
            faults.append(f"{net} reaches no metal of {some(unreached)}")
        if len(pieces) > 1:
            faults.append(f"{net} is in {len(pieces)} pieces: "
                          + " | ".join(some(members, 2) for members in pieces.values()))

        # Metal on a pin of the group that the net does not hold
        for kind, name in sorted(cells.items()):
            for pin in signal_pins(masters[circuit.cells[name]]):
                if (name, pin) not in pins and any(touch(element, pin_shapes(layout, masters, name, pin))
                                                   for element in elements):
                    faults.append(f"{net} touches {name} {pin}")
    report.item("changes/tie_routes", nets > 0 and not faults,
                f"{nets} tie nets reach their {judged} tied pins in one piece and touch no other pin of their "
                f"groups, used groups {' '.join(f'g{number:03d}' for number in used_groups) or 'none'} among them"
                if not faults else f"{len(faults)} tie route faults: {some(faults, 6)}")


def report_reach_after(report, layout, roles, groups, used, limit):
    placed = [cell for cell in logic_cells(layout, roles, groups) if cell[1] is not None]
    for kind in REACH_KINDS:
        points = spare_points(layout, groups, kind, used)
        if not points or not placed:
            report.note(f"reach_after/{kind}", f"{len(points)} unused spares and {len(placed)} placed cells")
            report.figure(f"reach_after_um_{kind}", "none")
            continue
        worst, (name, x, y), spare = worst_reach(points, placed)
        report.note(f"reach_after/{kind}", f"{worst:.2f} um from {name} at ({x:.2f}, {y:.2f}) to {spare[2]}, "
                    f"{len(points)} unused spares" + (f", beyond {limit:g} um" if worst > limit else ""))
        report.figure(f"reach_after_um_{kind}", f"{worst:.2f}")
    report.note("reach_after", f"reported and not held, since a change that uses every cell of a kind in a group "
                f"(the only aoi21, say) can leave a point beyond {limit:g} um")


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
    parser.add_argument("--changes", help="pin connections of a metal-only change (cell, pin, net_before, net_after)")
    parser.add_argument("--base-def", help="routed DEF of the level before the change, with --changes")
    args = parser.parse_args()

    report = Report()
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        roles = {name: role(master) for name, master in masters.items()}
        macro_chains = read_macro_chains(args.macro_chains)

        # A changed level is judged against the level before the change
        changes, base, used = None, None, None
        if args.changes:
            if not args.base_def or args.stage != "routed":
                raise CheckError("--changes needs --base-def and the routed stage")
            changes = read_changes(args.changes)
            base = Layout(args.base_def, masters, connections=True)

        layout = Layout(args.def_path, masters, connections=changes is not None, route_prefix=f"{args.prefix}_g")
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
        if changes is not None:
            used = check_changes(report, changes, circuit, layout, base, groups)
            technology = Technology(args.lef, layout.dbu)
            technology.read_def_vias(layout.via_text, args.def_path)
            check_tie_routes(report, circuit, layout, technology, groups, used)
        check_reach(report, layout, roles, layout_groups, args.reach_um)
        check_ties(report, circuit, groups, used)
        check_loads(report, circuit, groups, used)
        check_flops(report, circuit, groups, args.clock, args.scan_enable, args.stage)
        lengths = check_chains(report, circuit, groups, module, macro_chains, args.max_chain)
        if changes is not None:
            report_reach_after(report, layout, roles, layout_groups, used, args.reach_um)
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
