#!/usr/bin/env python3
"""Group the load-enabled registers of the RTL by enable and check the groups of families.yaml against them."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
FLOP_MASTER = re.compile(r'^\s*((?:SDFH|DFFHQN)x\d+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\(', re.M)
ENABLED_TYPES = ('$dffe', '$sdffe', '$sdffce', '$adffe', '$aldffe', '$dffsre')

# the cells and macros that the RTL instantiates, as black boxes
BLACK_BOX_LIBRARIES = ['asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib', 'asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz',
                       'asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz', 'asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz',
                       'fakeram7_256x32.lib', 'fakeregfile_64x64.lib']


def fail(message):
    print(f'ENABLE GROUPS FAIL {message}')
    sys.exit(1)


def base_name(name):
    return re.sub(r'\[\d+\]', '[]', name)


def netlist_registers(path):
    """Register instances of a netlist as {name without the cell suffix: (master, suffix)}."""
    registers = {}
    for master, instance in FLOP_MASTER.findall(Path(path).read_text()):
        name, _, kind = instance.partition('$')
        registers[name] = (master, kind.strip('_'))
    if not registers:
        fail(f'no register in {path}')
    return registers


def load_families(path):
    families = yaml.safe_load(Path(path).read_text())
    for family in families:
        prefix = family['module']
        family['full_registers'] = [register if register.startswith('u_') else f'{prefix}.{register}'
                                    for register in family['registers']]
        counters = family.get('counter', [])
        family['counters'] = counters if isinstance(counters, list) else [counters]
    return families


def assign(registers, families):
    """Enabled registers of the netlist by family id; fails on one in no family or in two."""
    owner = {}
    for family in families:
        for register in family['full_registers']:
            if register in owner:
                fail(f'{register} is in families {owner[register]} and {family["id"]}')
            owner[register] = family['id']
    members = collections.defaultdict(list)
    unowned = collections.Counter()
    for name, (master, kind) in registers.items():
        if not kind.startswith('DFFE'):
            continue
        family = owner.get(base_name(name))
        if family is None:
            unowned[base_name(name)] += 1
        else:
            members[family].append(name)
    if unowned:
        fail('enabled registers in no family: ' + ', '.join(f'{name} ({count})' for name, count in unowned.items()))
    for family in families:
        if not members[family['id']]:
            fail(f'family {family["id"]} holds no enabled register of the netlist')
    return members


def run_yosys(build, queue_depth):
    design = json.loads((ROOT / 'design.json').read_text())
    libraries = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/lib/NLDM'
    script = build / 'enables.ys'
    output = build / 'flat.json'
    # no memory inference, so that every array keeps its own flops and their enables
    script.write_text('\n'.join([
        'read_liberty -lib ' + ' '.join(str(libraries / name) for name in BLACK_BOX_LIBRARIES),
        f'read_slang --no-implicit-memories --top {design["top"]} -G QUEUE_DEPTH={queue_depth} '
        + ' '.join(design['files']),
        f'hierarchy -top {design["top"]}',
        'proc',
        'flatten',
        'opt_expr',
        'opt_clean',
        'opt_dff',
        'opt_clean',
        # equal enable logic merged into one net, the flops kept apart
        'setattr -set keep 1 t:$*dff*',
        'opt_merge',
        'opt_clean',
        'stat',
        f'write_json {output}',
    ]) + '\n')
    log = build / 'yosys.log'
    result = subprocess.run(['yosys', '-q', '-l', str(log), '-s', str(script)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not output.exists():
        fail(f'yosys, see {log}')
    return json.loads(output.read_text())['modules'][design['top']]


def yosys_registers(module, registers):
    """Flops of the flattened RTL as {netlist name: (cell type, enable bit, clock name)}."""
    aliases = collections.defaultdict(list)
    for name, net in module['netnames'].items():
        if net['hide_name']:
            continue
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                aliases[bit].append((name, index + net.get('offset', 0), len(net['bits'])))

    # unpacked arrays come out flat with the last element in the low bits, so their shape is read off the netlist
    shapes = {}
    for name in registers:
        base = re.sub(r'(\[\d+\])+$', '', name)
        indices = [int(value) for value in re.findall(r'\[(\d+)\]', name[len(base):])]
        shape = shapes.setdefault(base, [[value, value] for value in indices])
        if len(shape) == len(indices):
            for bound, value in zip(shape, indices):
                bound[0], bound[1] = min(bound[0], value), max(bound[1], value)

    def netlist_name(bit):
        for name, index, width in aliases[bit]:
            candidate = f'{name}[{index}]' if width > 1 else name
            if candidate in registers:
                return candidate
            shape = shapes.get(name)
            if not shape or len(shape) < 2:
                continue
            dims = [high - low + 1 for low, high in shape[:-1]]
            bits = shape[-1][1] - shape[-1][0] + 1
            elements = 1
            for size in dims:
                elements *= size
            if elements * bits != width:
                continue
            linear = elements - 1 - index // bits
            position = []
            for (low, _), size in zip(reversed(shape[:-1]), reversed(dims)):
                position.append(low + linear % size)
                linear //= size
            candidate = name + ''.join(f'[{value}]' for value in reversed(position)) + f'[{index % bits}]'
            if candidate in registers:
                return candidate
        return None

    def public(bit):
        names = [name if width == 1 else f'{name}[{index}]' for name, index, width in aliases[bit]]
        return min(names, key=lambda item: (item.count('.'), len(item))) if names else f'${bit}'

    found, unmatched = {}, []
    for cell in module['cells'].values():
        if 'dff' not in cell['type']:
            continue
        connections = cell['connections']
        enable = connections['EN'][0] if 'EN' in connections else None
        clock = public(connections['CLK'][0])
        for bit in connections['Q']:
            name = netlist_name(bit)
            if name is None:
                unmatched.append((cell['type'], public(bit)))
            else:
                found[name] = (cell['type'], enable, clock)
    return found, unmatched, public


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', type=Path, required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--families', type=Path, required=True)
    parser.add_argument('--queue-depth', default='24')
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    registers = netlist_registers(args.netlist)
    families = load_families(args.families)
    members = assign(registers, families)
    module = run_yosys(args.build, args.queue_depth)
    flops, unmatched, public = yosys_registers(module, registers)

    # the enables found in the RTL against the hold multiplexers of the netlist
    enabled = {name for name, (kind, enable, _) in flops.items() if enable is not None}
    netlist_enabled = {name for name, (_, kind) in registers.items() if kind.startswith('DFFE')}
    problems = []
    if enabled - netlist_enabled:
        problems.append(f'{len(enabled - netlist_enabled)} registers with an RTL enable and no hold '
                        f'multiplexer: {sorted(enabled - netlist_enabled)[:5]}')
    if netlist_enabled - enabled:
        problems.append(f'{len(netlist_enabled - enabled)} hold multiplexers with no RTL enable: '
                        f'{sorted(netlist_enabled - enabled)[:5]}')
    unmatched_enabled = [item for item in unmatched if item[0] in ENABLED_TYPES]

    lines = [
        f'# generated by: python3 {" ".join(shlex.quote(part) for part in sys.argv)}',
        f'# RTL flattened at QUEUE_DEPTH={args.queue_depth} (read_slang, proc, flatten, opt_dff, opt_merge): '
        f'{len(flops) + len(unmatched)} flops, {len(enabled) + len(unmatched_enabled)} with an enable, '
        f'{len({flops[name][1] for name in enabled})} distinct enable nets',
        f'# netlist {args.netlist}: {len(registers)} flops, {len(netlist_enabled)} with a hold multiplexer '
        f'($_DFFE_PP_); matched by name {len(enabled & netlist_enabled)}',
    ]
    for kind, name in unmatched:
        lines.append(f'# RTL flop with no netlist twin: {name} ({kind})')
    lines.append('# family\tclock\tflops\tmembers\tflops_per_member\tenable_nets\tcell_types\tclock_nets\tregisters')
    total = 0
    for family in families:
        names = members[family['id']]
        total += len(names)
        nets = {flops[name][1] for name in names if name in flops}
        kinds = collections.Counter(flops[name][0] for name in names if name in flops)
        clocks = sorted({flops[name][2] for name in names if name in flops})
        counts = collections.Counter(base_name(name) for name in names)
        per_member = len(names) / family['members']
        lines.append('\t'.join([
            family['id'], family['clock'], str(len(names)), str(family['members']),
            f'{per_member:g}', str(len(nets)), ' '.join(f'{kind}:{count}' for kind, count in sorted(kinds.items())),
            ' '.join(clocks), ' '.join(f'{name}:{count}' for name, count in sorted(counts.items()))]))
        if family.get('candidate') and len(nets) not in (1, family['members']):
            problems.append(f'{family["id"]}: {len(nets)} enable nets for {family["members"]} members')
    lines.append(f'# {total} enabled flops in {len(families)} families')

    # registers loaded every cycle, which have no enable to gate
    for register in ('u_request_ingress.buffer_write_beat[]', 'u_dfi_read_data.buffer_write_slice[]'):
        count = sum(1 for name in registers if base_name(name) == register)
        clocks = sorted({flops[name][2] for name in registers if base_name(name) == register and name in flops})
        lines.append(f'# no enable, loaded every cycle: {register} {count} flops on {" ".join(clocks)}')

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[1:]))
    if total != len(netlist_enabled):
        problems.append(f'families hold {total} of {len(netlist_enabled)} enabled flops')
    for problem in problems:
        print(f'ENABLE GROUPS FAIL {problem}')
    if problems:
        sys.exit(1)
    print(f'ENABLE GROUPS PASS {total} enabled flops in {len(families)} families, table in {args.out}')


if __name__ == '__main__':
    main()
