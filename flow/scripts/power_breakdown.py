#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
           'macro_power_mw', 'leakage_power_mw']
COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
TREE_NAME = re.compile(r'^(clkbuf_|clkload|delaybuf_|partition_clock_|top_clock_delay|sram_clock_delay)|_clk_buffer')
GATE_CELL = re.compile(r'^sg13g2_s?lgcp_')
REGISTER_CELL = re.compile(r'^sg13g2_(\w*df|dl[hl])')
MACRO_CELL = re.compile(r'^RM_IHPSG13_')
PHYSICAL_CELL = re.compile(r'^sg13g2_(fill|decap|tie|antenna|tap)')
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
YOSYS_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
BIT_INDEX = re.compile(r'(\[\d+\])+$')
CLOCK_PINS = ['CLK', 'GATE', 'GATE_N']
DATA_PINS = ['Q', 'Q_N']
GATED_BELOW = 0.95
GROUP_MIN = 16
CLASSES = [
    ('tree', 'Clock tree buffers and inverters'),
    ('gate', 'Clock gates'),
    ('ungated', 'Registers, ungated'),
    ('gated', 'Registers, gated'),
    ('logic', 'Combinational'),
    ('macro', 'Macros (SRAM)'),
    ('partition', 'Partitions'),
    ('physical', 'Ties, fill, tap and antenna'),
]


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f'{path}: no such file')
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f'{where}: "{text}" is not a number')
    if not math.isfinite(value):
        raise InputError(f'{where}: "{text}" is not a finite number')
    return value


# INPUTS

def read_report(folder):
    path = need(folder / 'report.json')
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f'{path}: {error}')
    figures = report.get('figures', {})
    missing = [name for name in FIGURES + ['period_ns'] if name not in figures]
    if missing:
        raise InputError(f'{path}: no figure {", ".join(missing)}')
    clocks = {}
    for key, value in figures.items():
        match = re.fullmatch(r'period_(\w+)_ns', key)
        if match:
            clocks[match[1]] = 2e9 / value
    if not clocks:
        clocks['main'] = 2e9 / figures['period_ns']
    return report.get('name', folder.name), figures, clocks


def read_instances(folder):
    path = need(folder / 'power' / 'instances.tsv')
    rows = []
    with open(path, newline='') as table:
        lines = csv.reader(table, delimiter='\t')
        header = next(lines, None)
        if header != COLUMNS:
            raise InputError(f'{path}:1: header is not {" ".join(COLUMNS)}')
        for count, fields in enumerate(lines, start=2):
            where = f'{path}:{count}'
            if len(fields) != len(COLUMNS):
                raise InputError(f'{where}: {len(fields)} fields, not {len(COLUMNS)}')
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise InputError(f'{where}: empty instance or cell')
            watts = [number(text, where) for text in fields[2:]]
            rows.append((name, cell, *[value * 1e3 for value in watts]))
    if not rows:
        raise InputError(f'{path}: no instance rows')
    return rows


def read_activity(folder):
    path = need(folder / 'activity' / 'activity.tcl')
    activity = {}
    trailer = False
    with open(path) as lines:
        for count, line in enumerate(lines, start=1):
            line = line.rstrip('\n')
            where = f'{path}:{count}'
            if line.startswith('set "::so::activity('):
                match = ACTIVITY_LINE.fullmatch(line)
                if trailer or not match:
                    raise InputError(f'{where}: cannot read "{line[:80]}"')
                pin = re.sub(r'\\(.)', r'\1', match[1])
                activity[pin] = (number(match[2], where), number(match[3], where))
            elif line.startswith('foreach') and activity:
                trailer = True
            elif line.strip() and not trailer:
                raise InputError(f'{where}: cannot read "{line[:80]}"')
    if not activity:
        raise InputError(f'{path}: no pin activity')
    return activity


def read_annotation(folder):
    log = folder / 'power' / 'power.log'
    left = folder / 'power' / 'unannotated.txt'
    if not log.is_file() or not left.is_file():
        return None
    pins = None
    for line in log.read_text().splitlines():
        match = re.fullmatch(r'PINS (\d+)', line.strip())
        if match:
            pins = int(match[1])
    if pins is None:
        return None
    missing = sum(1 for line in left.read_text().splitlines() if line.strip())
    return pins, missing


def read_clock_group(folder):
    path = folder / 'power' / 'clocks.log'
    if not path.is_file():
        return None
    group = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ['GROUP', 'clock'] and len(fields) == 3:
            group.add(fields[2])
    return group or None


# CLASSES

def pin_activity(activity, instance, names):
    for name in names:
        if f'{instance}.{name}' in activity:
            return activity[f'{instance}.{name}']
    raise InputError(f'no activity for {instance}.{"/".join(names)}')


def clock_of(density, duty, clocks):
    # A gated clock keeps half a period high per pulse, so density / (2 * duty) gives the clock it came from.
    if density <= 0 or duty <= 0:
        return max(clocks.values())
    source = density / (2 * duty)
    return min(clocks.values(), key=lambda clock: abs(math.log(clock / source)))


def classify(rows, activity, clocks):
    registers = {}
    kinds = {}
    for name, cell, *_ in rows:
        if MACRO_CELL.match(cell):
            kind = 'macro'
        elif REGISTER_CELL.match(cell):
            density, duty = pin_activity(activity, name, CLOCK_PINS)
            clock = clock_of(density, duty, clocks)
            data = pin_activity(activity, name, DATA_PINS)[0]
            registers[name] = (density / clock, data / clock)
            kind = 'gated' if density < GATED_BELOW * clock else 'ungated'
        elif GATE_CELL.match(cell):
            kind = 'gate'
        elif not cell.startswith('sg13g2_'):
            kind = 'partition'
        elif TREE_NAME.search(name):
            kind = 'tree'
        elif PHYSICAL_CELL.match(cell):
            kind = 'physical'
        else:
            kind = 'logic'
        kinds[name] = kind
    return kinds, registers


def register_group(name):
    return BIT_INDEX.sub('', YOSYS_SUFFIX.sub('', name))


# TABLES

def table(heads, body):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [heads] + body:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return lines + ['']


def heading(text, mark):
    return [text, mark * len(text), '']


def mw(value):
    return f'{value + 0.0:,.3f}' if abs(value) >= 0.0005 else '0.000'


def count(value):
    return f'{value:,}'


def level_section(folder):
    name, figures, clocks = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    try:
        kinds, registers = classify(rows, activity, clocks)
    except InputError as error:
        raise InputError(f'{folder / "activity" / "activity.tcl"}: {error}')
    clock_group = read_clock_group(folder)
    annotation = read_annotation(folder)
    total = sum(row[5] for row in rows)
    outside = figures['power_mw'] - total
    out = heading(name, '-')

    # BY CLASS
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0, 0.0])
    for row in rows:
        entry = sums[kinds[row[0]]]
        entry[0] += 1
        for index in range(4):
            entry[1 + index] += row[2 + index]
        if clock_group is not None and row[0] in clock_group:
            entry[5] += 1
            entry[6] += row[5]
    heads = ['Class', 'Cells', 'Internal mW', 'Switching mW', 'Leakage mW', 'Total mW']
    if clock_group is not None:
        heads += ["In OpenSTA's clock group", 'Its mW']
    body = []
    for kind, label in CLASSES:
        if kind not in sums:
            continue
        entry = sums[kind]
        line = [label, count(entry[0])] + [mw(value) for value in entry[1:5]]
        if clock_group is not None:
            line += [count(entry[5]), mw(entry[6])]
        body.append(line)
    line = ['All instances', count(len(rows))] + [mw(sum(row[index] for row in rows)) for index in range(2, 6)]
    if clock_group is not None:
        line += [count(sum(entry[5] for entry in sums.values())), mw(sum(entry[6] for entry in sums.values()))]
    body.append(line)
    out += heading('Power by class', '~')
    out += ['Clock tree cells are picked by instance name, clock gates, registers, macros and',
            'physical cells by master. A register is gated when its clock pin toggles below',
            f'{GATED_BELOW:.0%} of its clock. OpenSTA puts every instance with a clock on an output',
            'into its clock group, so clock_power_mw takes in the clock gates and any buffer',
            'on a clock net, whatever its name.', '']
    out += table(heads, body)
    if 'partition' in sums:
        out += [f'The instance table gives the {sums["partition"][0]} partition instances no power. '
                f'power_mw less the instance sum is {mw(outside)} mW, which is the partitions at '
                'their own run\'s power.', '']

    # REPORT FIGURES
    body = [[key, mw(figures[key])] for key in FIGURES]
    body.append(['instance table sum', mw(total)])
    if clock_group is not None:
        body.append(['clocks.log clock group, from the instance table', mw(sum(entry[6] for entry in sums.values()))])
    out += heading('Sign-off figures', '~')
    out += table(['Figure (report.json)', 'mW'], body)

    # BY CELL TYPE
    cells = defaultdict(lambda: [0, 0.0])
    for name, cell, *watts in rows:
        cells[cell][0] += 1
        cells[cell][1] += watts[3]
    ranked = sorted(cells.items(), key=lambda item: -item[1][1])[:15]
    out += heading('Power by cell type', '~')
    out += table(['Master', 'Cells', 'mW', 'Share of instances'],
                 [[f'``{cell}``', count(entry[0]), mw(entry[1]), f'{entry[1] / total:.1%}'] for cell, entry in ranked])

    # BY UNIT
    units = {name.split('.', 1)[0] for name, kind in kinds.items()
             if '.' in name and kind in ('ungated', 'gated', 'gate', 'macro')}
    per_unit = defaultdict(lambda: [0, 0, 0.0])
    for name, cell, *watts in rows:
        kind = kinds[name]
        if kind in ('physical', 'partition') and not cell.startswith('sg13g2_tie'):
            continue
        head = name.split('.', 1)[0]
        unit = head if '.' in name and head in units else '(top)'
        per_unit[unit][0] += 1
        per_unit[unit][1] += kind in ('ungated', 'gated')
        per_unit[unit][2] += watts[3]
    ranked = sorted(per_unit.items(), key=lambda item: -item[1][2])
    out += heading('Power by unit', '~')
    out += ['The unit is the first level of the instance name. Synthesis names its cells',
            'at the top of a flat netlist, so most combinational cells and the clock tree fall',
            'under (top). Fill, tap, antenna and partition instances are left out.', '']
    out += table(['Unit', 'Cells', 'Registers', 'mW'],
                 [[f'``{unit}``' if unit != '(top)' else unit, count(entry[0]), count(entry[1]), mw(entry[2])]
                  for unit, entry in ranked])

    # REGISTER GROUPS
    power = {row[0]: row[5] for row in rows}
    groups = defaultdict(list)
    for name in registers:
        groups[register_group(name)].append(name)
    large = [(group, members) for group, members in groups.items() if len(members) >= GROUP_MIN]
    large.sort(key=lambda item: -sum(power[name] for name in item[1]))
    body = []
    for group, members in large[:30]:
        watts = sum(power[name] for name in members)
        clocked = sum(registers[name][0] for name in members) / len(members)
        data = sum(registers[name][1] for name in members) / len(members)
        body.append([f'``{group}``', count(len(members)), mw(watts), f'{watts * 1e3 / len(members):.2f}',
                     f'{clocked:.4f}', f'{data:.4f}'])
    out += heading('Large register groups', '~')
    out += [f'Registers are grouped by name without bit index and Yosys suffix, {GROUP_MIN} flops',
            f'or more, {len(large)} groups in all, the 30 largest by power shown. Clocked is the mean clock pin',
            'density over the clock\'s, which is the enable duty of a gated group. Data is the mean Q',
            'density over the clock\'s, a lower bound on how often the register loads.', '']
    if body:
        out += table(['Group', 'Flops', 'mW', 'uW per flop', 'Clocked', 'Data'], body)
    else:
        out += ['No group has that many flops.', '']
    rest = [members for group, members in large[30:] if kinds[members[0]] == 'gated']
    if rest:
        flops = [name for members in rest for name in members]
        out += [f'Below the table are {len(rest)} gated groups with {count(len(flops))} flops, '
                f'{mw(sum(power[name] for name in flops))} mW in all, clocked '
                f'{sum(registers[name][0] for name in flops) / len(flops):.4f} on average.', '']

    # ANNOTATION
    out += heading('Annotation', '~')
    if annotation is None:
        out += ['The folder has no power/unannotated.txt or no PINS line in power/power.log,',
                'so the annotated fraction was not checked.', '']
    else:
        pins, missing = annotation
        if pins == 0:
            raise InputError(f'{folder / "power" / "power.log"}: PINS 0')
        out += [f'{count(pins - missing)} of {count(pins)} pins ({(pins - missing) / pins:.2%}) had their '
                'activity from the workload run.', '']
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', action='append', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()
    lines = []
    try:
        for folder in args.signoff:
            if not folder.is_dir():
                raise InputError(f'{folder}: no such folder')
            lines += level_section(folder)
    except InputError as error:
        sys.exit(f'power_breakdown: {error}')
    args.out.write_text('\n'.join(lines).rstrip('\n') + '\n')


if __name__ == '__main__':
    main()
