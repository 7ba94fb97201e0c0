#!/usr/bin/env python3
# =============================================================================
# def_high_wire.py : a routed DEF with one wire on another layer
# =============================================================================

# The first routed segment of the first signal net in the NETS section is
# put on the given layer, so that a check of routing layers must refuse the
# copy. Nothing else changes.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='a routed DEF with one wire on another layer')
    parser.add_argument("--def", dest="path", required=True, help="routed DEF")
    parser.add_argument("--layer", required=True, help="layer to put the wire on, such as M7")
    parser.add_argument("--out", required=True, help="faulty copy")
    args = parser.parse_args()

    text = open(args.path).read()
    section = re.search(r"^NETS\s+\d+\s*;.*?^END NETS\s*$", text, re.M | re.S)
    if not section:
        sys.exit(f"def_high_wire: {args.path} has no NETS section")
    wire = re.compile(r"(\+ ROUTED |\bNEW )(M\d+)( )")
    found = wire.search(text, section.start(), section.end())
    if not found:
        sys.exit(f"def_high_wire: {args.path} has no routed signal wire")
    if found.group(2) == args.layer:
        sys.exit(f"def_high_wire: the first wire already lies on {args.layer}")
    names = re.findall(r"^\s*- (\S+)", text[section.start():found.start()], re.M)
    name = names[-1] if names else "?"
    text = text[:found.start(2)] + args.layer + text[found.end(2):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"def_high_wire: net {name} moved from {found.group(2)} to {args.layer} in {args.out}")


if __name__ == "__main__":
    main()
