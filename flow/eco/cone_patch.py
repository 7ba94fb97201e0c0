#!/usr/bin/env python3
# =============================================================================
# cone_patch.py : changed register cones as a patch of the routed base
# =============================================================================

import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
MODULE = re.compile(r"\bmodule\b.*?\bendmodule\b", re.S)
FAMILY = re.compile(r"^(.*?)x(?:p?\d+)(?:p\d+)?f?_ASAP7_75t_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")

# Register inputs that the patch leaves alone: the tree and the chains
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_(out|in|en)\b")


# =============================================================================
# Cell library
# =============================================================================

class Library:
    """Pin directions and output functions of the cells, from Liberty."""

    def __init__(self, paths):
        self.direction = {}
        self.function = {}
        self.sequential = set()
        self.tables = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)
        self.combinational = {cell for cell, pin in self.function} - self.sequential

    def read(self, handle):
        cell = pin = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*(ff|latch|clock_gating_integrated_cell|memory)\b", line)
            if match and cell:
                self.sequential.add(cell)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                self.direction[(cell, pin)] = match.group(1).upper()
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                self.function[(cell, pin)] = match.group(1)

    def table(self, master, pin, inputs, nets):
        """The nets that a function reads and its rows, once a cell, pin and pattern of ties."""
        function = self.function[(master, pin)]
        used = [item for item in inputs if re.search(rf"\b{item}\b", function)]
        distinct = list(dict.fromkeys(nets[item] for item in used))
        pattern = tuple(distinct.index(nets[item]) for item in used)
        key = (master, pin, tuple(used), pattern)
        if key not in self.tables:
            self.tables[key] = truth_rows(function, used, pattern, len(distinct))
        return distinct, self.tables[key]

    def is_output(self, master, pin):
        return self.direction.get((master, pin.split("[")[0])) == "OUTPUT"

    def is_sequential(self, master):
        return master in self.sequential or master not in self.combinational


def truth_rows(expression, inputs, pattern, width):
    """Rows over the distinct nets (strings of 0 and 1) for which the function is 1. A net
    that drives several pins of the cell is one variable."""
    rows = []
    for value in range(1 << width):
        levels = [(value >> (width - 1 - index)) & 1 for index in range(width)]
        bits = {name: levels[pattern[index]] for index, name in enumerate(inputs)}
        if Expression(expression, bits).value():
            rows.append("".join(str(level) for level in levels))
    return rows


class Expression:
    """Liberty function: ! (or a trailing '), ^, * or juxtaposition, +."""

    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*+^'|&])")

    def __init__(self, text, bits):
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.bits = bits

    def value(self):
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"unparsed function at token {self.position}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        result = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            result |= self.parse_xor()
        return result

    def parse_xor(self):
        result = self.parse_and()
        while self.peek() == "^":
            self.take()
            result ^= self.parse_and()
        return result

    def parse_and(self):
        result = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            result &= self.parse_not()
        return result

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return 1 - self.parse_not()
        result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = 1 - result
        return result

    def parse_atom(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return result
        if token in ("0", "1"):
            return int(token)
        if token not in self.bits:
            raise ValueError(f"unknown input {token}")
        return self.bits[token]


# =============================================================================
# Netlists
# =============================================================================

class Netlist:
    def __init__(self, path, library, prefix="n"):
        self.prefix = prefix
        text = open(path).read()
        module = MODULE.search(text)
        if not module:
            sys.exit(f"cone_patch: no module in {path}")
        body = module.group(0)
        self.library = library
        self.inputs, self.outputs = set(), set()
        for kind, msb, lsb, names in PORT_DECLARATION.findall(body):
            for name in (word.strip() for word in names.split(",")):
                if msb == "":
                    bits = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)

        # Pins of each instance bit by bit, and the driver of each net
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            self.master[name] = master
            for pin, expression in CONNECTION.findall(connections):
                nets = split_nets(expression)
                if len(nets) == 1:
                    bits = [(pin, nets[0])]
                else:
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                for bit_pin, net in bits:
                    if net == "":
                        continue
                    self.pins[name][bit_pin] = net
                    if library.is_output(master, bit_pin):
                        self.driver[net] = (name, bit_pin)

    def is_sequential(self, name):
        return self.library.is_sequential(self.master[name])

    def is_physical(self, name):
        return not self.pins.get(name)

    def input_pins(self, name):
        return sorted(pin for pin in self.pins[name] if not self.library.is_output(self.master[name], pin))

    def leaf(self, net):
        """The shared name of a net that both netlists see alike, or None."""
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_sequential(name):
                return f"q:{register_key(name)}:{pin}"
            return None
        if net in self.inputs:
            return f"p:{net}"
        return f"u:{self.prefix}:{net}"

    def endpoints(self):
        """Register, gate and macro inputs and output ports, with the net that drives each."""
        result = {}
        for name in self.master:
            if not self.is_sequential(name) or self.is_physical(name):
                continue
            for pin in self.input_pins(name):
                if pin.split("[")[0] in CLOCK_PINS | SCAN_PINS:
                    continue
                result[("pin", register_key(name), pin)] = self.pins[name][pin]
        for port in sorted(self.outputs):
            if not SCAN_PORTS.match(port):
                result[("port", port, "")] = port
        return result

    def node(self, net):
        leaf = self.leaf(net)
        return leaf if leaf else f"{self.prefix}:{net}"

    def logic(self):
        """Gates between registers, macros and ports: output node, input nodes and the
        input rows for which the output is 1."""
        gates = []
        for name, master in self.master.items():
            if self.is_sequential(name) or self.is_physical(name):
                continue
            inputs = self.input_pins(name)
            for pin, net in self.pins[name].items():
                if not self.library.is_output(master, pin):
                    continue
                if (master, pin) not in self.library.function:
                    sys.exit(f"cone_patch: no function for {master} pin {pin}")
                used, rows = self.library.table(master, pin, inputs, self.pins[name])
                gates.append((self.node(net), [self.node(item) for item in used], rows))
        return gates


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip().lstrip("\\") for item in expression[1:-1].split(",")]
    return [expression.lstrip("\\")]


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def cell_family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


# =============================================================================
# Equivalent nets
# =============================================================================

def topological(gates):
    """Gates ordered so that every input comes before its loads."""
    driver = {gate[0]: gate for gate in gates}
    done = set()
    order = []
    for gate in gates:
        stack = [gate[0]]
        while stack:
            node = stack[-1]
            if node in done or node not in driver:
                done.add(node)
                stack.pop()
                continue
            pending = [item for item in driver[node][1] if item not in done and item in driver]
            if pending:
                stack.extend(pending)
                continue
            done.add(node)
            order.append(driver[node])
            stack.pop()
    return order


def simulate(gates, leaves, width):
    """Bit-parallel values of every node, from the leaves' random words."""
    full = (1 << width) - 1
    values = dict(leaves)
    for node, inputs, rows in topological(gates):
        words = []
        for item in inputs:
            if item not in values:
                values[item] = leaves.setdefault(item, random_word(item, width))
            words.append(values[item])
        result = 0
        for row in rows:
            term = full
            for character, word in zip(row, words):
                term &= word if character == "1" else full ^ word
            result |= term
        values[node] = result
    return values


def random_word(name, width):
    return random.Random(name).getrandbits(width)


def prove_pairs(abc, work, gates, pairs, conflicts):
    """The pairs of nodes that a SAT sweep proves equal, from one miter of both netlists."""
    path = os.path.join(work, "miter.blif")
    result_path = os.path.join(work, "miter_swept.blif")
    names = set()
    for node, inputs, rows in gates:
        names.update(inputs)
    driven = {gate[0] for gate in gates}
    leaves = sorted(name for name in names | {item for pair in pairs for item in pair} if name not in driven)
    with open(path, "w") as out:
        out.write(".model miter\n.inputs " + " ".join(leaves) + "\n")
        out.write(".outputs " + " ".join(f"x{index}" for index in range(len(pairs))) + "\n")
        for node, inputs, rows in gates:
            out.write(".names " + " ".join(inputs + [node]) + "\n")
            out.write("".join(f"{row} 1\n" if inputs else "1\n" for row in rows))
        for index, (one, other) in enumerate(pairs):
            out.write(f".names {one} {other} x{index}\n10 1\n01 1\n")
        out.write(".end\n")
    command = f"read_blif {path}; strash; fraig -C {conflicts}; write_blif {result_path}"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(result_path):
        sys.exit(f"cone_patch: the sweep of the miter failed\n{result.stdout}{result.stderr}")

    # A miter output that the sweep reduced to constant 0 is a proven pair
    proven = set()
    lines = open(result_path).read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == ".names" and re.fullmatch(r"x\d+", words[1]):
            if index + 1 < len(lines) and lines[index + 1].strip() == "0":
                proven.add(int(words[1][1:]))
    return {pairs[index] for index in proven}


# =============================================================================
# Patch
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cones of the changed registers, as a patch for the routed base.")
    parser.add_argument("--layout", required=True, help="netlist of the base's routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, whose SAT sweep proves the pairs")
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--words", type=int, default=32, help="64-bit words of random simulation")
    parser.add_argument("--candidates", type=int, default=8, help="nets of the base tried for each new net")
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--out", required=True, help="patch, one Tcl list a line")
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.layout, library, "b")
    new = Netlist(args.new, library, "n")
    os.makedirs(args.work, exist_ok=True)

    # Random simulation of both netlists, leaves shared by name
    base_gates = base.logic()
    new_gates = new.logic()
    leaves = {}
    values = simulate(base_gates, leaves, args.words * 64)
    values.update(simulate(new_gates, leaves, args.words * 64))

    # Signals of the base that a new gate may read, by simulated value: gate
    # outputs outside the clock tree, gates before buffers, then leaves
    usable = collections.defaultdict(list)
    for net, (name, pin) in sorted(base.driver.items(), key=lambda item: (
            cell_family(base.master[item[1][0]]) in ("BUF", "HB1", "HB2", "HB3", "HB4"), item[0])):
        if base.is_sequential(name) or name.startswith("clkbuf"):
            continue
        usable[values[base.node(net)]].append(base.node(net))
    for leaf in sorted(leaves):
        usable[values[leaf]].append(leaf)

    # Candidate pairs: every endpoint, and each net of the change with a few
    # signals of the base that simulate alike
    base_ends = base.endpoints()
    new_ends = new.endpoints()
    pairs = set()
    for key, net in new_ends.items():
        if key in base_ends:
            one, other = base.node(base_ends[key]), new.node(net)
            if one != other and values[one] == values[other]:
                pairs.add((one, other))
    for node, inputs, rows in new_gates:
        for candidate in usable.get(values[node], [])[:args.candidates]:
            pairs.add((candidate, node))
    proven = prove_pairs(args.abc, args.work, base_gates + new_gates, sorted(pairs), args.conflicts)
    rank = {node: index for nodes in usable.values() for index, node in enumerate(nodes)}
    equal = collections.defaultdict(list)
    for one, other in sorted(proven, key=lambda pair: rank.get(pair[0], len(rank))):
        if one in rank:
            equal[other].append(one)

    # Loads on each signal of the base and of the change, so that new loads
    # are shared out over the copies of a signal that the base already has
    load_count = collections.Counter()
    for netlist, gates in ((base, base_gates), (new, new_gates)):
        for node, inputs, rows in gates:
            load_count.update(inputs)
        for key, net in netlist.endpoints().items():
            load_count[netlist.node(net)] += 1

    def same(base_net, new_net):
        one, other = base.node(base_net), new.node(new_net)
        return one == other or (one, other) in proven

    # Registers by name in the base and the change
    base_registers = {register_key(n): n for n in base.master if base.is_sequential(n) and not base.is_physical(n)}
    new_registers = {register_key(n): n for n in new.master if new.is_sequential(n) and not new.is_physical(n)}
    layout_registers = base_registers
    added_registers = sorted(set(new_registers) - set(base_registers))
    removed_registers = sorted(set(base_registers) - set(new_registers))
    changed = sorted(key for key, net in new_ends.items() if key not in base_ends or not same(base_ends[key], net))

    def base_reference(node):
        kind, rest = node.split(":", 1)
        if kind == "b":
            return ["pin", *base.driver[rest]]
        if kind == "q":
            key, pin = rest.rsplit(":", 1)
            return ["pin", layout_registers[key], pin]
        if kind == "p":
            return ["port", rest]
        sys.exit(f"cone_patch: no signal of the routed base for {node}")

    cells = {}
    nets = {}

    def reference(net):
        """The routed base's signal for a net of the change, or a new net."""
        if net in nets:
            return nets[net]
        if net not in new.driver:
            if net not in new.inputs:
                sys.exit(f"cone_patch: net {net} of the change has no driver")
            nets[net] = ["port", net]
            return nets[net]
        name, pin = new.driver[net]
        if new.is_sequential(name):
            key = register_key(name)
            nets[net] = ["pin", layout_registers.get(key, f"eco_{key}"), pin]
            return nets[net]
        matches = equal.get(new.node(net))
        if matches:
            match = min(matches, key=lambda node: load_count[node])
            load_count[match] += load_count[new.node(net)]
            nets[net] = base_reference(match)
            return nets[net]
        nets[net] = ["new", f"eco_net_{len(nets)}"]
        cells[name] = f"eco_cell_{len(cells)}"
        for input_pin in new.input_pins(name):
            reference(new.pins[name][input_pin])
        return nets[net]

    for kind, key, pin in changed:
        if kind == "port":
            reference(key)
        else:
            reference(new.pins[new_registers[key]][pin])

    # New registers with the root of their clock, cells with their
    # connections, then the endpoints that move and the registers that go
    lines = []
    for key in added_registers:
        register = new_registers[key]
        lines.append(tcl_list("register", f"eco_{key}", new.master[register], clock_root(new, register)))
        for pin, net in sorted(new.pins[register].items()):
            if library.is_output(new.master[register], pin) and nets.get(net, [""])[0] == "new":
                lines.append(tcl_list("output", f"eco_{key}", pin, nets[net][1]))
    for name, eco_name in sorted(cells.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        lines.append(tcl_list("cell", eco_name, new.master[name]))
        for pin, net in sorted(new.pins[name].items()):
            if library.is_output(new.master[name], pin):
                if nets.get(net, [""])[0] == "new":
                    lines.append(tcl_list("output", eco_name, pin, nets[net][1]))
            else:
                lines.append(tcl_list("input", eco_name, pin, *reference(net)))
    for kind, key, pin in changed:
        if kind == "port":
            lines.append(tcl_list("port", key, *reference(key)))
        else:
            target = layout_registers.get(key, f"eco_{key}")
            lines.append(tcl_list("endpoint", target, pin, *reference(new.pins[new_registers[key]][pin])))
    for key in removed_registers:
        lines.append(tcl_list("remove", layout_registers[key]))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    registers = sorted({key for kind, key, pin in changed if kind == "pin"})
    print(f"cone_patch: {len(proven)} of {len(pairs)} candidate pairs proven equal")
    print(f"cone_patch: {len(changed)} endpoints changed on {len(registers)} registers and macros, "
          f"{sum(1 for kind, *_ in changed if kind == 'port')} ports")
    print(f"cone_patch: {len(cells)} cells to add, {len(added_registers)} registers added, "
          f"{len(removed_registers)} removed")
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", key) for key in registers)
    for name, count in sorted(groups.items()):
        print(f"cone_patch: changed {count:5d} {name}")
    return 0


def clock_root(netlist, register):
    """The clock gate or port behind a register's clock pin, through buffers."""
    net = netlist.pins[register].get("CLK", "")
    for _ in range(50):
        if net not in netlist.driver:
            return net
        name, pin = netlist.driver[net]
        if netlist.is_sequential(name):
            return name
        inputs = netlist.input_pins(name)
        if len(inputs) != 1:
            return name
        net = netlist.pins[name][inputs[0]]
    sys.exit(f"cone_patch: no clock root for {register}")


def tcl_list(*words):
    for word in words:
        if re.search(r"[{}\\\s]", word):
            sys.exit(f"cone_patch: name {word!r} cannot be written as a Tcl word")
    return " ".join("{" + word + "}" for word in words)


if __name__ == "__main__":
    sys.exit(main())
