#!/usr/bin/env python3
# =============================================================================
# memory_log.py : peak memory of each sign-off run
# =============================================================================

# Samples /proc every few seconds. A sign-off run is a process whose command
# line holds 'run CONFIG' after the sign-off command; its memory is the sum of
# the resident set of that process and all its descendants. The peak of each
# run and of the machine (total less available) is rewritten to the output
# file after every sample, so that the file holds the figures however the
# release run ends. Stops when the process given by --until has ended.

import argparse
import os
import pathlib
import re
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def processes():
    """pid -> (parent pid, resident kB, argument list) for every readable process."""
    found = {}
    for entry in pathlib.Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            stat = (entry / "stat").read_text()
            statm = (entry / "statm").read_text().split()
            args = (entry / "cmdline").read_bytes().split(b"\0")
        except OSError:
            continue
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        found[int(entry.name)] = (parent, int(statm[1]) * PAGE_KB, [a.decode(errors="replace") for a in args if a])
    return found


def run_name(args, command):
    """The configuration's file stem for a sign-off run's root process, else None.

    The command may be a script run by an interpreter, so it is looked for
    anywhere in the argument list, followed by 'run'."""
    starts = [index for index, arg in enumerate(args[:-2])
              if os.path.basename(arg) == command and args[index + 1] == "run"]
    if not starts:
        return None
    rest = args[starts[0] + 1:]
    config = pathlib.Path(rest[1]).stem
    out = rest[rest.index("--out") + 1] if "--out" in rest[:-1] else ""
    only = rest[rest.index("--only") + 1] if "--only" in rest[:-1] else ""
    return f"{config}{' --only ' + only if only else ''}{' -> ' + out if out else ''}"


def machine_used_kb():
    info = dict(re.findall(r"^(\w+):\s+(\d+)", pathlib.Path("/proc/meminfo").read_text(), re.M))
    return int(info["MemTotal"]) - int(info["MemAvailable"])


def main():
    parser = argparse.ArgumentParser(description='peak memory of each sign-off run')
    parser.add_argument("--out", required=True, help="file of peaks, rewritten after every sample")
    parser.add_argument("--until", type=int, required=True, help="pid of the release run; stop when it ends")
    parser.add_argument("--command", default="signoff", help="name of the sign-off command")
    parser.add_argument("--every", type=float, default=5.0, help="seconds between samples")
    args = parser.parse_args()

    peaks, machine_peak, started = {}, 0, time.time()
    while True:
        table = processes()
        children = {}
        for pid, (parent, _, _) in table.items():
            children.setdefault(parent, []).append(pid)
        for pid, (_, _, argv) in table.items():
            name = run_name(argv, args.command)
            if name is None:
                continue
            total, stack = 0, [pid]
            while stack:
                node = stack.pop()
                total += table[node][1]
                stack.extend(children.get(node, []))
            peak = peaks.setdefault(name, [0, time.time()])
            if total > peak[0]:
                peak[0], peak[1] = total, time.time()
        machine_peak = max(machine_peak, machine_used_kb())
        lines = [f"memory_log: {len(peaks)} sign-off runs seen, sampled every {args.every:g} s for "
                 f"{(time.time() - started) / 60:.0f} min",
                 f"machine_peak_gb {machine_peak / 2**20:.1f}"]
        lines += [f"run_peak_gb {kb / 2**20:5.1f}  at {time.strftime('%H:%M', time.localtime(when))}  {name}"
                  for name, (kb, when) in sorted(peaks.items())]
        temporary = args.out + ".new"
        with open(temporary, "w") as out:
            out.write("\n".join(lines) + "\n")
        os.replace(temporary, args.out)
        if not os.path.exists(f"/proc/{args.until}"):
            return 0
        time.sleep(args.every)


if __name__ == "__main__":
    sys.exit(main())
