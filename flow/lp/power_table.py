#!/usr/bin/env python3
# =============================================================================
# power_table.py : power by class and unit from sign-off runs
# =============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

CLASSES = ["clock buffer", "clock gate", "flop", "logic", "macro", "spare"]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def fail(message):
    sys.exit(f"power_table: {message}")


# =============================================================================
# Readers
# =============================================================================

def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {name: figures[name] for name in FIGURES}


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no per-instance report {path}")
    instances = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            instances[fields[0]] = (fields[1], float(fields[5]))
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def unescape(name):
    return name.replace("\\", "").strip()


def read_netlist(run):
    """Connections of every instance: {instance: {pin: [nets]}}."""
    path = run / "layout" / "final.v"
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    connections = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for part in body.split(";"):
        part = part.strip()
        if not part or part.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = statement.match(part)
        if not match:
            fail(f"{path}: unparsed statement {part[:80]!r}")
        instance = unescape(match.group(2))
        pins = {}
        for name, expression in pin.findall(match.group(3) + " "):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [unescape(x) for x in expression.strip("{}").split(",")]
            else:
                nets = [unescape(expression)] if expression else []
            pins[name] = [net for net in nets if net and not re.match(r"\d+'b", net)]
        connections[instance] = pins
    return connections


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = line_form.match(line)
        if not match:
            fail(f"{path}: unparsed line {line[:80]!r}")
        activity[unescape(match.group(1))] = float(match.group(2))
    return activity


# =============================================================================
# Classes and units
# =============================================================================

def clock_network(connections, roots):
    """Cells that carry a clock: buffers and inverters, and clock gates."""
    sinks = collections.defaultdict(list)
    drivers = {}
    for instance, pins in connections.items():
        for name, nets in pins.items():
            for net in nets:
                if name in OUTPUT_PINS:
                    drivers[net] = instance
                else:
                    sinks[net].append((instance, name))
    carried = set()
    todo = list(roots)
    seen = set(todo)
    while todo:
        net = todo.pop()
        for instance, name in sinks[net]:
            pins = connections[instance]
            through = ("GCLK" in pins and name == "CLK") or (name == "A" and len(pins) == 2 and "Y" in pins)
            if not through:
                continue
            carried.add(instance)
            for out in pins.get("GCLK", []) + pins.get("Y", []):
                if out not in seen:
                    seen.add(out)
                    todo.append(out)
    return carried, sinks, drivers


def cell_class(instance, cell, carried):
    if instance.startswith("spare_g"):
        return "spare"
    if cell.startswith("fakeram"):
        return "macro"
    if instance in carried:
        return "clock gate" if cell.startswith("ICG") else "clock buffer"
    if re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", cell):
        return "flop"
    return "logic"


def named_unit(instance):
    """The unit of a cell that keeps its hierarchical name, else None."""
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first == "u_datapath" and parts[1].startswith("g_add"):
        return "u_datapath.g_add[*]"
    if first == "u_drain_merge" and parts[1].startswith("g_memory"):
        return "u_drain_merge.g_memory[*]"
    return first


def attribute(instances, connections, sinks):
    """Units of all cells: named cells by their names, the others by the
    units that their outputs load, repeated until nothing changes."""
    units = {name: named_unit(name) for name in instances}
    for _ in range(50):
        changed = 0
        for name, unit in list(units.items()):
            if unit is not None or name not in connections:
                continue
            votes = collections.Counter()
            for pin, nets in connections[name].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for sink, _ in sinks.get(net, []):
                        if units.get(sink):
                            votes[units[sink]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {name: unit or "(ports and glue)" for name, unit in units.items()}


def level_table(run):
    figures = read_figures(run)
    instances = read_instances(run)
    connections = read_netlist(run)
    activity = read_activity(run)
    carried, sinks, _ = clock_network(connections, ["clk", "pclk"])
    units = attribute(instances, connections, sinks)
    power = collections.defaultdict(float)
    flops = collections.defaultdict(list)
    for name, (cell, watts) in instances.items():
        kind = cell_class(name, cell, carried)
        if re.match(r"(FILLER|DECAP|TAP|PHY_EDGE)", name) and watts == 0.0:
            continue
        power[(units[name], kind)] += watts * 1000.0
        if kind == "flop":
            clock = activity.get(f"{name}.CLK")
            data = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            if clock is None or data is None:
                fail(f"{run}: no activity for flop {name}")
            flops[units[name]].append((clock, data))
    if not activity.get("clk"):
        fail(f"{run}: no activity for the clk port")
    return figures, power, flops, activity["clk"]


# =============================================================================
# Tables
# =============================================================================

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power by class and unit from sign-off runs")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=BANK_RUN,TOP_RUN: sign-off folders of one revision")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    revisions = []
    for item in arguments.run:
        name, _, folders = item.partition("=")
        parts = folders.split(",")
        if not name or len(parts) != 2:
            fail(f"bad --run {item}")
        revisions.append((name, [Path(part) for part in parts]))

    levels = ["bank", "top"]
    tables = {name: [level_table(folder) for folder in folders] for name, folders in revisions}
    names = [name for name, _ in revisions]
    out = []

    # Sign-off figures
    rows = []
    for index, level in enumerate(levels):
        for figure in FIGURES:
            values = [tables[name][index][0][figure] for name in names]
            row = [level, figure] + [f"{value:.3f}" for value in values]
            if len(values) > 1:
                row.append(f"{values[-1] - values[0]:+.3f}")
            rows.append(row)
    header = ["Level", "Figure (mW)"] + names + (["Change"] if len(names) > 1 else [])
    out.append(rst_table("Sign-off's power figures at the typical corner", header, rows))

    # Units by class
    for index, level in enumerate(levels):
        keys = sorted({key for name in names for key in tables[name][index][1]},
                      key=lambda key: -max(tables[name][index][1].get(key, 0.0) for name in names))
        rows = []
        for unit, kind in keys:
            values = [tables[name][index][1].get((unit, kind), 0.0) for name in names]
            if max(values) < 0.005:
                continue
            row = [unit, kind] + [f"{value:.3f}" for value in values]
            if len(values) > 1:
                row.append(f"{values[-1] - values[0]:+.3f}")
            rows.append(row)
        totals = [sum(tables[name][index][1].values()) for name in names]
        row = ["all cells", "sum"] + [f"{value:.3f}" for value in totals]
        if len(totals) > 1:
            row.append(f"{totals[-1] - totals[0]:+.3f}")
        rows.append(row)
        header = ["Unit", "Class"] + [f"{name} (mW)" for name in names] + (["Change"] if len(names) > 1 else [])
        out.append(rst_table(f"Power of the {level} by unit and cell class, from the per-instance report",
                             header, rows))

    # Flops whose clock runs while their data holds. Densities count both
    # edges of a clock and every transition of a Q, so a flop's clock runs
    # at clock/2 edges a second and its data changes at data of them.
    for index, level in enumerate(levels):
        rows = []
        for name in names:
            flops, port = tables[name][index][2], tables[name][index][3]
            for unit in sorted(flops):
                entries = flops[unit]
                runs = [clock / port for clock, _ in entries]
                idle = [max(0.0, clock / 2.0 - data) / (port / 2.0) for clock, data in entries]
                mostly = sum(1 for value in idle if value >= 0.9)
                rows.append([name, unit, len(entries), f"{100.0 * sum(runs) / len(runs):.1f}",
                             f"{100.0 * sum(idle) / len(idle):.1f}", f"{100.0 * mostly / len(entries):.0f}"])
        out.append(rst_table(f"Flops of the {level}: edges at which the clock runs and at which it runs while the "
                             "data holds, in percent of clk edges",
                             ["Revision", "Unit", "Flops", "Clock runs", "Runs, data holds",
                              "Flops idle at 90% of edges"], rows))

    text = "\n".join(out)
    Path(arguments.out).write_text(text)
    print(f"power_table: {arguments.out}")


if __name__ == "__main__":
    main()
