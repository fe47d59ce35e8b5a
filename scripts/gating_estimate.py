#!/usr/bin/env python3
"""Break-even and expected power of gating the load-enabled registers of a signed-off layout."""

import argparse
import collections
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'tests' / 'enable_activity'))
from enable_groups import assign, base_name, load_families, netlist_registers  # noqa: E402

VOLTAGE = 0.7
CLUSTER = 30
SLEW_LIMIT_PS = 60.0
CLOCK_PERIOD_NS = {'mclk': 0.833, 'fclk': 0.714, 'pclk': 10.0}
GATES = [f'ICGx{size}_ASAP7_75t_{flavor}' for flavor in ('R', 'L', 'SL')
         for size in ('1', '2', '2p67DC', '3', '4DC', '4', '5', '5p33DC', '6p67DC', '8DC')]
LEAF_BUFFERS = ['BUFx12f_ASAP7_75t_L', 'BUFx8_ASAP7_75t_L', 'BUFx6f_ASAP7_75t_L']
LOAD_FLOP = 'SDFHx1_ASAP7_75t_R'
CELL_LINE = re.compile(r'^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
OUTPUTS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN')


def fail(message):
    print(f'GATING ESTIMATE FAIL {message}')
    sys.exit(1)


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith('#')]
    header = lines[0].split('\t')
    return [dict(zip(header, line.split('\t'))) for line in lines[1:]]


def commented_header(path):
    """Header line of a generated table, whose comment lines come first."""
    for line in Path(path).read_text().splitlines():
        if line.startswith('# ') and '\t' in line:
            return line[2:].split('\t')
    fail(f'no header in {path}')


def libraries(corner):
    folder = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/lib/NLDM'
    files = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        for name in (f'asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib', f'asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz'):
            if not (folder / name).exists():
                fail(f'no library {name} in {folder}')
            files.append(str(folder / name))
    return files


def netlist_connections(path):
    """Cells of the netlist with their pins, and each net's driver."""
    cells, drivers = {}, {}
    for master, name, body in CELL_LINE.findall(Path(path).read_text()):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return cells, drivers


def root(net, cells, drivers):
    """The net before any buffers and inverters."""
    for _ in range(8):
        driver = drivers.get(net)
        if driver is None or not cells[driver][0].startswith(('BUF', 'HB', 'INV')):
            return net
        net = cells[driver][1].get('A')
    return net


def hold_multiplexer(name, cells, drivers):
    """The cell before D that takes the register's own output back, directly or one cell further on."""
    pins = cells[name][1]
    output = root(pins.get('QN'), cells, drivers)
    driver = drivers.get(root(pins.get('D'), cells, drivers))
    if driver is None:
        return None
    inputs = [value for pin, value in cells[driver][1].items() if pin not in OUTPUTS]
    if any(root(value, cells, drivers) == output for value in inputs):
        return driver
    for value in inputs:
        source = drivers.get(root(value, cells, drivers))
        if source and any(root(other, cells, drivers) == output
                          for pin, other in cells[source][1].items() if pin not in OUTPUTS):
            return driver
    return None


def leaf_wire_per_flop(spef, cells, drivers):
    """Wire capacitance of the nets that drive register clock pins, per clock pin (fF)."""
    sinks = collections.Counter()
    for name, (master, pins) in cells.items():
        if master.startswith(('SDF', 'DFF')) and 'CLK' in pins:
            sinks[pins['CLK']] += 1
    names, wire = {}, {}
    with open(spef) as stream:
        in_map = False
        for line in stream:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map and re.match(r'^\*\d+ ', line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace('\\', '')
                continue
            if line.startswith('*D_NET'):
                in_map = False
                _, key, total = line.split()
                wire[names.get(key, key)] = float(total) * 1000.0
    nets = [net for net in sinks if net.replace('\\', '') in wire]
    if not nets:
        fail(f'no register clock net in {spef}')
    # only nets that reach nothing but register clock pins count as leaf nets
    loads = collections.Counter()
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and net in sinks:
                loads[net] += 1
    leaves = [net for net in nets if loads[net] == sinks[net]]
    total_wire = sum(wire[net.replace('\\', '')] for net in leaves)
    total_sinks = sum(sinks[net] for net in leaves)
    return total_wire / total_sinks, len(leaves), total_sinks


def run(command, log, env=None):
    with open(log, 'w') as stream:
        stream.write(' '.join(shlex.quote(str(part)) for part in command) + '\n')
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(env or {})})
    return result.returncode


def characterize(build, corner, slew, wire, period_ps, masters):
    """Power, transition and delay of every gate and the leaf buffer on a cluster, from the timer."""
    netlist = build / 'gating_cells.v'
    lines = ['module gating_cells (input clk, input en, input se, input d0, input d1, input dh, input dt);']
    for driver, cell, pins in [(f'icg_{cell}', cell, '.CLK(clk), .ENA(en), .SE(se)') for cell in GATES] + \
                              [(f'buf_{cell}', cell, '.A(clk)') for cell in LEAF_BUFFERS]:
        output = 'GCLK' if cell.startswith('ICG') else 'Y'
        lines.append(f'  wire load_{driver};')
        lines.append(f'  {cell} {driver} ({pins}, .{output}(load_{driver}));')
        for index in range(CLUSTER):
            lines.append(f'  {LOAD_FLOP} sink{index}_{driver} (.CLK(load_{driver}), .D(d0), .SE(se), .SI(d0), .QN());')
    for master in sorted(masters):
        for level in ('0', '1', 'h', 't'):
            lines.append(f'  {master} flop_{master}_d{level} (.CLK(clk), .D(d{level}), .SE(se), .SI(d0), .QN());')
    lines.append('endmodule')
    netlist.write_text('\n'.join(lines) + '\n')
    out = build / f'cells_{corner}.tsv'
    env = {'GATING_LIBS': ' '.join(libraries(corner)), 'GATING_NETLIST': str(netlist), 'GATING_PERIOD_PS': f'{period_ps:g}',
           'GATING_SLEW_PS': f'{slew:g}', 'GATING_WIRE_FF': f'{wire:g}', 'GATING_OUT': str(out)}
    if run(['sta', '-no_splash', '-exit', str(ROOT / 'scripts/gating_cells.tcl')], build / f'cells_{corner}.log',
           env) != 0 or not out.exists():
        fail(f'cell characterization at {corner}, see {build / f"cells_{corner}.log"}')
    rows = collections.defaultdict(dict)
    for row in read_table(out):
        rows[row['instance']][int(row['enable'])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', type=Path, required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--signoff', type=Path, required=True)
    parser.add_argument('--groups', type=Path, required=True)
    parser.add_argument('--activity', type=Path, required=True)
    parser.add_argument('--families', type=Path, required=True)
    parser.add_argument('--threads', default='4')
    parser.add_argument('--reuse', action='store_true', help='keep the register power table of an earlier run')
    parser.add_argument('--signoff-total-mw', type=float, default=79.06)
    parser.add_argument('--target-mw', type=float, default=70.0)
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    # every register's power as signed off, with its data held, and with its clock stopped
    register_table = args.build / 'registers.tsv'
    if not (args.reuse and register_table.exists()):
        env = {'GATING_SIGNOFF': str(args.signoff), 'GATING_OUT': str(register_table)}
        if run(['openroad', '-no_splash', '-no_init', '-threads', args.threads, '-exit',
                str(ROOT / 'scripts/gating_power.tcl')], args.build / 'registers.log', env) != 0 \
                or not register_table.exists():
            fail(f'register power, see {args.build / "registers.log"}')
    power = {row['instance'].split('$')[0]: row for row in read_table(register_table)}
    instances = {row['instance']: row for row in read_table(args.signoff / 'power' / 'instances.tsv')}

    registers = netlist_registers(args.netlist)
    families = load_families(args.families)
    members = assign(registers, families)
    cells, drivers = netlist_connections(args.netlist)
    masters = {master for master, _ in registers.values()}

    # the groups table must come from the same netlist
    group_rows = {row[0]: row for row in (line.split('\t') for line in args.groups.read_text().splitlines()
                                          if line and not line.startswith('#'))}
    for family in families:
        listed = group_rows.get(family['id'])
        if listed is None or int(listed[2]) != len(members[family['id']]):
            fail(f'family {family["id"]} differs from {args.groups}; run the groups step again')

    # setup slack of every register's D at SS in functional mode, as signed off
    d_slack = {}
    timing = args.signoff / 'timing' / 'func' / 'SS' / 'sta.tsv'
    for line in timing.read_text().splitlines():
        fields = line.split('\t')
        if fields[:4] == ['slack', 'max', 'setup', '0'] and fields[5].endswith('/D'):
            name = fields[5][:-2].split('$')[0]
            value = float(fields[4]) * 1000.0
            if value < d_slack.get(name, (math.inf, ''))[0]:
                d_slack[name] = (value, fields[6].split('$')[0] if len(fields) > 6 else '')
    if not d_slack:
        fail(f'no setup slack of a D pin in {timing}')

    header = commented_header(args.activity)
    activity = {}
    for row in read_table_rows(args.activity, header):
        activity[f'{row["module"]}:{row["group"]}'] = row

    # per-register figures
    wire_per_flop, leaf_nets, leaf_sinks = leaf_wire_per_flop(args.signoff / 'parasitics' / 'TT.spef', cells, drivers)
    fanout = collections.Counter(pins['CLK'] for name, (master, pins) in cells.items()
                                 if master.startswith(('SDF', 'DFF')))
    leaf_buffers = {drivers[net] for net in fanout if net in drivers}
    leaf_internal = [float(instances[name.replace('\\', '')]['internal_w']) for name in leaf_buffers]

    per_register = {}
    missing_mux = []
    for name, (master, kind) in registers.items():
        row = power.get(name)
        if row is None:
            fail(f'no power of {name} in {register_table}')
        instance_name = next((key for key in (name + '$_' + kind + '_', '\\' + name + '$_' + kind + '_')
                              if key in cells), None)
        if instance_name is None:
            fail(f'{name} not in the netlist connections')
        pins = cells[instance_name][1]
        driver = drivers.get(pins['CLK'])
        driver_power = instances.get((driver or '').replace('\\', ''))
        frequency = float(row['clk_toggles_per_s']) / 2.0
        clock_pin = float(row['held_internal_w']) - float(row['stopped_internal_w'])
        leaf = float(driver_power['switching_w']) / fanout[pins['CLK']] if driver_power else 0.0
        mux = 0.0
        mux_name = None
        if kind.startswith('DFFE'):
            mux_name = hold_multiplexer(instance_name, cells, drivers)
            if mux_name is None:
                missing_mux.append(name)
            else:
                mux_row = instances[mux_name.replace('\\', '')]
                mux = float(mux_row['internal_w']) + float(mux_row['switching_w']) + float(mux_row['leakage_w'])
        per_register[name] = dict(total=float(row['total_w']), clock_pin=clock_pin, leaf=leaf, mux=mux,
                                  mux_name=mux_name, master=master, output=root(pins.get('QN'), cells, drivers),
                                  frequency=frequency, slew=(float(row['clk_slew_rise_ns']) +
                                                             float(row['clk_slew_fall_ns'])) * 500.0)
        per_register[name]['net'] = pins['CLK']

    enabled = [name for name, (_, kind) in registers.items() if kind.startswith('DFFE')]

    # a tree buffer's internal energy a cycle, shared over its sinks
    net_frequency = {per_register[name]['net']: per_register[name]['frequency'] for name in registers}
    leaf_energy = sum(float(instances[drivers[net].replace('\\', '')]['internal_w']) / net_frequency[net]
                      for net in fanout if net in drivers)
    leaf_buffer_share = leaf_energy / sum(fanout[net] for net in fanout if net in drivers)
    mean_slew = sum(per_register[name]['slew'] for name in registers) / len(registers)

    # gate power at TT on the tree's mean clock transition, gate transition at SS on the limit
    cluster_wire = wire_per_flop * CLUSTER
    typical = characterize(args.build, 'TT', mean_slew, cluster_wire, CLOCK_PERIOD_NS['mclk'] * 1000.0, masters)
    slow = characterize(args.build, 'SS', SLEW_LIMIT_PS, cluster_wire, CLOCK_PERIOD_NS['mclk'] * 1000.0, masters)

    # energy of a D transition at TT, which the data reaches once the multiplexer is gone
    d_energy = {}
    for master in masters:
        held_row, toggled = typical[f'flop_{master}_dh'][0], typical[f'flop_{master}_dt'][0]
        d_energy[master] = (float(toggled['internal_w']) - float(held_row['internal_w'])) / float(toggled['d_toggles_per_s'])

    # the fastest input of each multiplexer other than the register's own output bounds the data's transitions
    mux_pins = collections.defaultdict(list)
    for name in enabled:
        mux_name = per_register[name]['mux_name']
        if mux_name:
            for pin, net in cells[mux_name][1].items():
                if pin not in OUTPUTS and root(net, cells, drivers) != per_register[name]['output']:
                    mux_pins[mux_name.replace('\\', '')].append(pin)
    toggles = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(args.signoff / 'activity' / 'activity.tcl') as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                key = match.group(1).replace('\\', '')
                instance, _, pin = key.rpartition('.')
                if instance in mux_pins:
                    toggles[key] = float(match.group(2))
    for name in enabled:
        mux_name = per_register[name]['mux_name']
        rates = [toggles.get(f'{mux_name.replace(chr(92), "")}.{pin}') for pin in mux_pins.get(mux_name.replace(chr(92), ''), [])] \
            if mux_name else []
        if mux_name and (not rates or any(rate is None for rate in rates)):
            fail(f'no activity for the inputs of {mux_name} in {args.signoff / "activity" / "activity.tcl"}')
        per_register[name]['d_pin'] = d_energy[per_register[name]['master']] * max(rates, default=0.0)

    gate_rows = []
    for cell in GATES:
        row = slow[f'icg_{cell}'][1]
        transition = max(float(row['slew_rise_ps']), float(row['slew_fall_ps']))
        gate_rows.append((cell, float(row['area_um2']), transition, float(row['delay_rise_ps']),
                          float(row['setup_ps']), float(row['clock_pin_ff'])))
    passing = [row for row in gate_rows if row[2] <= SLEW_LIMIT_PS]
    if not passing:
        fail(f'no clock gate drives {CLUSTER} flops and {cluster_wire:.2f} fF within {SLEW_LIMIT_PS} ps at SS')
    flavor_order = {'R': 0, 'L': 1, 'SL': 2}
    chosen = min(passing, key=lambda row: (row[1], flavor_order[row[0].rsplit('_', 1)[1]]))[0]
    period_char = CLOCK_PERIOD_NS['mclk'] * 1e-9
    gate_energy = {duty: float(typical[f'icg_{chosen}'][duty]['internal_w']) * period_char for duty in (0, 1)}
    gate_leakage = float(typical[f'icg_{chosen}'][0]['leakage_w'])
    gate_pin = float(typical[f'icg_{chosen}'][0]['clock_pin_ff'])

    def gate_cost(a, frequency):
        internal = (a * gate_energy[1] + (1.0 - a) * gate_energy[0]) * frequency
        pin = (gate_pin + wire_per_flop) * 1e-15 * VOLTAGE ** 2 * frequency
        tree = leaf_buffer_share * frequency
        return internal + gate_leakage + pin + tree

    def saving(names, a):
        clock = sum(per_register[name]['clock_pin'] for name in names) * (1.0 - a)
        leaf = sum(per_register[name]['leaf'] for name in names) * (1.0 - a)
        mux = sum(per_register[name]['mux'] for name in names)
        d_pin = sum(per_register[name]['d_pin'] for name in names)
        return clock, leaf, mux, d_pin

    # gates per member and the verdict of each family
    results = []
    for family in families:
        names = members[family['id']]
        rows = [activity.get(counter) for counter in family['counters']]
        if any(row is None for row in rows):
            fail(f'no activity for {family["id"]} ({family["counters"]}) in {args.activity}')
        a = sum(int(row['loads']) for row in rows) / sum(int(row['members']) * int(row['edges']) for row in rows)
        frequency = sum(per_register[name]['frequency'] for name in names) / len(names)
        per_member = len(names) / family['members']
        gates_per_member = math.ceil(per_member / CLUSTER)
        per_gate = per_member / gates_per_member
        clock, leaf, mux, d_pin = saving(names, a)
        per_flop = (clock + leaf + mux - d_pin) / len(names)
        cost = gate_cost(a, frequency)
        break_even = cost / per_flop if per_flop > 0 else math.inf
        gated = bool(family.get('candidate')) and per_gate >= break_even
        if family.get('candidate'):
            reason = (f'{per_gate:g} flops a gate, break-even {break_even:.1f}' if gated else
                      f'{per_gate:g} flops a gate, under the break-even of {break_even:.1f}')
        else:
            reason = family['reason']
        gates = gates_per_member * family['members'] if gated else 0
        lacking = [name for name in names if name in missing_mux]
        if gated and lacking:
            fail(f'{family["id"]}: no hold multiplexer found for {lacking[:3]}')
        slack, start = min(d_slack.get(name, (math.inf, '')) for name in names)
        results.append(dict(family=family, flops=len(names), a=a, clock=clock, leaf=leaf, mux=mux, d_pin=d_pin,
                            per_gate=per_gate, break_even=break_even, gated=gated, gates=gates, reason=reason,
                            cost=cost * gates, slack=slack, start=start))

    gated = [r for r in results if r['gated']]
    saved_clock = sum(r['clock'] for r in gated)
    saved_leaf = sum(r['leaf'] for r in gated)
    saved_mux = sum(r['mux'] for r in gated)
    added_d = sum(r['d_pin'] for r in gated)
    gate_total = sum(r['cost'] for r in gated)
    net = saved_clock + saved_leaf + saved_mux - added_d - gate_total
    expected = args.signoff_total_mw - net * 1e3

    def mw(value):
        return f'{value * 1e3:.2f} mW'

    out = [f'# generated by: python3 {" ".join(shlex.quote(part) for part in sys.argv)}',
           f'# power check {args.signoff}/power (func, TT, workload seed 1), netlist {args.netlist}', '']
    out.append('registers as signed off')
    out.append(f'  all {len(registers)} flops {mw(sum(r["total"] for r in per_register.values()))}, '
               f'the {len(enabled)} with a hold multiplexer {mw(sum(per_register[n]["total"] for n in enabled))}')
    out.append(f'  clock pin share (D and QN held, then the clock stopped): all '
               f'{mw(sum(r["clock_pin"] for r in per_register.values()))}, enabled '
               f'{mw(sum(per_register[n]["clock_pin"] for n in enabled))}')
    for master, count in collections.Counter(registers[name][0] for name in registers).most_common():
        names = [name for name in registers if registers[name][0] == master]
        energy = sum(per_register[n]['clock_pin'] / per_register[n]['frequency'] for n in names) / len(names)
        out.append(f'  {master}: {count} flops, clock pin {energy * 1e15:.3f} fJ a cycle with D held (mean), '
                   f'D pin {d_energy[master] * 1e15:.3f} fJ a transition')
    out.append(f'  mean register clock transition at TT {mean_slew:.1f} ps')
    out.append(f'  leaf nets {leaf_nets}, {leaf_sinks} clock pins, wire {wire_per_flop:.4f} fF a pin (TT SPEF); '
               f'switching {mw(sum(r["leaf"] for r in per_register.values()))}, '
               f'{mw(sum(per_register[n]["leaf"] for n in enabled))} of it at enabled flops')
    out.append(f'  leaf buffers {len(leaf_buffers)}, internal {mw(sum(leaf_internal))}, '
               f'{leaf_buffer_share * 1e15:.3f} fJ a sink a cycle')
    out.append(f'  hold multiplexers found {len(enabled) - len(missing_mux)} of {len(enabled)} '
               f'(none for {", ".join(sorted(missing_mux)) or "-"}), their power '
               f'{mw(sum(per_register[n]["mux"] for n in enabled))}')
    out.append('')
    out.append(f'clock drivers at SS on {CLUSTER} {LOAD_FLOP} and {cluster_wire:.2f} fF of wire, '
               f'input transition {SLEW_LIMIT_PS:g} ps')
    out.append('  cell\tarea_um2\ttransition_ps\tclock_to_output_ps\tenable_setup_ps\tclock_pin_ff')
    for cell, area, transition, delay, setup, pin in gate_rows:
        out.append(f'  {cell}\t{area:.4f}\t{transition:.1f}\t{delay:.1f}\t{setup:.1f}\t{pin:.3f}')
    for buffer in LEAF_BUFFERS:
        row = slow[f'buf_{buffer}'][1]
        out.append(f'  {buffer}\t{float(row["area_um2"]):.4f}\t'
                   f'{max(float(row["slew_rise_ps"]), float(row["slew_fall_ps"])):.1f}\t'
                   f'{float(row["delay_rise_ps"]):.1f}\t-\t{float(row["clock_pin_ff"]):.3f}')
    chosen_row = next(row for row in gate_rows if row[0] == chosen)
    buffer_delay = float(slow[f'buf_{LEAF_BUFFERS[0]}'][1]['delay_rise_ps'])
    flop_setup = float(slow[f'flop_{LOAD_FLOP}_d0'][0]['setup_ps'])
    extra = chosen_row[3] + chosen_row[4] - flop_setup
    out.append(f'  chosen {chosen}, the smallest within {SLEW_LIMIT_PS:g} ps; clock to output '
               f'{chosen_row[3]:.1f} ps against {buffer_delay:.1f} ps for {LEAF_BUFFERS[0]} '
               f'({chosen_row[3] - buffer_delay:+.1f} ps)')
    out.append(f'  an enable must arrive {extra:.1f} ps before a D would: the gate\'s delay {chosen_row[3]:.1f} ps '
               f'and enable setup {chosen_row[4]:.1f} ps, less the D setup of {LOAD_FLOP} {flop_setup:.1f} ps')
    out.append('')
    out.append(f'{chosen} at TT, input transition {mean_slew:.1f} ps')
    out.append(f'  internal a cycle: enable low {gate_energy[0] * 1e15:.3f} fJ, enable high {gate_energy[1] * 1e15:.3f} fJ '
               f'(its cluster clocked); leakage {gate_leakage * 1e9:.2f} nW')
    out.append(f'  clock pin and wire {gate_pin + wire_per_flop:.3f} fF: {(gate_pin + wire_per_flop) * VOLTAGE ** 2:.3f} fJ '
               f'a cycle; share of the tree buffer above it {leaf_buffer_share * 1e15:.3f} fJ a cycle')
    reference = [n for n in enabled if registers[n][0] == LOAD_FLOP and 1.1e9 < per_register[n]['frequency'] < 1.3e9]
    for a in (0.0, 0.01, 0.1, 0.2, 0.3, 0.5):
        f = 1.0 / (CLOCK_PERIOD_NS['mclk'] * 1e-9)
        clock, leaf, mux, d_pin = (value / len(reference) / f for value in saving(reference, a))
        cost = gate_cost(a, f) / f
        out.append(f'  a={a:<4g} gate {cost * 1e15:.3f} fJ; a {LOAD_FLOP} on mclk saves {(clock + leaf + mux - d_pin) * 1e15:.3f} fJ '
                   f'(clock pin {clock * 1e15:.3f}, leaf net {leaf * 1e15:.3f}, multiplexer {mux * 1e15:.3f}, '
                   f'D pin -{d_pin * 1e15:.3f}); break-even {cost / (clock + leaf + mux - d_pin):.2f} flops')
    out.append('')
    out.append('families')
    out.append('  family\tclock\tflops\tactivity\tflops_a_gate\tbreak_even\tgated\tgates\tnet_saving_mw\t'
               'worst_d_slack_ss_ps\tafter_gate_ps\tworst_d_start\treason')
    for r in results:
        value = r['clock'] + r['leaf'] + r['mux'] - r['d_pin'] - r['cost'] if r['gated'] else 0.0
        out.append(f'  {r["family"]["id"]}\t{r["family"]["clock"]}\t{r["flops"]}\t{r["a"]:.4f}\t{r["per_gate"]:g}\t'
                   f'{r["break_even"]:.1f}\t{"yes" if r["gated"] else "no"}\t{r["gates"]}\t{value * 1e3:.3f}\t'
                   f'{r["slack"]:.1f}\t{r["slack"] - extra:.1f}\t{r["start"]}\t{r["reason"]}')
    out.append('')
    out.append(f'expected power: {len(gated)} families, {sum(r["flops"] for r in gated)} flops, '
               f'{sum(r["gates"] for r in gated)} gates')
    out.append(f'  signed off\t{args.signoff_total_mw:.2f} mW')
    out.append(f'  register clock pins saved\t-{mw(saved_clock)}')
    out.append(f'  leaf clock net switching saved\t-{mw(saved_leaf)}')
    out.append(f'  hold multiplexers removed\t-{mw(saved_mux)}')
    out.append(f'  D pins reached by the data\t+{mw(added_d)}')
    out.append(f'  gates\t+{mw(gate_total)}')
    out.append(f'  net\t-{mw(net)}')
    out.append(f'  expected\t{expected:.2f} mW against {args.target_mw:.1f} mW, '
               f'{"met" if expected <= args.target_mw else "missed"}')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text('\n'.join(out) + '\n')
    print('\n'.join(out[3:]))
    print(f'GATING ESTIMATE PASS table in {args.out}')


def read_table_rows(path, header):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith('#'):
            continue
        rows.append(dict(zip(header, line.split('\t'))))
    return rows


if __name__ == '__main__':
    main()
