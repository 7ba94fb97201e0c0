#!/usr/bin/env python3
# ============================================================================
# eco_judge.py : final tiles and write-hit stalls of both revisions
# ============================================================================

import argparse
import os
import re
import shutil
import sys

TILE_ROWS = 4096
TILE_TAG = "TILE "
TRANSFER_TAG = "XFER "
TILE_LINE = re.compile(r"^TILE (\d+) ([0-9a-f]{32})$")
UPDATE_LINE = re.compile(r"^XFER U (\d+) ([0-3]) (\d+) ([0-9a-f]{32})$")
COMMAND_LINE = re.compile(r"^XFER S (\d+) ([01]) (\d+)$")
RESET_LINE = "XFER R"
STALL_LINE = re.compile(r"^FIGURE write_hit_stall_cycles (\d+)$")


class JudgeError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_lines(path, what):
    try:
        with open(path, encoding="ascii") as file:
            return file.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise JudgeError(f"{what} {path}: cannot read ({error})")


def bench_verdict(path):
    """None for a run that passed, else the reason it did not."""
    try:
        lines = read_lines(path, "log")
    except JudgeError as error:
        return str(error)
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("%Error"):
            return line
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    if not lines or lines[-1] != "exit 0":
        return lines[-1] if lines else "empty log"
    return None


def read_tile(path):
    """The TILE lines of a run log."""
    rows = {}
    previous = -1
    lines = read_lines(path, "log")
    for number, line in enumerate(lines, 1):
        if not line.startswith(TILE_TAG):
            continue
        match = TILE_LINE.match(line)
        if not match:
            raise JudgeError(f"{path}:{number}: unparsed line {line!r}")
        row = int(match.group(1))
        if row >= TILE_ROWS or row <= previous:
            raise JudgeError(f"{path}:{number}: row {row} out of order or beyond the tile")
        rows[row] = int(match.group(2), 16)
        previous = row
    if not rows:
        raise JudgeError(f"{path}: no TILE lines")
    return rows


def read_transfers(path):
    """The XFER lines of a run log after its last core reset."""
    transfers = []
    resets = 0
    lines = read_lines(path, "log")
    for number, line in enumerate(lines, 1):
        if not line.startswith(TRANSFER_TAG):
            continue
        if line == RESET_LINE:
            transfers = []
            resets += 1
        elif UPDATE_LINE.match(line) or COMMAND_LINE.match(line):
            transfers.append(line)
        else:
            raise JudgeError(f"{path}:{number}: unparsed line {line!r}")
    if resets == 0:
        raise JudgeError(f"{path}: no core reset recorded")
    if not transfers:
        raise JudgeError(f"{path}: no transfers after the last core reset")
    return transfers


# =============================================================================
# Comparisons
# =============================================================================

def tile_difference(expected, observed):
    """None when equal, else a description of the first difference."""
    missing = sorted(set(expected) - set(observed))
    extra = sorted(set(observed) - set(expected))
    if missing:
        return f"{len(missing)} rows missing, first {missing[0]}"
    if extra:
        return f"{len(extra)} rows not in the base, first {extra[0]}"
    differing = [row for row in expected if expected[row] != observed[row]]
    if not differing:
        return None
    bits = sum(bin(expected[row] ^ observed[row]).count("1") for row in differing)
    first = differing[0]
    return (f"{len(differing)} rows differ in {bits} bits, first row {first}: "
            f"{expected[first]:032x} against {observed[first]:032x}")


def first_divergence(expected, observed):
    for index, (left, right) in enumerate(zip(expected, observed)):
        if left != right:
            return index
    if len(expected) != len(observed):
        return min(len(expected), len(observed))
    return None


def judge_run(name, folders, run):
    """Returns (passed, table cells, reasons) for one run.

    folders maps base, change and replay to their result folders. The
    replay run is the change order given the base run's transfers."""
    reasons = []
    cells = {}
    for build in ("base", "change", "replay"):
        verdict = bench_verdict(os.path.join(folders[build], f"run{run}.log"))
        cells[build] = "PASS" if verdict is None else "FAIL"
        if verdict is not None:
            reasons.append(f"{build} run: {verdict}")

    tiles = {}
    transfers = {}
    for build in ("base", "change", "replay"):
        log = os.path.join(folders[build], f"run{run}.log")
        try:
            tiles[build] = read_tile(log)
            transfers[build] = read_transfers(log)
        except JudgeError as error:
            reasons.append(str(error))

    cells["replayed"] = cells["tile"] = cells["own"] = "-"
    if "base" in transfers and "replay" in transfers:
        index = first_divergence(transfers["base"], transfers["replay"])
        if index is None:
            cells["replayed"] = f"{len(transfers['base'])} equal"
        else:
            cells["replayed"] = f"differ at {index + 1}"
            reasons.append(f"the replay's transfers differ from the base's at transfer {index + 1}")
    if "base" in tiles and "replay" in tiles:
        difference = tile_difference(tiles["base"], tiles["replay"])
        if difference is None:
            cells["tile"] = f"{len(tiles['base'])} rows equal"
        else:
            cells["tile"] = "DIFFERENT"
            reasons.append(f"tile of the change order on the base's transfers: {difference}")

    # A run of the change order on its own stimulus sees other transfers as
    # soon as a stall differs, since the sources follow lane_ready. Its tile
    # is held to the base only while its transfers are the same.
    if "base" in transfers and "change" in transfers and "base" in tiles and "change" in tiles:
        index = first_divergence(transfers["base"], transfers["change"])
        difference = tile_difference(tiles["base"], tiles["change"])
        if index is None:
            cells["own"] = "same transfers, tile equal" if difference is None else "same transfers, TILE DIFFERENT"
            if difference is not None:
                reasons.append(f"tile of the change order on its own stimulus: {difference}")
        else:
            cells["own"] = f"transfers differ from {index + 1}"

    return not reasons, cells, reasons


# =============================================================================
# Commands
# =============================================================================

COLUMNS = (("run", 56), ("base", 5), ("change", 7), ("replay", 7), ("replayed transfers", 19),
           ("tile on base transfers", 23), ("change order on its own stimulus", 0))


def table_row(values):
    return "  ".join(f"{value:<{width}}" if width else value for value, (_, width) in zip(values, COLUMNS)).rstrip()


def command_tiles(arguments):
    folders = {"base": arguments.base, "change": arguments.change, "replay": arguments.replay}
    passed, cells, reasons = judge_run(arguments.name, folders, arguments.run)
    verdict = "PASS" if passed else "FAIL"
    print(table_row([f"{verdict} {arguments.name}", cells["base"], cells["change"], cells["replay"],
                     cells["replayed"], cells["tile"], cells["own"]]))
    for reason in reasons:
        print(f"    {reason}")
    return 0 if passed else 1


def command_header(arguments):
    print(table_row([name for name, _ in COLUMNS]))
    return 0


def stall_count(path):
    verdict = bench_verdict(path)
    if verdict is not None:
        raise JudgeError(f"{path}: {verdict}")
    counts = [int(match.group(1)) for match in map(STALL_LINE.match, read_lines(path, "log")) if match]
    if len(counts) != 1:
        raise JudgeError(f"{path}: {len(counts)} FIGURE write_hit_stall_cycles lines, expected one")
    return counts[0]


def judge_stalls(name, base_log, change_log):
    try:
        base = stall_count(base_log)
        change = stall_count(change_log)
    except JudgeError as error:
        print(f"eco-stalls: FAIL {name}: {error}")
        return False
    print(f"eco-stalls: {name}: write-stage stall cycles at the lanes, base {base}, change order {change}")
    if change != 0:
        print(f"eco-stalls: FAIL the change order stalls {change} cycles on updates that meet their row in W")
        return False
    if base <= change:
        print("eco-stalls: FAIL the base stalls no more than the change order")
        return False
    return True


def command_stalls(arguments):
    if not (len(arguments.run) == len(arguments.base_log) == len(arguments.change_log)):
        print("eco-stalls: FAIL each --run needs one --base-log and one --change-log")
        return 1
    results = [judge_stalls(*pair) for pair in zip(arguments.run, arguments.base_log, arguments.change_log)]
    if not all(results):
        return 1
    print("eco-stalls: PASS")
    return 0


def command_faults(arguments):
    """Each case spoils one result of a run that passed, and must fail."""
    folders = {"base": arguments.base, "change": arguments.change, "replay": arguments.replay}
    failed_as_expected = 0
    cases = 0
    for number, line in enumerate(read_lines(arguments.cases, "cases"), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in ("flip", "drop", "junk", "transfer") \
                or not all(field.isdigit() for field in fields[1:4]):
            print(f"{arguments.cases}:{number}: unparsed case {line!r}")
            return 1
        kind, run, row, bit, expected = fields[0], int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
        cases += 1
        label = f"case {cases}, {kind} in run {run}" + (f" at row {row}" if kind != "transfer" else "")
        passed, _, _ = judge_run(f"run {run}", folders, run)
        if not passed:
            print(f"{label}: the run fails before it is spoiled")
            return 1

        # Spoiled copy of the replay's log
        spoiled = os.path.join(arguments.work, f"case{cases}")
        shutil.rmtree(spoiled, ignore_errors=True)
        os.makedirs(spoiled)
        log_path = os.path.join(spoiled, f"run{run}.log")
        shutil.copy(os.path.join(arguments.replay, f"run{run}.log"), log_path)
        lines = read_lines(log_path, "log")
        if kind == "transfer":
            positions = [i for i, text in enumerate(lines) if text.startswith(TRANSFER_TAG)]
            if row >= len(positions):
                print(f"{label}: the log holds {len(positions)} transfer lines")
                return 1
            del lines[positions[-(row + 1)]]
        else:
            index = next((i for i, text in enumerate(lines) if text.startswith(f"{TILE_TAG}{row} ")), None)
            if index is None:
                print(f"{label}: the row is not in the tile")
                return 1
            if kind == "flip":
                value = int(lines[index].split()[2], 16) ^ (1 << bit)
                lines[index] = f"{TILE_TAG}{row} {value:032x}"
            elif kind == "drop":
                del lines[index]
            elif kind == "junk":
                lines[index] = lines[index] + " x"
        with open(log_path, "w", encoding="ascii") as file:
            file.write("\n".join(lines) + "\n")

        passed, _, reasons = judge_run(f"run {run}", dict(folders, replay=spoiled), run)
        text = "; ".join(reasons)
        if not passed and expected.replace("_", " ") in text:
            failed_as_expected += 1
            print(f"{label}: FAIL as it must: {text}")
        else:
            print(f"{label}: not caught as '{expected}': {'PASS' if passed else text}")
    if cases == 0:
        print(f"{arguments.cases}: no cases")
        return 1
    print(f"eco-tiles-fault: {failed_as_expected} of {cases} spoiled results failed as they should")
    return 0 if failed_as_expected == cases else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    header = commands.add_parser("header")
    header.set_defaults(function=command_header)

    for name, function in (("tiles", command_tiles), ("faults", command_faults)):
        command = commands.add_parser(name)
        command.add_argument("--base", required=True)
        command.add_argument("--change", required=True)
        command.add_argument("--replay", required=True)
        command.set_defaults(function=function)
        if name == "tiles":
            command.add_argument("--run", required=True, type=int)
            command.add_argument("--name", required=True)
        else:
            command.add_argument("--cases", required=True)
            command.add_argument("--work", required=True)

    stalls = commands.add_parser("stalls")
    stalls.add_argument("--run", required=True, action="append")
    stalls.add_argument("--base-log", required=True, action="append")
    stalls.add_argument("--change-log", required=True, action="append")
    stalls.set_defaults(function=command_stalls)

    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except JudgeError as error:
        print(f"eco: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
