#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain trace and shift result check
# =============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def index_loads(self):
        for number, (_, _, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((number, pin, position))


class Parser:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.path = path
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if token == "" or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek():
            self.take("module")
            module = self.module()
            found[module.name] = module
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
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.instances.append(("$assign", f"assign{len(module.instances)}", {"A": source, "Y": target}))
            else:
                self.instance(module, word)
        module.index_loads()
        return module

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
                break

    def instance(self, module, cell):
        name = self.take()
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
        module.instances.append((cell, name, pins))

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
            width = int(token.split("'")[0])
            return [f"'{token}"] * width
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token):
            raise NetlistError(f"{self.path}: unexpected '{token}' in a connection")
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


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# =============================================================================
# Chain trace
# =============================================================================

class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.memo = {}

    def scan_flops(self, module_name):
        total = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                total += self.scan_flops(cell)
            elif SCAN_FLOP.match(cell):
                total += 1
        return total

    def port_bit(self, module, pin, position):
        child = self.modules[module]
        return child.bits(pin)[position]

    # Elements that a net reaches through buffers and inverters: scan inputs
    # of flops and of child blocks, and scan output ports.
    def next_elements(self, module, net):
        found = []
        pending = [(net, 0, 0)]
        visited = set()
        while pending:
            current, inversions, depth = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            match = BIT.match(current)
            if match and match.group(1) == self.scan_out and module.ports.get(self.scan_out) == "output":
                found.append(("port", inversions, current))
            for number, pin, position in module.loads.get(current, []):
                cell, name, pins = module.instances[number]
                if cell in self.modules:
                    if pin == self.scan_in:
                        found.append(("block", inversions, (number, self.port_bit(cell, pin, position))))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", inversions, number))
                elif (cell == "$assign" or BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    if depth >= 32:
                        raise ChainError(f"more than 32 buffers behind net {net}")
                    output = pins.get("Y", [])
                    if cell == "$assign":
                        output = output[position:position + 1]
                    step = 1 if INVERTER.match(cell) else 0
                    for bit in output:
                        pending.append((bit, inversions + step, depth + 1))
        return found

    # Follows one chain from a scan input bit to a scan output bit:
    # (flops, inversions, output bit)
    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        flops = 0
        inversions = 0
        seen = set()
        net = start
        while True:
            found = self.next_elements(module, net)
            if not found:
                raise ChainError(f"open after {flops} flops: net {net} in {module_name} reaches no scan input or scan output")
            if len(found) > 1:
                raise ChainError(f"fork after {flops} flops: net {net} in {module_name} reaches {len(found)} scan inputs or outputs")
            kind, steps, item = found[0]
            inversions += steps
            if kind == "port":
                result = (flops, inversions, item)
                break
            if item in seen:
                raise ChainError(f"loop after {flops} flops in {module_name}")
            seen.add(item)
            cell, name, pins = module.instances[item] if kind == "flop" else module.instances[item[0]]
            if kind == "flop":
                flops += 1
                inversions += 1
                outputs = pins.get("QN", [])
                if len(outputs) != 1:
                    raise ChainError(f"scan flop {name} in {module_name} drives no QN net")
                net = outputs[0]
                continue
            try:
                child_flops, child_inversions, child_end = self.trace(cell, item[1])
            except ChainError as error:
                raise ChainError(f"after {flops} flops, in {name} from {item[1]}: {error}")
            if BIT.match(child_end).group(2) != BIT.match(item[1]).group(2):
                raise ChainError(f"{name} {item[1]} leaves at {child_end}")
            flops += child_flops
            inversions += child_inversions
            child = self.modules[cell]
            position = child.bits(self.scan_out).index(child_end)
            net = pins[self.scan_out][position]
        self.memo[key] = result
        return result


def trace_command(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in top.ports:
            raise NetlistError(f"{arguments.top} has no port {port}")
    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
    chains = len(top.bits(arguments.scan_in))

    lines = [f"# scan flops {tracer.scan_flops(arguments.top)}",
             f"# {'chain':>5}  {'flops':>6}  {'inversions':>10}  result"]
    failed = 0
    for chain in range(chains):
        start = f"{arguments.scan_in}[{chain}]"
        try:
            flops, inversions, end = tracer.trace(arguments.top, start)
            if end != f"{arguments.scan_out}[{chain}]":
                raise ChainError(f"leaves at {end}")
            if flops == 0:
                raise ChainError("holds no flop")
            lines.append(f"  {chain:>5}  {flops:>6}  {inversions:>10}  traced")
        except ChainError as error:
            failed += 1
            lines.append(f"  {chain:>5}  {'-':>6}  {'-':>10}  {error}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan: {chains} chains in {arguments.top}, {chains - failed} traced, {failed} not")


# =============================================================================
# Stimulus
# =============================================================================
# Each chain gets a walking one, a pseudo-random sequence longer than the
# longest allowed chain, and zeros that flush it out. The sequences come from
# a 31-bit LFSR started at a different state for each chain, so that a chain
# that shows another chain's pattern fails.

def read_chains(path):
    chains = []
    total = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# scan flops "):
                total = int(line.split()[-1])
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 3)
            if len(fields) < 4 or int(fields[0]) != len(chains):
                raise NetlistError(f"{path}: unreadable line '{line.rstrip()}'")
            known = fields[1] != "-"
            chains.append({"flops": int(fields[1]) if known else None,
                           "inversions": int(fields[2]) if known else None,
                           "note": fields[3].strip()})
    if not chains or total is None:
        raise NetlistError(f"{path}: no chains or no count of scan flops")
    return chains, total


MARGIN = 40


def sequences(count, limit):
    walk = [0] * 4 + [1] + [0] * (limit + 3)
    random_length = limit + MARGIN
    flush = [0] * (limit + MARGIN)
    result = []
    for chain in range(count):
        state = (0x2545F491 * (chain + 1)) & 0x7FFFFFFF or 1
        bits = []
        for _ in range(random_length):
            feedback = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | feedback) & 0x7FFFFFFF
            bits.append(feedback)
        result.append(walk + bits + flush)
    return result


def stimulus_command(arguments):
    chains, _ = read_chains(arguments.chains)
    patterns = sequences(len(chains), arguments.limit)
    cycles = len(patterns[0])
    with open(arguments.out, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    print(cycles)


# =============================================================================
# Shift result
# =============================================================================
# The testbench samples scan_out before it drives each cycle's scan_in, so a
# chain of n flops shows the bit driven in cycle t at cycle t + n, inverted
# once for every scan flop and inverter on the way.

def read_response(path, chains, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if not lines or lines[0] != f"chains {chains} cycles {cycles}":
        raise NetlistError(f"{path}: header '{lines[0] if lines else ''}' does not match {chains} chains and {cycles} cycles")
    if lines[-1] != "end" or len(lines) != cycles + 2:
        raise NetlistError(f"{path}: {len(lines) - 2} of {cycles} cycles recorded")
    rows = lines[1:-1]
    for row in rows:
        if len(row) != chains:
            raise NetlistError(f"{path}: a line of {len(row)} bits for {chains} chains")
    return [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]


def mismatch(driven, seen, delay, inversion):
    for cycle in range(delay, len(seen)):
        if seen[cycle] != str(driven[cycle - delay] ^ inversion):
            return cycle
    return None


def measured_delay(driven, seen, longest):
    for delay in range(1, longest + 1):
        for inversion in (0, 1):
            if mismatch(driven, seen, delay, inversion) is None:
                return delay, inversion
    return None


def compare_command(arguments):
    chains, total = read_chains(arguments.chains)
    patterns = sequences(len(chains), arguments.limit)
    cycles = len(patterns[0])
    response = read_response(arguments.response, len(chains), cycles)
    longest = arguments.limit + MARGIN

    lines = [f"{'chain':>5}  {'traced':>6}  {'shifted':>7}  result"]
    passed = 0
    failed = 0
    for chain, entry in enumerate(chains):
        driven = patterns[chain]
        seen = response[chain]
        found = measured_delay(driven, seen, longest)
        shifted = f"{found[0]}" if found else "-"
        if entry["flops"] is None:
            verdict = f"FAIL unknown length: {entry['note']}"
        elif entry["flops"] > arguments.limit:
            verdict = f"FAIL {entry['flops']} flops, over {arguments.limit}"
        else:
            cycle = mismatch(driven, seen, entry["flops"], entry["inversions"] % 2)
            if cycle is None:
                verdict = "pass"
            else:
                verdict = f"FAIL cycle {cycle}: scan_out {seen[cycle]}, expected {driven[cycle - entry['flops']] ^ entry['inversions'] % 2}"
        if verdict == "pass":
            passed += 1
        else:
            failed += 1
        traced = "-" if entry["flops"] is None else str(entry["flops"])
        lines.append(f"{chain:>5}  {traced:>6}  {shifted:>7}  {verdict}")

    # Every scan flop must be on a chain.
    stitched = sum(entry["flops"] for entry in chains if entry["flops"] is not None)
    if failed == 0 and stitched != total:
        failed += 1
        lines.append(f"FAIL {total - stitched} of {total} scan flops on no chain")

    lines.append(f"scan: {passed} passed, {failed} failed")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if "FAIL" in line or line.startswith("scan:"):
            print(line)
    return 1 if failed else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--scan-in", default="scan_in")
    trace.add_argument("--scan-out", default="scan_out")
    trace.add_argument("--out", required=True)
    trace.add_argument("netlist", nargs="+")

    for name in ("stimulus", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--chains", required=True)
        command.add_argument("--limit", type=int, default=600)
        command.add_argument("--out", required=True)
        if name == "compare":
            command.add_argument("--response", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            trace_command(arguments)
            return 0
        if arguments.command == "stimulus":
            stimulus_command(arguments)
            return 0
        return compare_command(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
