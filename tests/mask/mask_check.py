#!/usr/bin/env python3
# =============================================================================
# mask_check.py : layer XOR and cell hierarchy of two GDS files
# =============================================================================

import argparse
import collections
import multiprocessing
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CANNOT_READ = 2


class InputError(Exception):
    """An input that cannot be read or understood."""


# =============================================================================
# Layer names of the kit
# =============================================================================
# Names come from the technology file's LEF/DEF layer map (M1, M1.PIN, V1)
# and then from its layer properties file ("19 / 3 M1 net" gives M1.NET).

Kit = collections.namedtuple("Kit", "names vias")


def read_kit(tech_path):
    tech_file = pathlib.Path(tech_path)
    try:
        tech = ElementTree.parse(tech_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read technology file {tech_path}: {error}")

    names = {}
    layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError(f"{tech_path} has no LEF/DEF layer map")

    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise InputError(f"{tech_path} names no layer properties file")
    properties_path = tech_file.parent / properties_name
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read layer properties {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source is None or not words:
            continue
        purpose = "_".join(words[1:]).upper()
        name = words[0] if purpose in ("", "DRAWING") else f"{words[0]}.{purpose}"
        names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # Via stacks from the connectivity: lower metal, cut, upper metal
    symbols = {}
    for text in tech.findall("connectivity/symbols"):
        symbol = re.match(r"^\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*$", text.text or "")
        if symbol:
            symbols[symbol.group(1)] = (int(symbol.group(2)), int(symbol.group(3)))
    vias = []
    for text in tech.findall("connectivity/connection"):
        stack = [word.strip() for word in (text.text or "").split(",")]
        if len(stack) == 3 and all(word in symbols for word in stack):
            vias.append(tuple(symbols[word] for word in stack))
    if not vias:
        raise InputError(f"{tech_path} gives no via stacks in its connectivity")
    return Kit(names, vias)


def layer_name(kit, key):
    return kit.names.get(key, f"{key[0]}/{key[1]}")


# =============================================================================
# Layouts
# =============================================================================

def read_gds(path):
    if not pathlib.Path(path).is_file():
        raise InputError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise InputError(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise InputError(f"{path} holds no cell")
    return layout


def find_top(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise InputError(f"{path} has no cell {name}")
        return cell
    tops = [cell for cell in layout.top_cells() if cell.child_instances() > 0]
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells with instances, so --top must name one")
    return tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def via_cells(layout, kit):
    """Cells that hold one cut and the metal on both sides of it, and nothing else."""
    keys = layer_keys(layout)
    found = set()
    for cell in layout.each_cell():
        if cell.child_instances():
            continue
        used = {key for key, index in keys.items() if not cell.shapes(index).is_empty()}
        if any(stack[1] in used and used <= set(stack) for stack in kit.vias):
            found.add(cell.cell_index())
    return found


def reachable(layout, top):
    return [top.cell_index()] + list(top.called_cells())


def instance_key(layout, instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    key = (layout.cell(instance.cell_index).name, str(trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def hierarchy(layout, top, vias):
    """Instances of every cell other than vias, and local texts per layer."""
    cells, texts = {}, {}
    keys = layer_keys(layout)
    for index in reachable(layout, top):
        if index in vias:
            continue
        cell = layout.cell(index)
        cells[cell.name] = collections.Counter(instance_key(layout, instance) for instance in cell.each_inst()
                                               if instance.cell_index not in vias)
        for key, layer in keys.items():
            found = collections.Counter((text.string, str(text.trans)) for text in
                                        (shape.text for shape in cell.shapes(layer).each(db.Shapes.STexts)))
            if found:
                texts[(cell.name, key)] = found
    return cells, texts


def compare_hierarchy(base, changed):
    faults = []
    only_base = sorted(set(base) - set(changed))
    only_changed = sorted(set(changed) - set(base))
    if only_base:
        faults.append(f"cells only in the base: {some(only_base)}")
    if only_changed:
        faults.append(f"cells only in the changed: {some(only_changed)}")
    for name in sorted(set(base) & set(changed)):
        lost = base[name] - changed[name]
        added = changed[name] - base[name]
        if lost or added:
            faults.append(f"{name}: {sum(lost.values())} instances only in the base ({some(describe(lost))}), "
                          f"{sum(added.values())} only in the changed ({some(describe(added))})")
    return faults


def describe(instances):
    return [" ".join(str(part) for part in key) for key in sorted(instances)]


def text_changes(base, changed):
    counts = collections.Counter()
    for cell, key in set(base) | set(changed):
        before = base.get((cell, key), collections.Counter())
        after = changed.get((cell, key), collections.Counter())
        counts[key] += sum(((before - after) + (after - before)).values())
    return counts


def some(items, count=3):
    items = list(items)
    shown = "; ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# =============================================================================
# XOR of one layer
# =============================================================================
# The workers are forked after both files are read, so that each shares the
# parent's layouts and builds its own deep shape store.

LAYOUTS = {}


def xor_layer(key):
    started = time.time()
    store = db.DeepShapeStore()
    regions = []
    for side in ("base", "changed"):
        layout, top, keys = LAYOUTS[side]
        regions.append(db.Region(top.begin_shapes_rec(keys[key]), store) if key in keys else db.Region())
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS["base"][0].dbu
    box = difference.bbox()
    where = "" if box.empty() else f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to " \
                                   f"({box.right * dbu:.3f}, {box.top * dbu:.3f})"
    count, area = difference.count(), difference.area() * dbu * dbu
    return key, count, area, where, time.time() - started


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="layer XOR of a changed GDS against its base")
    parser.add_argument("--base", required=True, help="GDS of the released revision")
    parser.add_argument("--changed", required=True, help="GDS of the changed revision")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER", help="layers that may change, by kit name")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--top", help="top cell, found when the files hold one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--masks", help="file for the list of changed layers")
    args = parser.parse_args()

    started = time.time()
    try:
        kit = read_kit(args.tech)
        known = set(kit.names.values())
        unknown = [name for name in args.allow if name not in known]
        if unknown:
            raise InputError(f"allowed layers not in the kit: {' '.join(unknown)}")
        base = read_gds(args.base)
        changed = read_gds(args.changed)
        base_top = find_top(base, args.base, args.top)
        changed_top = find_top(changed, args.changed, args.top or base_top.name)
    except InputError as error:
        print(f"FAIL input: {error}")
        print("mask: FAIL")
        return CANNOT_READ
    read_time = time.time() - started

    print(f"base      {args.base}")
    print(f"changed   {args.changed}")
    print(f"top       {base_top.name}")
    print(f"allowed   {' '.join(args.allow) or 'none'}")
    faults = 0

    # Database units
    if abs(base.dbu - changed.dbu) > 1e-12:
        print(f"FAIL database: units of {changed.dbu:g} um against {base.dbu:g} um in the base")
        print("mask: FAIL")
        return 1

    # Cell hierarchy
    base_vias, changed_vias = via_cells(base, kit), via_cells(changed, kit)
    base_cells, base_texts = hierarchy(base, base_top, base_vias)
    changed_cells, changed_texts = hierarchy(changed, changed_top, changed_vias)
    hierarchy_faults = compare_hierarchy(base_cells, changed_cells)
    if base_top.name != changed_top.name:
        hierarchy_faults.insert(0, f"top {changed_top.name} against {base_top.name}")
    instances = sum(sum(counter.values()) for counter in base_cells.values())
    print(f"{'PASS' if not hierarchy_faults else 'FAIL'} hierarchy: {len(base_cells)} cells and "
          f"{instances} instances without vias in the base"
          + (", the same in the changed" if not hierarchy_faults else f", {'; '.join(hierarchy_faults)}"))
    faults += bool(hierarchy_faults)
    texts = text_changes(base_texts, changed_texts)

    # XOR of every layer of either file
    keys = sorted(set(layer_keys(base)) | set(layer_keys(changed)))
    LAYOUTS["base"] = (base, base_top, layer_keys(base))
    LAYOUTS["changed"] = (changed, changed_top, layer_keys(changed))
    xor_started = time.time()
    try:
        with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
            results = sorted(pool.map(xor_layer, keys, chunksize=1))
    except Exception as error:
        print(f"FAIL xor: cannot run: {type(error).__name__}: {error}")
        print("mask: FAIL")
        return 1
    xor_time = time.time() - xor_started

    rows, changed_layers, refused = [], [], []
    for key, count, area, where, seconds in results:
        name = layer_name(kit, key)
        text_count = texts.get(key, 0)
        if count or text_count:
            allowed = name in args.allow and key in kit.names
            changed_layers.append(name)
            if not allowed:
                refused.append(name)
            state = "changed" if allowed else "NOT ALLOWED"
        else:
            state = "same"
        rows.append((name, f"{key[0]}/{key[1]}", str(count), f"{area:.6f}", str(text_count), state, where))

    header = ("layer", "gds", "polygons", "area_um2", "texts", "state", "where")
    widths = [max(len(row[column]) for row in rows + [header]) + 2 for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("".join(cell.ljust(width) for cell, width in zip(row, widths)) + row[-1])

    print(f"{'PASS' if not refused else 'FAIL'} layers: {len(keys)} layers compared, "
          + (f"changed: {' '.join(changed_layers)}" if changed_layers else "no layer changed")
          + (f", outside the allowed list: {' '.join(refused)}" if refused else ""))
    faults += bool(refused)
    print(f"changed_layers  {' '.join(changed_layers) or 'none'}")
    print(f"time_s          read {read_time:.1f}, xor {xor_time:.1f} on {args.threads} workers, "
          f"total {time.time() - started:.1f}")

    if args.masks:
        pathlib.Path(args.masks).write_text("".join(f"{name}\n" for name in changed_layers))
    print(f"mask: {'PASS' if not faults else 'FAIL'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
