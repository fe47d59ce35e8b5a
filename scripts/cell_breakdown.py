#!/usr/bin/env python3
"""Standard cells that each stage of the layout adds and removes.

Reads the synthesized netlist and the DEF of each stage, in stage order, and
groups the cells by the name that the step which added them gives (hold,
load_slew, rebuffer, clkbuf and so on). Taps, edge cells, fill and macros are
left out, as in the placed-cell count. Fails on a file that it cannot read or
that holds no components.
"""

import argparse
import collections
import json
import re
import sys

SKIPPED_MASTERS = re.compile(r'^(TAPCELL|FILLER|DECAP|fake)')
SKIPPED_NAMES = re.compile(r'^(PHY_EDGE_ROW|TAP_TAPCELL_ROW|FILLER)')


def origin(name):
    name = name.lstrip('\\')
    if re.match(r'^_\d+_$', name) or name.startswith('u_') or '.' in name:
        return 'synthesis'
    if name.startswith('clkbuf'):
        return 'clock tree'
    return re.sub(r'[_\d]+$', '', name) or 'unnamed'


CLOCK_ORIGINS = ('clock tree', 'macro_clock_buffer', 'tclk_balance_mclk', 'tclk_balance_pclk',
                 'tclk_balance_fclk', 'tclk_sink_buffer')
REPAIR_ORIGINS = ('rebuffer', 'load_slew', 'split', 'input', 'output', 'port_buffer', 'scan_enable_buffer',
                  'scan_enable_leaf_buffer', 'scan_enable_port_buffer', 'scan_in_buffer', 'scan_out_buffer',
                  'macro_input_buffer')


def power_group(name, master):
    if master.startswith('fake'):
        return 'macros'
    if re.match(r'^(DFF|SDF)', master):
        return 'registers'
    kind = origin(name)
    if kind in CLOCK_ORIGINS or re.match(r'^(ICG|CKINV)', master) or '_gate.u_cell' in name \
            or name.startswith('u_pclk_mux'):
        return 'clock tree and gates'
    if kind == 'hold':
        return 'hold cells'
    if kind in REPAIR_ORIGINS:
        return 'repair and port buffers'
    return 'other logic'


def power_split(path):
    groups = collections.Counter()
    count = collections.Counter()
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            sys.exit(f'cell_breakdown: {path} is not a table of instance power')
        total_column = header.index('total_w')
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'cell_breakdown: unparsed line in {path}: {line.strip()}')
            name, master = fields[0].replace('\\', ''), fields[1]
            if SKIPPED_MASTERS.match(master) and not master.startswith('fake'):
                continue
            group = power_group(name, master)
            groups[group] += float(fields[total_column])
            count[group] += 1
    if not groups:
        sys.exit(f'cell_breakdown: no power read from {path}')
    return groups, count


def netlist_cells(path):
    text = open(path).read()
    cells = {}
    for master, name in re.findall(r'^\s*(\w+_ASAP7_75t_[A-Z]+|fake\w+)\s+(\S+)\s*\(', text, re.M):
        if not SKIPPED_MASTERS.match(master):
            cells[name.lstrip('\\')] = master
    return cells


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside and line.lstrip().startswith('- '):
                fields = line.split()
                name = fields[1].replace('\\', '')
                master = fields[2]
                if SKIPPED_MASTERS.match(master) or SKIPPED_NAMES.match(name):
                    continue
                cells[name] = master
    return cells


def flavor(master):
    match = re.search(r'_ASAP7_75t_([A-Z]+)$', master)
    return match.group(1) if match else '?'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--stage', action='append', required=True, metavar='NAME=DEF')
    parser.add_argument('--csv')
    parser.add_argument('--power', help='instance power table of the workload run')
    parser.add_argument('--power-report', help='report.json of that run, for the macros and the total')
    args = parser.parse_args()

    stages = [('synthesis', netlist_cells(args.netlist))]
    for item in args.stage:
        name, _, path = item.partition('=')
        stages.append((name, def_cells(path)))
    for name, cells in stages:
        if not cells:
            sys.exit(f'cell_breakdown: no standard cells read for {name}')

    rows = []
    print(f'{"stage":<12} {"cells":>8} {"added":>7} {"removed":>8} {"resized":>8}  added by origin')
    previous = None
    for name, cells in stages:
        if previous is None:
            print(f'{name:<12} {len(cells):>8}')
            previous = cells
            continue
        added = [cell for cell in cells if cell not in previous]
        removed = [cell for cell in previous if cell not in cells]
        resized = sum(1 for cell in cells if cell in previous and previous[cell] != cells[cell])
        by_origin = collections.Counter(origin(cell) for cell in added)
        gone = collections.Counter(origin(cell) for cell in removed)
        print(f'{name:<12} {len(cells):>8} {len(added):>7} {len(removed):>8} {resized:>8}  '
              + ', '.join(f'{key} {count}' for key, count in by_origin.most_common()))
        if gone:
            print(f'{"":<12} {"":>8} {"":>7} {"":>8} {"":>8}  removed: '
                  + ', '.join(f'{key} {count}' for key, count in gone.most_common()))
        for key in sorted(set(by_origin) | set(gone)):
            rows.append((name, key, by_origin.get(key, 0), gone.get(key, 0)))
        previous = cells

    final = stages[-1][1]
    share = collections.Counter(origin(cell) for cell in final)
    vt = collections.Counter(flavor(master) for master in final.values())
    print()
    print(f'last stage, {len(final)} cells by origin: '
          + ', '.join(f'{key} {count}' for key, count in share.most_common()))
    print('by threshold voltage: ' + ', '.join(f'{key} {count}' for key, count in vt.most_common()))

    if args.power:
        groups, count = power_split(args.power)
        total = sum(groups.values())
        if args.power_report:
            # the macros' power is the figure of their power view, which the
            # instance table leaves out
            figures = json.load(open(args.power_report))['checks']['power']['figures']
            groups['macros'] = figures['macro_power_mw']['value'] * 1e-3
            total = sum(groups.values())
            reported = figures['power_mw']['value'] * 1e-3
            if abs(total - reported) > 0.001 * reported:
                sys.exit(f'cell_breakdown: groups sum to {total * 1e3:.2f} mW, the run reported {reported * 1e3:.2f}')
        print()
        print(f'power of the workload, {total * 1e3:.2f} mW in all')
        for group, watts in groups.most_common():
            print(f'  {group:<26} {count[group]:>7} cells {watts * 1e3:8.2f} mW {100 * watts / total:5.1f}%')

    if args.csv:
        with open(args.csv, 'w') as stream:
            stream.write('stage,origin,added,removed\n')
            for row in rows:
                stream.write(','.join(str(value) for value in row) + '\n')


if __name__ == '__main__':
    main()
