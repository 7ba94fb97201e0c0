#!/usr/bin/env python3
# =============================================================================
# budgets.py : a bank's functional port budgets for the boundary check
# =============================================================================

# Reads the bank's sign-off configuration and writes one line for each
# functional [[timing.port]] entry that gives a budget, in the configuration's
# order: DIRECTION PATTERN LEAST_PS MOST_PS, with DIRECTION input or output.
# The entry named "*" comes first; a named entry after it binds the ports that
# it matches. With --most-in, --most-out, --least-in or --least-out, only the
# "*" entries are written, with those values in place of the configuration's:
# the check's fault cases use them.

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="a bank's functional port budgets for the boundary check")
    parser.add_argument("--config", required=True, help="the bank's sign-off configuration")
    parser.add_argument("--out", required=True, help="budget file to write")
    for side in ("least", "most"):
        for direction in ("in", "out"):
            parser.add_argument(f"--{side}-{direction}", type=float, help=f"{side} {direction}put delay, ps")
    args = parser.parse_args()

    with open(args.config, "rb") as file:
        ports = tomllib.load(file).get("timing", {}).get("port", [])
    entries = [port for port in ports if "func" in port.get("modes", [])]
    stars = [port for port in entries if port.get("name") == "*"]
    if len(stars) != 1:
        sys.exit(f"budgets: {args.config} has {len(stars)} functional entries named '*', not one")
    override = any(getattr(args, f"{s}_{d}") is not None for s in ("least", "most") for d in ("in", "out"))
    ordered = stars + ([] if override else [port for port in entries if port.get("name") != "*"])

    lines = []
    for port in ordered:
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            if key not in port:
                continue
            least, most = (round(1000 * value, 3) for value in port[key])
            if port is stars[0]:
                short = direction[:-3]
                least = getattr(args, f"least_{short}") if getattr(args, f"least_{short}") is not None else least
                most = getattr(args, f"most_{short}") if getattr(args, f"most_{short}") is not None else most
            lines.append(f"{direction} {port['name']} {least:g} {most:g}")
    for direction in ("input", "output"):
        if not any(line.startswith(f"{direction} * ") for line in lines):
            sys.exit(f"budgets: the '*' entry of {args.config} gives no {direction} budget")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
