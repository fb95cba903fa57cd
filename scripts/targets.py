#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

# LIMITS
CORE_INSERTION_PS = 595.0
CFG_INSERTION_PS = 714.0
SKEW_PS = 100.0
HOLD_SHARE_PERCENT = 10.0               # under it, not equal
SLVT_SHARE_PERCENT = 28.0
UTILIZATION_PERCENT = 54.0
CHANNEL_UM = 12.0

TILE = 'agu_tile'
GROUP = 'agu_group'
FLAT_RUNS = [('func', 'SS'), ('func', 'FF'), ('shift', 'SS'), ('shift', 'FF')]
CHECKS = ['clock', 'cells', 'utilization', 'channels']

# Registers by the kit's names (flops and latches); the SRAMs by the macro family.
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)')
SRAM = re.compile(r'^fakeram')


class InputError(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f'no input {path}')
    return open(path, errors='replace')


def setting(path, name):
    with open_input(path) as file:
        text = file.read()
    match = re.search(r'^set ' + re.escape(name) + r'\s+(\{[^}\n]*\}|\S+)', text, re.M)
    if not match:
        raise InputError(f'{path}: no setting {name}')
    return match[1].strip('{}')


# RESULTS
Row = collections.namedtuple('Row', 'target limit figure source status')
rows = []
notes = []
arguments = None


def judge(target, limit, figure, source, passed):
    rows.append(Row(target, limit, figure, source, 'PASS' if passed else 'FAIL'))


def inform(target, figure, source):
    rows.append(Row(target, '', figure, source, 'info'))


def refuse(check, message):
    rows.append(Row(check, '', message, '', 'ERROR'))


def number(value, digits=1):
    return f'{value:,.{digits}f}'


# LEF
def read_lef(path, masters, sites):
    macro = None
    site = None
    in_properties = False
    in_pin = False
    with open_input(path) as file:
        for line_number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'PROPERTYDEFINITIONS':
                in_properties = True
            elif in_properties:
                in_properties = words[:2] != ['END', 'PROPERTYDEFINITIONS']
            elif words[0] == 'SITE' and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == 'MACRO' and len(words) == 2:
                macro = {'name': words[1], 'class': None, 'size': None}
                in_pin = False
            elif site is not None:
                if words[0] == 'SIZE':
                    sites[site] = lef_size(path, line_number, words)
                elif words == ['END', site]:
                    site = None
            elif macro is not None:
                if words[0] in ('PIN', 'OBS'):
                    in_pin = True
                elif words[0] == 'CLASS' and not in_pin and macro['class'] is None:
                    macro['class'] = tuple(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE' and not in_pin and macro['size'] is None:
                    macro['size'] = lef_size(path, line_number, words)
                elif words == ['END', macro['name']]:
                    name = macro['name']
                    if macro['class'] is None or macro['size'] is None:
                        raise InputError(f'{path}:{line_number}: macro {name} has no CLASS or SIZE')
                    entry = (macro['class'], macro['size'])
                    if masters.get(name, entry) != entry:
                        raise InputError(f'{path}: macro {name} differs from an earlier LEF')
                    masters[name] = entry
                    macro = None


def lef_size(path, line_number, words):
    try:
        if words[2] != 'BY':
            raise ValueError
        return float(words[1]), float(words[3])
    except (IndexError, ValueError):
        raise InputError(f'{path}:{line_number}: unparsed SIZE')


def read_libraries(tile_lef):
    paths = sorted(glob.glob(os.path.join(arguments.kit_lef, '*.lef')))
    if not paths:
        raise InputError(f'no LEF in {arguments.kit_lef}')
    masters = {}
    sites = {}
    for path in paths + [tile_lef]:
        read_lef(path, masters, sites)
    return masters, sites


library_cache = []


def libraries():
    if not library_cache:
        library_cache.append(read_libraries(arguments.tile_lef))
    return library_cache[0]


# NETLISTS
# One statement at a time, as the flow writes them: a declaration, or a master and
# an instance name on the first line of an instance. Anything else stops the check.
KEYWORDS = {'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1', 'tri'}
INSTANCE = re.compile(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
ESCAPED = re.compile(r'\\\S+')


def read_netlist(path, top):
    modules = {}
    module = None
    inside = False
    with open_input(path) as file:
        for line_number, line in enumerate(file, 1):
            text = line.strip()
            if not text or (text.startswith('//') and not inside):
                continue
            if not inside:
                word = text.split(None, 1)[0]
                if module is None:
                    match = re.match(r'module\s+([A-Za-z_][\w$]*)\s*[(;]', text)
                    if not match:
                        raise InputError(f'{path}:{line_number}: unparsed line outside a module')
                    module = match[1]
                    modules[module] = []
                elif word == 'endmodule':
                    module = None
                    continue
                elif word not in KEYWORDS:
                    match = INSTANCE.match(text)
                    if not match:
                        raise InputError(f'{path}:{line_number}: unparsed statement')
                    modules[module].append((match[1], match[2].lstrip('\\')))
            if '\\' in text:
                text = ESCAPED.sub('x', text)
            inside = not text.endswith(';')
    if module is not None or inside:
        raise InputError(f'{path}: ends inside a statement or module')
    if top not in modules:
        raise InputError(f'{path}: no module {top}')
    if len(modules) > 1:
        raise InputError(f'{path}: {len(modules)} modules, a flat netlist of {top} was expected')
    return modules[top]


def tally(path, top, masters):
    summary = {
        'cells': 0, 'area': 0.0, 'hold': 0, 'hold_area': 0.0, 'slvt': 0,
        'registers': 0, 'srams': 0, 'tiles': 0, 'names': set(),
        'excluded': collections.Counter(),
    }
    for master, name in read_netlist(path, top):
        if master not in masters:
            raise InputError(f'{path}: {name} is a {master}, which no LEF defines')
        kind, (width, height) = masters[master]
        summary['names'].add(name)
        if SEQUENTIAL.match(master):
            summary['registers'] += 1
        if SRAM.match(master):
            summary['srams'] += 1
        if master == TILE:
            summary['tiles'] += 1
        if kind != ('CORE',):
            summary['excluded'][' '.join(kind)] += 1
            continue
        area = width * height
        summary['cells'] += 1
        summary['area'] += area
        if master.endswith('_SL'):
            summary['slvt'] += 1
        if name.startswith('hold'):
            summary['hold'] += 1
            summary['hold_area'] += area
    if summary['cells'] == 0:
        raise InputError(f'{path}: no standard cells')
    return summary


netlist_cache = {}


def netlists():
    if not netlist_cache:
        masters, _ = libraries()
        tile = tally(arguments.tile_netlist, TILE, masters)
        group = tally(arguments.group_netlist, GROUP, masters)
        if group['tiles'] == 0:
            raise InputError(f'{arguments.group_netlist}: no {TILE} instance')
        netlist_cache.update(tile=tile, group=group)
    return netlist_cache['tile'], netlist_cache['group']


# CLOCK ARRIVALS
HEADER = re.compile(r'^(func|shift) (SS|FF) clock arrivals \(ps\): count, least, mean, most, spread$')
ARRIVALS = re.compile(r'^  (\S.*?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$')
INSERTION = re.compile(r'^(func|shift) (SS|FF) core_clk: insertion (-?\d+\.\d+) to (-?\d+\.\d+), '
                       r'skew (-?\d+\.\d+) with the port registers')
READ = re.compile(r'^read (\S+\.(?:v|spef))(\s|$)')


def read_flat_log(path):
    with open_input(path) as file:
        lines = file.read().splitlines()
    starts = [index for index, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        raise InputError(f'{path}: {len(starts)} clock arrival tables, one expected')
    mode, corner = HEADER.match(lines[starts[0]]).groups()

    table = {}
    end = starts[0] + 1
    for line in lines[end:]:
        match = ARRIVALS.match(line)
        if not match:
            break
        end += 1
        name = match[1]
        count = int(match[2])
        least, mean, most, spread = (float(value) for value in match.groups()[2:])
        if name in table or count == 0 or not least <= mean <= most or abs(most - least - spread) > 0.15:
            raise InputError(f'{path}:{end}: arrival row {name} is repeated or does not add up')
        table[name] = {'count': count, 'least': least, 'mean': mean, 'most': most, 'spread': spread}
    for name in ('all core_clk', 'all cfg_clk', 'ingress bay core_clk'):
        if name not in table:
            raise InputError(f'{path}: no arrival row {name}')
    core = table['all core_clk']
    bay = table['ingress bay core_clk']
    if bay['least'] < core['least'] or bay['most'] > core['most']:
        raise InputError(f'{path}: the port registers lie outside the all core_clk row')

    summaries = [INSERTION.match(line) for line in lines[end:]]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1 or summaries[0].groups()[:2] != (mode, corner):
        raise InputError(f'{path}: no single core_clk insertion line of {mode} {corner}')
    least, most, skew = (float(value) for value in summaries[0].groups()[2:])
    if abs(least - core['least']) > 0.06 or abs(most - core['most']) > 0.06 or abs(skew - core['spread']) > 0.15:
        raise InputError(f'{path}: the insertion line and the all core_clk row disagree')

    # A netlist or SPEF rewritten after the run leaves the log out of date.
    log_time = os.path.getmtime(path)
    for line in lines:
        match = READ.match(line)
        if match and os.path.isfile(match[1]) and os.path.getmtime(match[1]) > log_time:
            raise InputError(f'{path} is older than {match[1]}, which it read')
    return mode, corner, table


def check_clock():
    tile, group = netlists()
    tiles = group['tiles']
    divider = setting(arguments.group_settings, 'divider_register')
    if divider not in group['names']:
        raise InputError(f'{arguments.group_netlist}: no divider register {divider}')

    # The divider's register makes cfg_clk and is no sink of the tree.
    sinks = group['registers'] - 1 + tiles * (tile['registers'] + tile['srams'])
    srams = tiles * tile['srams']

    logs = arguments.flat_log or [os.path.join(arguments.build, GROUP, f'flat_{mode}_{corner}.log')
                                  for mode, corner in FLAT_RUNS]
    seen = set()
    for path in logs:
        mode, corner, table = read_flat_log(path)
        if (mode, corner) in seen:
            raise InputError(f'{path}: a second log of {mode} {corner}')
        seen.add((mode, corner))
        run = f'{mode} {corner}'
        core = table['all core_clk']
        cfg = table['all cfg_clk']
        sram_rows = {name: row for name, row in table.items() if name.startswith('sram ')}

        listed = core['count'] + cfg['count']
        sram_pins = sum(row['count'] for row in sram_rows.values())
        per_tile = tile['registers'] + tile['srams']
        whole_tiles = sum(table.get(f'tile {index} core_clk', {}).get('count') == per_tile for index in range(tiles))
        judge(f'clock sinks listed, {run}', f'{sinks:,} registers, {srams} SRAMs, {tiles} tiles',
              f'{listed:,} registers, {sram_pins} SRAMs, {whole_tiles} tiles', path,
              listed == sinks and sram_pins == srams and whole_tiles == tiles)

        latest = max([core['most']] + [row['most'] for row in sram_rows.values()])
        judge(f'insertion core_clk, {run}', f'{number(CORE_INSERTION_PS, 0)} ps',
              f'{number(latest)} ps', path, latest <= CORE_INSERTION_PS)
        judge(f'insertion cfg_clk, {run}', f'{number(CFG_INSERTION_PS, 0)} ps',
              f'{number(cfg["most"])} ps', path, cfg['most'] <= CFG_INSERTION_PS)

        bay = table['ingress bay core_clk']
        judge(f'skew core_clk, {run}', f'{number(SKEW_PS, 0)} ps',
              f'{number(core["spread"])} ps, port registers {number(bay["least"])} to {number(bay["most"])} ps',
              path, core['spread'] <= SKEW_PS)
        judge(f'skew cfg_clk, {run}', f'{number(SKEW_PS, 0)} ps', f'{number(cfg["spread"])} ps',
              path, cfg['spread'] <= SKEW_PS)
        both = max(core['most'], cfg['most']) - min(core['least'], cfg['least'])
        inform(f'spread of both clocks, {run}', f'{number(both)} ps', path)
    if not arguments.flat_log and len(seen) != len(FLAT_RUNS):
        raise InputError('the four flat timing runs are not all there')


# HOLD BUFFERS AND SLVT
# Cells are the masters of LEF class CORE alone, as the flow's own hold report counts
# them: macros and the tile (BLOCK), fillers and decaps (CORE SPACER), taps (CORE
# WELLTAP) and tie cells (CORE TIEHIGH, CORE TIELOW) are left out.
def check_cells():
    tile, group = netlists()
    tiles = group['tiles']
    levels = [(TILE, tile, arguments.tile_netlist), (f'{GROUP} own', group, arguments.group_netlist)]
    sources = f'{arguments.tile_netlist}, {arguments.group_netlist}'

    # Each level is implemented and handed off on its own, so the share holds at each
    # level as well as across the block.
    for name, level, path in levels:
        share = 100.0 * level['hold_area'] / level['area']
        judge(f'hold buffers, {name}', f'under {number(HOLD_SHARE_PERCENT, 0)}% of cell area',
              f'{share:.2f}% ({level["hold"]:,} cells, {number(level["hold_area"])} of {number(level["area"])} um2)',
              path, share < HOLD_SHARE_PERCENT)
    hold_area = group['hold_area'] + tiles * tile['hold_area']
    area = group['area'] + tiles * tile['area']
    share = 100.0 * hold_area / area
    judge(f'hold buffers, block ({tiles} tiles)', f'under {number(HOLD_SHARE_PERCENT, 0)}% of cell area',
          f'{share:.2f}% ({number(hold_area)} of {number(area)} um2)', sources, share < HOLD_SHARE_PERCENT)

    for name, level, path in levels:
        share = 100.0 * level['slvt'] / level['cells']
        inform(f'SLVT cells, {name}', f'{share:.2f}% ({level["slvt"]:,} of {level["cells"]:,})', path)
    slvt = group['slvt'] + tiles * tile['slvt']
    cells = group['cells'] + tiles * tile['cells']
    share = 100.0 * slvt / cells
    judge(f'SLVT cells, block ({tiles} tiles)', f'{number(SLVT_SHARE_PERCENT, 0)}% of cells',
          f'{share:.2f}% ({slvt:,} of {cells:,})', sources, share <= SLVT_SHARE_PERCENT)

    for name, level, path in levels:
        left_out = ', '.join(f'{count:,} {kind}' for kind, count in sorted(level['excluded'].items()))
        notes.append(f'Not counted as cells in {name}: {left_out or "none"}.')


# DEF
ROW_LINE = re.compile(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)'
                      r'(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;')
COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(.*);$')
PLACEMENT = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b')

def_cache = {}


def read_def(path):
    if path in def_cache:
        return def_cache[path]
    masters, sites = libraries()
    units = None
    row_boxes = []
    components = []
    declared = None
    statement = ''
    with open_input(path) as file:
        for line_number, line in enumerate(file, 1):
            text = line.strip()
            if declared is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = int(text.split()[3])
                elif text.startswith('ROW '):
                    match = ROW_LINE.match(text)
                    if not match or match[1] not in sites or units is None:
                        raise InputError(f'{path}:{line_number}: unparsed ROW')
                    site_width, site_height = (round(value * units) for value in sites[match[1]])
                    x, y = int(match[2]), int(match[3])
                    across, up = int(match[4] or 1), int(match[5] or 1)
                    step_x, step_y = int(match[6] or 0), int(match[7] or 0)
                    row_boxes.append((x, y, x + (across - 1) * step_x + site_width,
                                      y + (up - 1) * step_y + site_height))
                elif text.startswith('COMPONENTS '):
                    declared = int(text.split()[1])
                elif text.startswith('END DESIGN'):
                    break
                continue
            if text.startswith('END COMPONENTS'):
                break
            statement = f'{statement} {text}' if statement else text
            if not statement.endswith(';'):
                continue
            match = COMPONENT.match(statement)
            if not match or match[2] not in masters:
                raise InputError(f'{path}:{line_number}: unparsed component or unknown master')
            placement = PLACEMENT.search(match[3])
            origin = (int(placement[1]), int(placement[2]), placement[3]) if placement else None
            components.append((match[1], match[2], origin))
            statement = ''
    if units is None or not row_boxes or declared is None or len(components) != declared:
        raise InputError(f'{path}: no units, rows or complete COMPONENTS section')
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    def_cache[path] = units, core, components
    return def_cache[path]


# UTILIZATION
# Cells, taps and macros over the core, with the core taken as the bounding box of the
# rows; fillers and decaps are left out. The 54% sizes the outline from the netlist as
# synthesized, so the floorplan's figure, after the scan swap and before any repair, is
# judged. Placement, the tree and repair add cells later, and those figures are listed.
def check_utilization():
    masters, _ = libraries()
    tolerance = 100.0 * float(setting(arguments.settings, 'utilization_tolerance'))
    stages = [('floorplan', arguments.tile_floorplan_def), ('placed', arguments.tile_placed_def),
              ('final', arguments.tile_def)]
    for stage, path in stages:
        units, core, components = read_def(path)
        area = sum(masters[master][1][0] * masters[master][1][1] for _, master, _ in components
                   if masters[master][0] != ('CORE', 'SPACER'))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        share = 100.0 * area / core_area
        figure = f'{share:.2f}% ({number(area)} of {number(core_area)} um2)'
        if stage == 'floorplan':
            judge(f'utilization {TILE}, floorplan', f'{number(UTILIZATION_PERCENT, 0)}% within {tolerance:.1f} points',
                  figure, path, abs(share - UTILIZATION_PERCENT) <= tolerance)
        else:
            inform(f'utilization {TILE}, {stage}', figure, path)


# PLAIN CHANNELS
# A plain channel is the strip between two facing macro edges, or between a macro edge
# and the core edge, with no other macro in it, that is narrower than the length over
# which its two sides face each other. A gap as wide as it is long or wider is open floor
# for logic. The group's spine and bays are strips as well, but the floorplan gives them
# to the stations and the ingress and AXI registers, so they are listed and not judged.
SIDES = {'west': (0, -1), 'east': (0, 1), 'south': (1, -1), 'north': (1, 1)}


def macro_boxes(components, masters, units, path):
    boxes = []
    for name, master, origin in components:
        kind, (width, height) = masters[master]
        if kind[0] != 'BLOCK':
            continue
        if origin is None:
            raise InputError(f'{path}: macro {name} is not placed')
        x, y, orient = origin
        width, height = round(width * units), round(height * units)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append((name, (x, y, x + width, y + height)))
    return boxes


def find_channels(boxes, core, path):
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                raise InputError(f'{path}: macros {name} and {other_name} overlap')

    gaps = {}
    for name, box in boxes:
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            raise InputError(f'{path}: macro {name} is not inside the core')
        for side, (axis, sign) in SIDES.items():
            across = 1 - axis
            edge = box[axis + 2] if sign > 0 else box[axis]
            partner = 'core edge'
            width = sign * ((core[axis + 2] if sign > 0 else core[axis]) - edge)
            length = box[across + 2] - box[across]
            for other_name, other in boxes:
                overlap = min(box[across + 2], other[across + 2]) - max(box[across], other[across])
                if other_name == name or overlap <= 0:
                    continue
                distance = sign * ((other[axis] if sign > 0 else other[axis + 2]) - edge)
                if 0 <= distance < width:
                    partner, width, length = other_name, distance, overlap
            key = (axis, tuple(sorted((name, partner)))) if partner != 'core edge' else (axis, (name, side))
            gaps[key] = (name, partner, side, axis, width, length)
    return list(gaps.values())


def check_channels():
    masters, _ = libraries()
    for level, path in ((TILE, arguments.tile_def), (GROUP, arguments.group_def)):
        units, core, components = read_def(path)
        boxes = macro_boxes(components, masters, units, path)
        if not boxes:
            raise InputError(f'{path}: no macros')
        plain = []
        abutted = 0
        lines = []
        for name, partner, side, axis, width, length in find_channels(boxes, core, path):
            if width == 0:
                abutted += 1
                continue
            if level == GROUP and (axis == 1) == (partner != 'core edge'):
                kind = 'floorplan logic region'
            elif width < length:
                kind = 'plain channel'
                plain.append(width / units)
            else:
                kind = 'open floor'
            lines.append((width / units, f'  {name} {side} to {partner}: {width / units:.3f} um wide, '
                                         f'{length / units:.3f} um long, {kind}'))
        lines.sort(key=lambda item: -item[0])
        notes.append(f'Gaps of {level} ({path}), {abutted} sides abutted:')
        notes.extend(text for _, text in lines)
        widest = max(plain, default=0.0)
        judge(f'plain channels, {level}', f'{number(CHANNEL_UM, 0)} um',
              f'widest {widest:.3f} um of {len(plain)}', path, widest <= CHANNEL_UM)


# REPORT
def report():
    header = Row('target', 'limit', 'figure', 'source', 'result')
    widths = [max(len(getattr(row, field)) for row in [header] + rows) for field in Row._fields]
    for row in [header] + rows:
        print('  '.join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    for note in notes:
        print(note)
    failed = [row for row in rows if row.status in ('FAIL', 'ERROR')]
    judged = [row for row in rows if row.status in ('PASS', 'FAIL')]
    met = sum(row.status == 'PASS' for row in judged)
    refused = sum(row.status == 'ERROR' for row in rows)
    print(f'targets met: {met} of {len(judged)}, checks that could not run: {refused}')
    if arguments.json:
        os.makedirs(os.path.dirname(arguments.json) or '.', exist_ok=True)
        summary = {
            'generated_by': 'scripts/targets.py',
            'passed': not failed,
            'targets': [{'target': row.target, 'limit': row.limit, 'figure': row.figure, 'source': row.source,
                         'pass': None if row.status == 'info' else row.status == 'PASS'} for row in rows],
        }
        with open(arguments.json, 'w') as file:
            json.dump(summary, file, indent=1)
            file.write('\n')
    return 1 if failed else 0


def main():
    global arguments
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default='build')
    parser.add_argument('--only', default=','.join(CHECKS))
    parser.add_argument('--flat-log', action='append')
    parser.add_argument('--tile-netlist')
    parser.add_argument('--group-netlist')
    parser.add_argument('--tile-def')
    parser.add_argument('--tile-placed-def')
    parser.add_argument('--tile-floorplan-def')
    parser.add_argument('--group-def')
    parser.add_argument('--tile-lef')
    parser.add_argument('--kit-lef', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms', 'asap7', 'lef'))
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--group-settings', default='flow/group/settings.tcl')
    parser.add_argument('--json')
    arguments = parser.parse_args()
    tile_build = os.path.join(arguments.build, TILE)
    group_build = os.path.join(arguments.build, GROUP)
    defaults = {
        'tile_netlist': os.path.join(tile_build, 'final.v'),
        'group_netlist': os.path.join(group_build, 'final.v'),
        'tile_def': os.path.join(tile_build, 'final.def'),
        'tile_placed_def': os.path.join(tile_build, '7_place.def'),
        'tile_floorplan_def': os.path.join(tile_build, '2_scan.def'),
        'group_def': os.path.join(group_build, 'final.def'),
        'tile_lef': os.path.join(group_build, 'tile_views', f'{TILE}.lef'),
    }
    for name, path in defaults.items():
        if getattr(arguments, name) is None:
            setattr(arguments, name, path)

    checks = arguments.only.split(',')
    unknown = set(checks) - set(CHECKS)
    if unknown:
        parser.error(f'unknown checks {", ".join(sorted(unknown))}')
    for check in checks:
        try:
            globals()[f'check_{check}']()
        except (InputError, OSError) as error:
            refuse(check, str(error))
    return report()


if __name__ == '__main__':
    sys.exit(main())
