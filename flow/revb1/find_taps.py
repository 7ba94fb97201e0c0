#!/usr/bin/env python3
# =============================================================================
# find_taps.py : register-block taps of revision B1 by function
# =============================================================================
"""Print the nets of a top netlist that equal each signal revision B1 taps.

Every flop output and port is a random input, half of the patterns address
STATUS, and each gate is evaluated from its Liberty function. A net that
matches over every pattern is a candidate tap.
"""

import argparse
import glob
import gzip
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
WORD_STATUS = 1
SEQUENTIAL = ('SDF', 'DFF', 'DHL', 'DLL', 'ICG')


def read_functions(liberty_dir):
    functions = {}
    for path in glob.glob(f'{liberty_dir}/asap7sc7p5t_*_RVT_TT_*'):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name = re.sub(r'_ASAP7_75t_[RLS]+$', '', cell.group(1))
            outputs = dict(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;'
                                      r'[^{}]*?function\s*:\s*"([^"]+)"', cell.group(2), re.S))
            if outputs:
                functions[name] = outputs
    return functions


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    cells, drivers = {}, {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        name = name.lstrip('\\')
        cells[name] = (re.sub(r'_ASAP7_75t_[RLS]+$', '', kind), pins)
        for pin, net in pins.items():
            if pin in ('Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'):
                drivers[net] = (name, pin)
    return cells, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, help='folder of the kit Liberty files')
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    cells, drivers = read_netlist(args.netlist)
    rng = random.Random(7)
    values = {"1'b0": 0, "1'b1": MASK}
    sys.setrecursionlimit(200000)

    # Held APB address: half of the patterns select STATUS exactly
    status_patterns = rng.getrandbits(PATTERNS)
    for bit in range(12):
        value = rng.getrandbits(PATTERNS) & ~status_patterns
        if (WORD_STATUS << 2 >> bit) & 1:
            value |= status_patterns
        kind, pins = cells[f'u_apb_slave.held_address_q[{bit}]$_DFFE_PP_']
        values[pins['QN']] = ~value & MASK

    def evaluate(net):
        if net in values:
            return values[net]
        driver = drivers.get(net)
        function = None
        if driver:
            kind, pins = cells[driver[0]]
            if not kind.startswith(SEQUENTIAL):
                function = functions.get(kind, {}).get(driver[1])
        if function is None:
            values[net] = rng.getrandbits(PATTERNS)
            return values[net]
        expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
        inputs = {pin: evaluate(other) for pin, other in pins.items()
                  if pin != driver[1] and re.search(rf'\b{pin}\b', function)}
        values[net] = eval(expression, {}, inputs) & MASK
        return values[net]

    def flop(name):
        kind, pins = cells[name]
        return ~evaluate(pins['QN']) & MASK if 'QN' in pins else evaluate(pins['Q'])

    address = [flop(f'u_apb_slave.held_address_q[{bit}]$_DFFE_PP_') for bit in range(12)]
    selected = MASK
    for bit in range(2, 12):
        selected &= address[bit] if (WORD_STATUS << 2 >> bit) & 1 else ~address[bit] & MASK
    aligned = ~address[0] & ~address[1] & MASK
    serve = flop('u_registers.u_request_sync.level_sync$_DFF_P_') & flop('u_registers.armed_q$_SDFF_PP0_')
    signals = {
        'STATUS selected': selected,
        'STATUS write': serve & flop('u_apb_slave.held_write_q$_DFFE_PP_') & selected & aligned,
        'write data bit 2': flop('u_apb_slave.held_write_data_q[2]$_DFFE_PP_'),
        'core reset': ~flop('u_core_reset.reset_n_sync$_DFF_PN0_') & MASK,
    }

    for net in list(drivers):
        evaluate(net)
    for signal, target in signals.items():
        matches = sorted(f'{drivers[net][0]}/{drivers[net][1]}' for net, value in values.items()
                         if value == target and net in drivers)
        print(f'{signal}: {len(matches)} nets: {" ".join(matches)}')
        if not matches:
            sys.exit(f'find_taps: no net equals {signal}')


if __name__ == '__main__':
    main()
