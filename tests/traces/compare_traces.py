#!/usr/bin/env python3
# ============================================================================
# compare_traces.py : cycle-by-cycle comparison of two port traces
# ============================================================================

import argparse
import re
import sys

EDGES = ("clk", "pclk")
VALUE = re.compile(r"^[0-9a-fxz]+$")


class TraceError(Exception):
    pass


class Trace:
    """Reads a trace written by trace_top.sv one sample at a time."""

    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path, encoding="ascii")
        except OSError as error:
            raise TraceError(f"{path}: cannot open ({error.strerror})")
        self.line_number = 0
        self.signals = []
        self.widths = []
        self.end_time = None
        self.pending = self._read_header()

    def _next_line(self):
        line = self.file.readline()
        if not line:
            return None
        self.line_number += 1
        return line.rstrip("\n")

    def _fail(self, text):
        raise TraceError(f"{self.path}:{self.line_number}: {text}")

    def _read_header(self):
        while True:
            line = self._next_line()
            if line is None:
                if self.line_number == 0:
                    raise TraceError(f"{self.path}: empty trace")
                self._fail("trace has no samples and no end line")
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields and fields[0] == "signal":
                if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) == 0:
                    self._fail(f"unparsed signal line: {line!r}")
                self.signals.append(fields[1])
                self.widths.append(int(fields[2]))
                continue
            if not self.signals:
                self._fail("no signal lines before the first sample")
            return line

    def samples(self):
        """Yields (edge, time_ps, values) and checks the end line."""
        line = self.pending
        while line is not None:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                self.end_time = int(fields[1])
                extra = self._next_line()
                if extra is not None:
                    self._fail(f"line after the end line: {extra!r}")
                return
            if len(fields) != 2 + len(self.signals) or fields[0] not in EDGES or not fields[1].isdigit():
                self._fail(f"unparsed line: {line[:80]!r}")
            values = fields[2:]
            for name, width, value in zip(self.signals, self.widths, values):
                if len(value) != (width + 3) // 4 or not VALUE.match(value):
                    self._fail(f"bad value {value!r} for {name} ({width} bits)")
            yield fields[0], int(fields[1]), values
            line = self._next_line()
        self._fail("no end line, so the run was cut short")


def compare(reference_path, current_path):
    """Returns a list of report lines and True when the traces are equal."""
    reference = Trace(reference_path)
    current = Trace(current_path)

    if reference.signals != current.signals or reference.widths != current.widths:
        return [f"signal lists differ: {reference_path} has {len(reference.signals)}, "
                f"{current_path} has {len(current.signals)}"], False

    counts = {edge: 0 for edge in EDGES}
    last_time = 0
    reference_samples = reference.samples()
    current_samples = current.samples()
    while True:
        reference_sample = next(reference_samples, None)
        current_sample = next(current_samples, None)
        if reference_sample is None and current_sample is None:
            break
        if reference_sample is None or current_sample is None:
            longer, sample = ("current", current_sample) if reference_sample is None else ("reference", reference_sample)
            return [f"first difference: the {longer} trace goes on at {sample[0]} edge {sample[1]} ps "
                    f"after the other ended"], False

        reference_edge, reference_time, reference_values = reference_sample
        current_edge, current_time, current_values = current_sample
        if (reference_edge, reference_time) != (current_edge, current_time):
            return [f"first difference: sample {sum(counts.values()) + 1} is the {reference_edge} edge at "
                    f"{reference_time} ps in the reference and the {current_edge} edge at {current_time} ps "
                    f"in the current trace"], False

        counts[reference_edge] += 1
        last_time = reference_time
        if reference_values != current_values:
            for name, width, expected, seen in zip(reference.signals, reference.widths,
                                                   reference_values, current_values):
                if expected != seen:
                    return [f"first difference: {name} at the {reference_edge} edge at {reference_time} ps "
                            f"({reference_edge} cycle {counts[reference_edge]})",
                            f"  reference {width}'h{expected}",
                            f"  current   {width}'h{seen}"], False

    if reference.end_time != current.end_time:
        return [f"first difference: the reference ends at {reference.end_time} ps "
                f"and the current trace at {current.end_time} ps"], False
    return [f"equal: {len(reference.signals)} signals over {counts['clk']} clk and {counts['pclk']} pclk "
            f"edges up to {last_time} ps"], True


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces cycle by cycle.")
    parser.add_argument("reference", help="trace of the reference RTL")
    parser.add_argument("current", help="trace of the current RTL")
    parser.add_argument("--name", default="", help="run name for the report")
    arguments = parser.parse_args()

    prefix = f"{arguments.name}: " if arguments.name else ""
    try:
        lines, equal = compare(arguments.reference, arguments.current)
    except TraceError as error:
        print(f"{prefix}cannot compare: {error}")
        return 2
    for line in lines:
        print(prefix + line if line is lines[0] else line)
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
