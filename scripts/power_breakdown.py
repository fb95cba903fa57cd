#!/usr/bin/env python3
"""Power breakdown of one sign-off run, by group and by SRAM kind, as a table."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

GROUPS = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
          'leakage_power_mw', 'internal_power_mw', 'switching_power_mw']


class InputError(Exception):
    pass


def read_figures(report):
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f'{report}: {error}')
    power = data.get('checks', {}).get('power')
    if not isinstance(power, dict) or power.get('status') != 'pass':
        raise InputError(f'{report}: the power check did not pass in this run')
    figures = data.get('figures', {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        raise InputError(f'{report}: no figure {", ".join(missing)}')
    return {name: figures[name] for name in GROUPS}


# SRAM KINDS
# The instance table gives watts by Liberty; the stated macro powers of the
# limits come on top of it in macro_power_mw and are listed apart.
def read_macros(table):
    kinds = {}
    try:
        with table.open(newline='') as handle:
            rows = csv.DictReader(handle, delimiter='\t')
            wanted = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
            if not rows.fieldnames or not wanted <= set(rows.fieldnames):
                raise InputError(f'{table}: columns {rows.fieldnames}, expected {sorted(wanted)}')
            for row in rows:
                if not row['cell'].startswith('fakeram'):
                    continue
                try:
                    values = [float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w')]
                except ValueError:
                    raise InputError(f'{table}: unreadable line for {row["instance"]}')
                kind = kinds.setdefault(row['cell'], [0, 0.0, 0.0, 0.0, 0.0])
                kind[0] += 1
                for index, value in enumerate(values):
                    kind[index + 1] += value
    except OSError as error:
        raise InputError(str(error))
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', type=Path, help='a sign-off run folder, such as build/signoff/agu_tile')
    parser.add_argument('--limits', type=Path, required=True,
                        help="the level's limits, whose [power] macro_mw gives each macro's stated power")
    args = parser.parse_args()

    try:
        figures = read_figures(args.run / 'report.json')
        kinds = read_macros(args.run / 'power' / 'instances.tsv')
        try:
            with args.limits.open('rb') as handle:
                stated = tomllib.load(handle).get('power', {}).get('macro_mw', {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f'{args.limits}: {error}')
    except InputError as error:
        print(f'power breakdown: {error}', file=sys.stderr)
        return 1

    print(f'power breakdown of {args.run}, mW')
    for name in GROUPS:
        print(f'  {name:26s} {figures[name]:9.3f}')
    if not kinds:
        print('  no SRAM at this level')
        return 0
    print('  SRAM kind              count  internal  switching  leakage  Liberty  stated    total')
    total = 0.0
    for cell in sorted(kinds):
        count, internal, switching, leakage, liberty = kinds[cell]
        if cell not in stated:
            print(f'power breakdown: no stated power given for {cell}', file=sys.stderr)
            return 1
        own = stated[cell] * count
        total += liberty + own
        print(f'  {cell:22s} {count:5d} {internal:9.3f} {switching:10.3f} {leakage:8.3f} {liberty:8.3f}'
              f' {own:7.3f} {liberty + own:8.3f}')
    print(f'  SRAMs in all {total:.3f} mW of macro_power_mw {figures["macro_power_mw"]:.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
