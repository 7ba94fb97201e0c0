#!/usr/bin/env python3
# =============================================================================
# spare_faults.py : level copies with a spare group fault
# =============================================================================

# Two copies are written from a placed DEF and its netlist:
#   group_removed.def/.v   one group gone from both, its flop bridged out of
#                          its scan chain so that only the group is missing
#   input_floating.v       one spare NAND2 input disconnected in the netlist
# With a change list, one copy of the changed level is written instead:
#   tie_left.def/.v        the first listed spare input that leaves its tie
#                          net put back on it in both, the list unchanged

import argparse
import pathlib
import re
import sys


class FaultError(Exception):
    pass


def spare_name(prefix, number, kind=r"\w+"):
    return rf"{re.escape(prefix)}_g{number:03d}_{kind}"


def instance_pattern(name):
    return re.compile(rf"^[ \t]*\S+[ \t]+\\?{name}[ \t]*\((?:[^;])*?\);[ \t]*\n", re.M)


def connections(statement):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))


def rename_net(text, old, new):
    pattern = re.escape(old) + (" " if old.startswith("\\") else r"(?![\w$\[])")
    replacement = new + (" " if new.startswith("\\") else "")
    return re.sub(r"(?<![\w$\\])" + pattern, lambda _: replacement, text)


# =============================================================================
# Group removed
# =============================================================================

def remove_group_netlist(text, prefix, number):
    flop = instance_pattern(spare_name(prefix, number, "flop")).search(text)
    if flop is None:
        raise FaultError(f"no flop in group g{number:03d}")
    pins = connections(flop.group(0))
    scan_in, scan_out = pins.get("SI"), pins.get("QN")
    if not scan_in or not scan_out:
        raise FaultError(f"the flop of g{number:03d} is not on a chain")

    text, removed = instance_pattern(spare_name(prefix, number)).subn("", text)
    if removed != 13:
        raise FaultError(f"g{number:03d} has {removed} cells in the netlist, not 13")
    text = re.sub(rf"^[ \t]*wire[ \t]+\\?{spare_name(prefix, number)}[ \t]*;[ \t]*\n", "", text, flags=re.M)

    # The next flop of the chain reads the removed flop's SI net
    return rename_net(text, scan_out, scan_in), removed


def remove_group_def(text, prefix, number):
    name = spare_name(prefix, number)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    body, removed = re.subn(rf"^\s*- {name} [^;]*;\n", "", components.group(2), flags=re.M)
    if removed != 13:
        raise FaultError(f"g{number:03d} has {removed} components, not 13")
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) - removed} ;\n" + body
            + text[components.end(2):])

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    statements = re.findall(r"\s*- [^;]*;\n", nets.group(2))
    flop_out = next((s for s in statements if re.match(rf"\s*- {name} ", s)
                     and f"( {prefix}_g{number:03d}_flop QN )" in s), None)
    moved = [c for c in re.findall(r"\( \S+ \S+ \)", flop_out or "") if f"{prefix}_g{number:03d}_" not in c]
    kept = []
    for statement in statements:
        if re.match(rf"\s*- {name} ", statement):
            continue
        if f"( {prefix}_g{number:03d}_flop SI )" in statement and moved:
            statement = statement.replace(f"( {prefix}_g{number:03d}_flop SI )", " ".join(moved))
        statement = re.sub(rf" \( {name} \S+ \)", "", statement)
        kept.append(statement)
    text = (text[:nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[nets.end(2):])
    return text


# =============================================================================
# Input floating
# =============================================================================

def float_input(text, prefix, number, kind, pin):
    match = instance_pattern(spare_name(prefix, number, kind)).search(text)
    if match is None:
        raise FaultError(f"no {kind} in group g{number:03d}")
    statement = match.group(0)
    head = statement[:statement.index("(")]
    pins = re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement)
    if pin not in dict(pins):
        raise FaultError(f"{kind} of g{number:03d} has no {pin}")
    kept = ",\n    ".join(f".{name}({net})" for name, net in pins if name != pin)
    return text[:match.start()] + f"{head}({kept});\n" + text[match.end():]


# =============================================================================
# Tie left
# =============================================================================

def first_tie_change(path, prefix):
    lines = pathlib.Path(path).read_text().splitlines()
    if lines[:1] != ["cell\tpin\tnet_before\tnet_after"]:
        raise FaultError(f"{path} has no header of a change list")
    for line in lines[1:]:
        cell, pin, before, after = line.split("\t")
        group = re.match(rf"^{re.escape(prefix)}_g(\d{{3}})_", cell)
        if group and before == f"{prefix}_g{group.group(1)}_tie":
            return cell, pin, before, after
    raise FaultError(f"{path} takes no spare input off its tie net")


def retie_netlist(text, cell, pin, before, after):
    match = instance_pattern(re.escape(cell)).search(text)
    if match is None:
        raise FaultError(f"no instance {cell} in the netlist")
    statement, count = re.subn(rf"\.{pin}\(\s*\\?{re.escape(after)}\s*\)", f".{pin}({before})", match.group(0))
    if count != 1:
        raise FaultError(f"{cell} {pin} is not on {after} in the netlist")
    return text[:match.start()] + statement + text[match.end():]


def retie_def(text, cell, pin, before, after):
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if nets is None:
        raise FaultError("no NETS in the DEF")
    connection = f" ( {cell} {pin} )"
    for net, edit in ((after, "remove"), (before, "add")):
        start = text.find(f"\n    - {net} ", nets.end() - 1)
        if start < 0:
            raise FaultError(f"no net {net} in the DEF")
        head_end = text.find(" +", start)
        head = text[start:head_end]
        if edit == "remove":
            if connection not in head:
                raise FaultError(f"{cell} {pin} is not on {net} in the DEF")
            head = head.replace(connection, "", 1)
        else:
            head += connection
        text = text[:start] + head + text[head_end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="level copies with a spare group fault")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, or routed with --changes")
    parser.add_argument("--netlist", required=True, help="netlist of the same stage")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--group", type=int, help="group number, the middle one by default")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--changes", help="change list of a metal-only change of the level")
    args = parser.parse_args()

    if args.changes:
        try:
            cell, pin, before, after = first_tie_change(args.changes, args.prefix)
            out = pathlib.Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            netlist = retie_netlist(pathlib.Path(args.netlist).read_text(), cell, pin, before, after)
            design = retie_def(pathlib.Path(args.def_path).read_text(), cell, pin, before, after)
            (out / "tie_left.v").write_text(netlist)
            (out / "tie_left.def").write_text(design)
        except (FaultError, OSError, ValueError) as error:
            sys.exit(f"spare_faults: {error}")
        print(f"spare_faults: {cell} {pin} left on {before} instead of {after} in {out}/tie_left.def and .v")
        return

    try:
        design = pathlib.Path(args.def_path).read_text()
        netlist = pathlib.Path(args.netlist).read_text()
        numbers = sorted({int(n) for n in re.findall(rf"^\s*- {re.escape(args.prefix)}_g(\d{{3}})_tielo ", design, re.M)})
        if not numbers:
            raise FaultError(f"{args.def_path} has no spare groups")
        number = args.group if args.group is not None else numbers[len(numbers) // 2]
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        removed_netlist, cells = remove_group_netlist(netlist, args.prefix, number)
        (out / "group_removed.v").write_text(removed_netlist)
        (out / "group_removed.def").write_text(remove_group_def(design, args.prefix, number))
        print(f"spare_faults: g{number:03d} removed ({cells} cells) in {out}/group_removed.def and .v")

        (out / "input_floating.v").write_text(float_input(netlist, args.prefix, number, "nand2_0", "B"))
        print(f"spare_faults: {args.prefix}_g{number:03d}_nand2_0 B left open in {out}/input_floating.v")
    except (FaultError, OSError, AttributeError) as error:
        sys.exit(f"spare_faults: {error}")


if __name__ == "__main__":
    main()
