#!/usr/bin/env python3
# =============================================================================
# rtl_files.py : RTL files below one top module
# =============================================================================
# Packages come first. A module named by --box is declared but not followed.

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
IMPORT = re.compile(r"\b(\w+)::")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    text = {}
    declared = {}
    packages = {}
    for name in args.files:
        path = pathlib.Path(name)
        body = COMMENT.sub("", path.read_text())
        text[name] = body
        for kind, unit in DECLARATION.findall(body):
            if unit in declared or unit in packages:
                sys.exit(f"rtl_files: {unit} is declared twice ({name})")
            (packages if kind == "package" else declared)[unit] = name

    if args.top not in declared:
        sys.exit(f"rtl_files: no file declares module {args.top}")

    # Modules reached from the top; a box is declared but not followed
    needed = []
    pending = [args.top]
    while pending:
        unit = pending.pop()
        source = declared[unit]
        if source not in needed:
            needed.append(source)
        if unit in args.box:
            continue
        for other, other_source in declared.items():
            if other == unit or other_source in needed:
                continue
            if re.search(rf"(?<![\w.$]){other}\b\s*(#|\\?[A-Za-z_]\w*\s*[\[(])", text[source]):
                pending.append(other)

    # Packages that those files import, and packages that packages import
    used = set()
    pending = [source for source in needed]
    while pending:
        source = pending.pop()
        for package in IMPORT.findall(text[source]):
            if package in packages and package not in used:
                used.add(package)
                pending.append(packages[package])
    ordered_packages = [name for name in args.files if name in {packages[p] for p in used}]

    print(" ".join(ordered_packages + [name for name in args.files if name in needed and name not in ordered_packages]))


if __name__ == "__main__":
    main()
