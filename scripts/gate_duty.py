#!/usr/bin/env python3
"""Enable duty of each clock gate at the workload, from a sign-off run's activity."""

import argparse
import re
import sys
from pathlib import Path

GATE_OUTPUT = re.compile(r'^set "::so::activity\((.+)_gate\.u_cell\.GCLK\)" \{(\S+) (\S+)\}$')
CLOCK = re.compile(r'^set "::so::activity\((core_clk|cfg_clk)\)" \{(\S+) (\S+)\}$')
MACRO = re.compile(r'^\s*(fakeram\S+)\s+\\?(\S+)\s+\(')


class InputError(Exception):
    pass


def read_activity(path):
    gates = {}
    clocks = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines:
        match = GATE_OUTPUT.match(line)
        if match:
            gates[match.group(1).replace('\\', '')] = float(match.group(2))
            continue
        match = CLOCK.match(line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    if 'core_clk' not in clocks or clocks['core_clk'] <= 0:
        raise InputError(f'{path}: no toggle rate for core_clk')
    if not gates:
        raise InputError(f'{path}: no clock gate output')
    return gates, clocks['core_clk']


# An SRAM's gate is u_NAME.u_gate beside its macro u_NAME.u_macro.
def read_macros(netlist):
    macros = {}
    try:
        lines = netlist.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error))
    for line in lines:
        match = MACRO.match(line)
        if match and match.group(2).endswith('.u_macro'):
            macros[match.group(2)[:-len('.u_macro')]] = match.group(1)
    if not macros:
        raise InputError(f'{netlist}: no SRAM macro')
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', type=Path, help='folder of a sign-off run of agu_tile')
    parser.add_argument('--netlist', type=Path, required=True, help="the run's tile netlist")
    args = parser.parse_args()
    try:
        gates, clock = read_activity(args.run / 'activity' / 'activity.tcl')
        macros = read_macros(args.netlist)
    except InputError as error:
        print(f'gate duty: {error}', file=sys.stderr)
        return 1

    kinds = {}
    print(f'enable duty of the clock gates in {args.run}, core_clk at {clock:.4g} toggles/s')
    for name in sorted(gates):
        duty = gates[name] / clock
        sram = name[:-len('.u')] if name.endswith('.u') else None
        kind = macros.get(sram, 'registers') if sram else 'registers'
        print(f'  {name + "_gate":48s} {kind:18s} {100 * duty:7.2f}%')
        if kind != 'registers':
            kinds.setdefault(kind, []).append(duty)
    missing = sorted(set(macros) - {name[:-len('.u')] for name in gates if name.endswith('.u')})
    if missing:
        print(f'gate duty: no gate output for the SRAMs {", ".join(missing)}', file=sys.stderr)
        return 1
    for kind in sorted(kinds):
        duties = kinds[kind]
        print(f'SRAM kind {kind}: {len(duties)} gates, mean duty {100 * sum(duties) / len(duties):.2f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
