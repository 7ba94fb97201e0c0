#!/usr/bin/env python3
# =============================================================================
# record_run.py : one row of runs/runs.csv from a level's reports
# =============================================================================

import argparse
import csv
import pathlib
import re
import subprocess
import sys

COLUMNS = ["run", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow",
           "drc", "cell_area_um2", "utilization", "cells", "command"]


def read_pairs(path):
    pairs = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            pairs[words[0]] = words[1]
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--summary", help="stage summary: name value a line")
    parser.add_argument("--cells", required=True, help="cell_report.py output")
    parser.add_argument("--placement-log", help="log with the placer's final overflow")
    parser.add_argument("--command", required=True)
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose changes mark the commit")
    parser.add_argument("--commit", help="the commit that was built, for a run outside the checkout")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    if args.commit:
        commit = args.commit
    else:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--"] + args.inputs, capture_output=True, text=True, check=True).stdout
        if dirty.strip():
            commit += "+changes"

    summary = read_pairs(args.summary) if args.summary else {}
    cells = read_pairs(args.cells)
    if "cells" not in cells:
        sys.exit(f"record_run: no cell count in {args.cells}")

    overflow = "-"
    if args.placement_log:
        found = re.findall(r"Final overflow: ([0-9.]+)", pathlib.Path(args.placement_log).read_text())
        if not found:
            sys.exit(f"record_run: no final overflow in {args.placement_log}")
        overflow = found[-1]

    row = {
        "run": args.run, "commit": commit, "level": args.level, "stage": args.stage,
        "wns_ps": summary.get("setup_wns_ps", "-"), "tns_ps": summary.get("setup_tns_ps", "-"),
        "hold_ps": summary.get("hold_wns_ps", "-"), "overflow": overflow, "drc": "-",
        "cell_area_um2": summary.get("cell_area_um2", "-"), "utilization": summary.get("utilization", "-"),
        "cells": cells["cells"], "command": args.command,
    }

    table = pathlib.Path(args.table)
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
