#!/usr/bin/env python3
# =============================================================================
# decap_figures.py : decap capacitance and leakage by level
# =============================================================================

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from pathlib import Path

SIZES = [10, 6, 4, 2, 1]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["TT", "SS"]
TOLERANCE = 0.02

# Supply step for the charge check (V, s)
STEP = 0.01
STEP_START = 100e-12
STEP_RAMP = 50e-12
INTEGRAL_START = 90e-12
INTEGRAL_STOP = 1e-9
DECAP = re.compile(r"^DECAP")
MEASURE = re.compile(r"^measure (\w+) (.+)$", re.M)


def fail(message):
    print(f"decap_figures: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"{what} is not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{what} is not finite: {text!r}")
    return value


def cell_name(size, vt):
    return f"DECAPx{size}_ASAP7_75t_{vt}"


# =============================================================================
# Corners from the Liberty headers
# =============================================================================

def liberty_header(path):
    opener = gzip.open if path.suffix == ".gz" else open
    header = []
    with opener(path, "rt") as handle:
        for line in handle:
            if re.match(r"\s*cell\s*\(", line):
                break
            header.append(line)
    return "".join(header)


def corner_conditions(lib_dir, corner):
    found = set()
    for vt, tag in THRESHOLDS.items():
        paths = sorted(lib_dir.glob(f"asap7sc7p5t_INVBUF_{tag}_{corner}_nldm_*.lib*"))
        if not paths:
            fail(f"no {tag} {corner} Liberty file in {lib_dir}")
        header = liberty_header(paths[0])
        voltage = re.search(r"nom_voltage\s*:\s*([^;\s]+)\s*;", header)
        temperature = re.search(r"nom_temperature\s*:\s*([^;\s]+)\s*;", header)
        if not voltage or not temperature:
            fail(f"no nom_voltage or nom_temperature in {paths[0]}")
        found.add((number(voltage.group(1), f"nom_voltage of {paths[0]}"),
                   number(temperature.group(1), f"nom_temperature of {paths[0]}")))
    if len(found) != 1:
        fail(f"{corner} Liberty files disagree on the corner: {sorted(found)}")
    return found.pop()


# =============================================================================
# Subcircuits from the CDL
# =============================================================================

def read_subcircuits(cdl, names):
    try:
        with open(cdl) as handle:
            text = re.sub(r"\n\+", " ", handle.read())
    except OSError as error:
        fail(f"cannot read {cdl}: {error}")
    cells = {}
    for match in re.finditer(r"^\.SUBCKT\s+(\S+)\s+(.*?)\n(.*?)^\.ENDS", text, re.M | re.S | re.I):
        if match.group(1) in names:
            cells[match.group(1)] = (match.group(2).split(), match.group(3))
    missing = sorted(set(names) - set(cells))
    if missing:
        fail(f"{cdl} has no subcircuit {', '.join(missing)}")
    return cells


# ngspice calls a Verilog-A device through an N instance, and BSIM-CMG has no
# width parameter, so each CDL transistor becomes an N line without w
def spice_subcircuit(name, pins, body):
    if pins != ["VDD", "VSS"]:
        fail(f"{name} has pins {pins}, expected VDD VSS")
    devices = []
    lines = []
    for line in body.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        if not fields[0].upper().startswith("M") or len(fields) < 6:
            fail(f"{name}: unexpected line {line!r}")
        drain, model = fields[1], fields[5]
        if not re.match(r"^[np]mos_", model):
            fail(f"{name}: unexpected device model {model}")
        devices.append((drain, model[0]))
        parameters = [field for field in fields[6:] if not field.lower().startswith("w=")]
        lines.append(" ".join(["N" + fields[0]] + fields[1:6] + parameters))
    if not devices:
        fail(f"{name} has no transistors")
    return devices, "\n".join([f".SUBCKT {name} VDD VSS"] + lines + [".ENDS"])


# =============================================================================
# Decks and runs
# =============================================================================

def write_deck(path, name, corner, voltage, temperature, pdk, subcircuit, devices):
    models = pdk / "asap7" / "models" / "ngspice" / f"7nm_{corner}.pm"
    osdi = pdk / "asap7" / "models" / "osdi" / "bsimcmg.osdi"
    for required in (models, osdi):
        if not required.is_file():
            fail(f"missing {required}")

    # The cross-coupled pair settles in its working state only from a start
    # near it, with each NMOS drain low and each PMOS drain at the supply
    nodes = {drain: 0.0 if kind == "n" else voltage
             for drain, kind in devices if drain not in ("VDD", "VSS")}
    nodeset = " ".join(f"v(xcell.{node})={level}" for node, level in sorted(nodes.items()))
    probes = "\n".join(f"let node_{node} = v(xcell.{node})\necho \"measure node_{node} $&node_{node}\""
                       for node in sorted(nodes))

    deck = f"""* {name} at {corner}, {voltage:g} V, {temperature:g} C
.include {models}
{subcircuit}

vsupply vdd 0 dc {voltage} ac 1 pwl(0 {voltage} {STEP_START:g} {voltage} {STEP_START + STEP_RAMP:g} {voltage + STEP})
xcell vdd 0 {name}
.nodeset {nodeset}
.options temp={temperature}

.control
pre_osdi {osdi}

* operating point and leakage
op
let leakage = -i(vsupply)
echo "measure leakage $&leakage"
{probes}

* small-signal capacitance
ac dec 1 1e8 1e10
let capacitance = -imag(i(vsupply)) / (2 * pi * real(frequency))
let cap_100meg = capacitance[0]
let cap_1g = capacitance[1]
let cap_10g = capacitance[2]
echo "measure cap_100meg $&cap_100meg"
echo "measure cap_1g $&cap_1g"
echo "measure cap_10g $&cap_10g"

* charge of a {STEP * 1e3:g} mV supply step
tran 1p {INTEGRAL_STOP:g}
meas tran charge integ i(vsupply) from={INTEGRAL_START:g} to={INTEGRAL_STOP:g}
echo "measure charge $&charge"
.endc
.end
"""
    path.write_text(deck)
    return nodes


def run_deck(path, ngspice):
    log = path.with_suffix(".log")
    try:
        result = subprocess.run([ngspice, "-b", path.name], cwd=path.parent, capture_output=True,
                                text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice on {path}: {error}")
    output = result.stdout + result.stderr
    log.write_text(output)
    if result.returncode != 0:
        fail(f"ngspice exited with {result.returncode} on {path} (see {log})")
    errors = [line for line in output.splitlines() if re.match(r"\s*error\b", line, re.I)]
    if errors:
        fail(f"ngspice on {path}: {errors[0].strip()} (see {log})")
    return {key: value.strip() for key, value in MEASURE.findall(output)}, log


def measure_cell(name, corner, voltage, temperature, pdk, work, ngspice, subcircuit, devices):
    deck = work / f"{name}_{corner}.sp"
    nodes = write_deck(deck, name, corner, voltage, temperature, pdk, subcircuit, devices)
    found, log = run_deck(deck, ngspice)

    values = {}
    wanted = ["leakage", "cap_100meg", "cap_1g", "cap_10g", "charge"] + [f"node_{node}" for node in nodes]
    for key in wanted:
        if key not in found:
            fail(f"{deck}: no {key} measured (see {log})")
        values[key] = number(found[key], f"{key} of {deck}")

    # Working state and signs
    for node, level in nodes.items():
        if abs(values[f"node_{node}"] - level) > 0.05 * voltage:
            fail(f"{deck}: node {node} at {values[f'node_{node}']:.3f} V, expected {level:g} V")
    if values["leakage"] <= 0.0:
        fail(f"{deck}: leakage current {values['leakage']:g} A is not positive")
    capacitance = values["cap_1g"]
    if capacitance <= 0.0:
        fail(f"{deck}: capacitance {capacitance:g} F is not positive")

    # Flatness and step charge
    for key in ("cap_100meg", "cap_10g"):
        if abs(values[key] / capacitance - 1.0) > TOLERANCE:
            fail(f"{deck}: capacitance not flat, {values[key]:g} F at {key[4:]} against {capacitance:g} F at 1 GHz")
    window = INTEGRAL_STOP - INTEGRAL_START
    transient = -(values["charge"] + values["leakage"] * window) / STEP
    difference = transient / capacitance - 1.0
    if abs(difference) > TOLERANCE:
        fail(f"{deck}: step charge gives {transient:g} F against {capacitance:g} F at 1 GHz")

    return {"capacitance": capacitance, "current": values["leakage"],
            "power": values["leakage"] * voltage, "difference": difference}


# =============================================================================
# DEF components
# =============================================================================

def count_decaps(path, known):
    counts = dict.fromkeys(known, 0)
    declared = None
    listed = 0
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if declared is None:
                    if fields[:1] == ["COMPONENTS"]:
                        declared = int(fields[1])
                    continue
                if fields[:2] == ["END", "COMPONENTS"]:
                    break
                if fields[:1] != ["-"]:
                    continue
                listed += 1
                master = fields[2]
                if master in counts:
                    counts[master] += 1
                elif DECAP.match(master):
                    fail(f"{path}: decap master {master} has no figures")
            else:
                if declared is not None:
                    fail(f"{path}: COMPONENTS section has no end")
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if listed != declared:
        fail(f"{path}: COMPONENTS declares {declared} components, lists {listed}")
    return counts


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Decap capacitance and leakage from the PDK's devices.")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="folder for the decks and logs (default: beside --out)")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    parser.add_argument("--lib-dir", default=None, help="default: $FLOW_HOME/platforms/asap7/lib/NLDM")
    parser.add_argument("--ngspice", default="ngspice")
    args = parser.parse_args()

    if not args.pdk:
        fail("no PDK root (--pdk or $PDK_ROOT)")
    pdk = Path(args.pdk)
    lib_dir = args.lib_dir or (os.environ.get("FLOW_HOME") and f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM")
    if not lib_dir:
        fail("no Liberty folder (--lib-dir or $FLOW_HOME)")
    lib_dir = Path(lib_dir)

    levels = []
    for item in args.defs:
        level, separator, path = item.partition("=")
        if not separator or not level or not path:
            fail(f"--def takes LEVEL=PATH, got {item!r}")
        levels.append((level, Path(path)))
    if not levels:
        fail("no --def given")

    out = Path(args.out)
    out.unlink(missing_ok=True)
    work = Path(args.work) if args.work else out.with_suffix("")
    work.mkdir(parents=True, exist_ok=True)

    cells = [cell_name(size, vt) for vt in THRESHOLDS for size in SIZES]
    counts = {level: count_decaps(path, cells) for level, path in levels}

    # Per-cell figures
    conditions = {corner: corner_conditions(lib_dir, corner) for corner in CORNERS}
    figures = {}
    for vt in THRESHOLDS:
        cdl = pdk / "asap7" / "netlist" / f"asap7sc7p5t_28_{vt}.cdl"
        names = [cell_name(size, vt) for size in SIZES]
        for name, (pins, body) in read_subcircuits(cdl, names).items():
            devices, subcircuit = spice_subcircuit(name, pins, body)
            for corner in CORNERS:
                voltage, temperature = conditions[corner]
                figures[name, corner] = measure_cell(name, corner, voltage, temperature, pdk, work,
                                                     args.ngspice, subcircuit, devices)

    lines = ["Decap figures of the ASAP7 decap cells", ""]
    lines.append("Corners, from the Liberty nom_voltage and nom_temperature:")
    for corner in CORNERS:
        voltage, temperature = conditions[corner]
        lines.append(f"  {corner}  {voltage:5.2f} V  {temperature:5.1f} C  7nm_{corner}.pm")
    lines.append("")

    worst = max(figures.items(), key=lambda item: abs(item[1]["difference"]))
    lines.append("Capacitance is Im(I) / (2 pi f V) between VDD and VSS at 1 GHz, flat within "
                 f"{TOLERANCE * 100:g}% from 100 MHz to 10 GHz.")
    lines.append(f"The charge of a {STEP * 1e3:g} mV supply step agrees within {abs(worst[1]['difference']) * 100:.2f}% "
                 f"at worst ({worst[0][0]} {worst[0][1]}).")
    lines.append("Leakage is the DC supply current at the operating point times the supply voltage.")
    lines.append("")

    lines.append(f"{'cell':<24}{'c_tt_ff':>10}{'c_ss_ff':>10}{'leak_tt_nw':>14}{'leak_ss_nw':>14}")
    for name in cells:
        lines.append(f"{name:<24}{figures[name, 'TT']['capacitance'] * 1e15:>10.3f}"
                     f"{figures[name, 'SS']['capacitance'] * 1e15:>10.3f}"
                     f"{figures[name, 'TT']['power'] * 1e9:>14.4e}{figures[name, 'SS']['power'] * 1e9:>14.4e}")

    summary = []
    for level, path in levels:
        lines += ["", f"Level {level} ({path})", ""]
        lines.append(f"{'cell':<24}{'count':>8}{'c_pf':>12}{'leak_tt_uw':>14}{'leak_ss_uw':>14}")
        total = {"cells": 0, "pf": 0.0, "tt": 0.0, "ss": 0.0}
        for name in cells:
            count = counts[level][name]
            pf = count * figures[name, "TT"]["capacitance"] * 1e12
            tt = count * figures[name, "TT"]["power"] * 1e6
            ss = count * figures[name, "SS"]["power"] * 1e6
            total["cells"] += count
            total["pf"] += pf
            total["tt"] += tt
            total["ss"] += ss
            lines.append(f"{name:<24}{count:>8}{pf:>12.4f}{tt:>14.4e}{ss:>14.4e}")
        summary += [(f"{level}.decap_cells", f"{total['cells']}"),
                    (f"{level}.decap_pf", f"{total['pf']:.4f}"),
                    (f"{level}.decap_leakage_tt_uw", f"{total['tt']:.4e}"),
                    (f"{level}.decap_leakage_ss_uw", f"{total['ss']:.4e}")]

    width = max(len(key) for key, _ in summary) + 3
    summary = [f"{key:<{width}}{value}" for key, value in summary]
    lines += ["", "figure value"] + summary
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
