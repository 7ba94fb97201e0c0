#!/usr/bin/env python3
# =============================================================================
# rerouted_nets.py : nets whose wires differ between two routed DEFs
# =============================================================================

import argparse
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|SPECIALNETS|NETS|PINS)\s+\d+\s*;", re.M)
# A routing element is a wire or patch on its layer, or a via named after the
# layers that it joins (VIA12 is a V1 via)
ELEMENT = re.compile(r"\b(M\d+)\s+\(\s*-?\d+\s+-?\d+\s*(?:-?\d+\s*)?\)\s*(\(|RECT|VIA(\d)\d\w*)")


def sections(path):
    text = open(path).read()
    found = {}
    for match in SECTION.finditer(text):
        name = match.group(1)
        end = text.index(f"END {name}", match.end())
        found[name] = text[match.end():end]
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if name not in found:
            sys.exit(f"rerouted_nets: {path} has no {name} section")
    return found


def nets(body):
    result = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])))
        wires = " ".join(entry.split("+", 1)[1].split()) if "+" in entry else ""
        result[name] = (pins, wires)
    return result


def wire_layers(wires):
    layers = set()
    for layer, kind, via in ELEMENT.findall(wires):
        layers.add(f"V{via}" if via else layer)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--touched", help="change list: every net it names must be rerouted, and no other")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    changed = sections(args.changed)
    problems = []
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if " ".join(base[name].split()) != " ".join(changed[name].split()):
            problems.append(f"{name} differ")

    base_nets = nets(base["NETS"])
    changed_nets = nets(changed["NETS"])
    if set(base_nets) != set(changed_nets):
        problems.append("the net names differ: %s" % " ".join(sorted(set(base_nets) ^ set(changed_nets))[:8]))

    rows = []
    layers = set()
    for name in sorted(set(base_nets) & set(changed_nets)):
        old_pins, old_wires = base_nets[name]
        new_pins, new_wires = changed_nets[name]
        if old_pins == new_pins and old_wires == new_wires:
            continue
        old_layers = wire_layers(old_wires)
        new_layers = wire_layers(new_wires)
        layers |= old_layers | new_layers
        rows.append((name, "pins" if old_pins != new_pins else "wires",
                     " ".join(sorted(old_layers)) or "-", " ".join(sorted(new_layers)) or "-"))

    if args.touched:
        touched = set()
        with open(args.touched) as changes:
            header = changes.readline().split()
            if header[:4] != ["cell", "pin", "net_before", "net_after"]:
                sys.exit(f"rerouted_nets: {args.touched} has no change list header")
            for line in changes:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"rerouted_nets: cannot read {line.strip()!r} in {args.touched}")
                touched |= {fields[2], fields[3]} - {"-"}
        rerouted = {row[0] for row in rows}
        if rerouted - touched:
            problems.append("untouched nets rerouted: %s" % " ".join(sorted(rerouted - touched)))
        if touched - rerouted:
            problems.append("touched nets left as they were: %s" % " ".join(sorted(touched - rerouted)))

    with open(args.report, "w") as report:
        report.write("net\tchange\tlayers_before\tlayers_after\n")
        for row in rows:
            report.write("\t".join(row) + "\n")

    print(f"rerouted_nets: {len(rows)} nets rerouted, "
          f"{sum(1 for row in rows if row[1] == 'pins')} with new pins, layers {' '.join(sorted(layers)) or '-'}")
    for problem in problems:
        print(f"rerouted_nets: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
