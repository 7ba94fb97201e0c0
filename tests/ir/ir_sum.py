#!/usr/bin/env python3
# =============================================================================
# ir_sum.py : static drop of both levels against the rail budget
# =============================================================================

import argparse
import json
import sys


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir-sum: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") != "pass":
        sys.exit(f"ir-sum: {path} has no passed ir check")
    drop = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(drop, dict):
        drop = drop.get("value")
    if not isinstance(drop, (int, float)):
        sys.exit(f"ir-sum: {path} gives no ir_drop_pct figure")
    return float(drop)


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=3.0)
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

# Drops of the levels add, since the top feeds each partition's supply pins
total = 0.0
for path in arguments.reports:
    drop = level_drop(path)
    print(f"ir-sum: {drop:.3f}% from {path}")
    total += drop
print(f"ir-sum: {total:.3f}% in all, limit {arguments.limit:.1f}%")
if total > arguments.limit:
    sys.exit("ir-sum: FAIL")
print("ir-sum: PASS")
