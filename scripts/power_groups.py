#!/usr/bin/env python3
# Sign-off power of one level by clock network, flops, SRAMs and the rest, and the bound on clock gating
import argparse
import bisect
import csv
import itertools
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

ENABLED = re.compile(r'\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_')
COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure('missing file: %s' % path)
    with open(path) as handle:
        return handle.read()


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = re.sub(r'/\*.*?\*/', '', read_text(path), flags=re.S).replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def token():
        if position >= len(tokens):
            raise Failure('%s: ends inside a group' % path)
        return tokens[position]

    # A simple attribute may end at the line without its semicolon, as in
    # the SRAM files, so line ends are kept as tokens.
    def group():
        nonlocal position
        node = {'attrs': {}, 'groups': []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name in ('\n', ';'):
                continue
            if name == '}':
                return node
            while token() == '\n':
                position += 1
            if token() == ':':
                position += 1
                values = []
                while token() not in (';', '}', '\n'):
                    values.append(tokens[position])
                    position += 1
                node['attrs'][name] = ' '.join(values).strip('"')
            elif token() == '(':
                position += 1
                args = []
                while token() != ')':
                    if token() not in (',', '\n'):
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                while position < len(tokens) and tokens[position] == '\n':
                    position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = group()
                    child['type'] = name
                    child['args'] = args
                    node['groups'].append(child)
                else:
                    node['attrs'].setdefault(name, args)
            else:
                raise Failure('%s: cannot parse near %r' % (path, ' '.join(tokens[position - 1:position + 4])))
        return node

    top = group()
    libraries = [g for g in top['groups'] if g['type'] == 'library']
    if not libraries:
        raise Failure('%s: no library group' % path)
    cells = {}
    for library in libraries:
        for cell in library['groups']:
            if cell['type'] == 'cell':
                cells[cell['args'][0]] = cell
    return libraries[0], cells


def numbers(value):
    if isinstance(value, list):
        value = ' '.join(value)
    return [float(x) for x in re.findall(r'[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?', value)]


def table_value(table, slew):
    values = numbers(table['attrs']['values'])
    if 'index_1' not in table['attrs']:
        return values[0]
    index = numbers(table['attrs']['index_1'])
    values = values[:len(index)]
    i = min(max(bisect.bisect_right(index, slew) - 1, 0), len(index) - 2)
    t = (slew - index[i]) / (index[i + 1] - index[i])
    return values[i] + t * (values[i + 1] - values[i])


def pin_groups(cell, pin):
    for group in cell['groups']:
        if group['type'] == 'pin' and group['args'][0] == pin:
            return group
        if group['type'] == 'bus':
            for member in group['groups']:
                if member['type'] == 'pin' and member['args'][0] == pin:
                    return member
    return None


def output_pins(cell):
    pins = set()
    for group in cell['groups']:
        if group['type'] in ('pin', 'bus') and group['attrs'].get('direction') == 'output':
            pins.add(group['args'][0])
    return pins


def probability(expression, duty):
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    missing = [n for n in names if n not in duty]
    if missing:
        raise Failure('no activity for %s in when "%s"' % (', '.join(missing), expression))
    python = expression.replace('&', ' and ').replace('*', ' and ').replace('|', ' or ').replace('+', ' or ').replace('!', ' not ')
    try:
        compiled = compile(python.strip(), 'when', 'eval')
    except SyntaxError:
        raise Failure('cannot read when "%s"' % expression)
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duty[name] if value else 1.0 - duty[name]
        if weight and eval(compiled, {}, dict(zip(names, values))):
            total += weight
    return total


def input_pin_power(cell, pin, density, duty, slew):
    # Every group counts at the probability of its when, and a group without one in full, as the timer does.
    group = pin_groups(cell, pin)
    if group is None:
        raise Failure('cell %s has no pin %s' % (cell['args'][0], pin))
    power = 0.0
    for internal in group['groups']:
        if internal['type'] != 'internal_power':
            continue
        energies = [table_value(t, slew) for t in internal['groups'] if t['type'] in ('rise_power', 'fall_power')]
        if not energies:
            continue
        when = internal['attrs'].get('when')
        weight = probability(when, duty) if when else 1.0
        power += sum(energies) / len(energies) * weight * density
    return power * 1e-12


def least_slew(cell, pin):
    group = pin_groups(cell, pin)
    for internal in group['groups']:
        for table in internal['groups']:
            if 'index_1' in table['attrs']:
                return numbers(table['attrs']['index_1'])[0]
    return 0.0


# Netlist

def parse_netlist(path):
    text = read_text(path)
    header = text.find(');')
    if not text.startswith('module') or header < 0:
        raise Failure('%s: no module header' % path)
    instances = {}
    for statement in text[header + 2:].split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('input', 'output', 'inout', 'wire', 'endmodule')):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise Failure('%s: unparsed statement: %s' % (path, statement[:100]))
        cell, name, connections = match.groups()
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)', connections):
            pin, net = pin_match.groups()
            if net.startswith('{'):
                for bit, member in enumerate(reversed(net[1:-1].split(','))):
                    pins['%s[%d]' % (pin, bit)] = member.strip().lstrip('\\')
            elif net:
                pins[pin] = net.strip().lstrip('\\')
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


# Sign-off results

def read_instances(path):
    rows = {}
    if not os.path.isfile(path):
        raise Failure('missing file: %s' % path)
    with open(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header is None:
            raise Failure('%s: empty' % path)
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            raise Failure('%s: missing column %s' % (path, ', '.join(missing)))
        column = {c: header.index(c) for c in COLUMNS}
        for number, row in enumerate(reader, 2):
            try:
                rows[row[column['instance']]] = (row[column['cell']],) + tuple(
                    float(row[column[c]]) for c in COLUMNS[2:])
            except (IndexError, ValueError):
                raise Failure('%s:%d: unparsed line' % (path, number))
    return rows


def read_groups(path):
    groups = defaultdict(set)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith('GROUP '):
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ('clock', 'sequential'):
                raise Failure('%s:%d: unparsed line' % (path, number))
            groups[fields[1]].add(fields[2].strip())
        elif line.startswith(('CLOCK ', '[WARNING', '[INFO', ' ')) or line in ('SCRIPT FINISHED', ''):
            continue
        else:
            raise Failure('%s:%d: unparsed line' % (path, number))
    if not groups['sequential']:
        raise Failure('%s: no GROUP sequential lines' % path)
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # The lines after the table apply it to the design.
        if line.startswith('foreach'):
            break
        match = pattern.match(line)
        if not match:
            raise Failure('%s:%d: unparsed line' % (path, number))
        try:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure('%s:%d: unparsed line' % (path, number))
    return activity


def read_figures(path):
    try:
        report = json.loads(read_text(path))
        return {k: v['value'] for k, v in report['checks']['power']['figures'].items()}
    except (ValueError, KeyError, TypeError):
        raise Failure('%s: no power figures' % path)


def liberty_paths(path):
    match = re.search(r'set ::so::libs \[list (.*)\]', read_text(path))
    if not match:
        raise Failure('%s: no list of Liberty files' % path)
    return [p.strip('"') for p in match.group(1).split()]


# Names

def register_name(instance, pins):
    base = re.sub(r'\$_.*$', '', instance)
    if base == instance and instance.startswith('_'):
        base = pins.get('Q', instance)
    return base


def strip_bits(name):
    return re.sub(r'(\[\d+\])+$', '', name)


def unit_name(register):
    parts = [p for p in register.split('.')[:-1] if re.match(r'(u|g)_', p)]
    return '.'.join(re.sub(r'\[\d+\]', '', p) for p in parts[:2]) or '(top)'


def mw(watts):
    return '%.3f' % (watts * 1e3)


def print_table(title, header, rows):
    print('\n' + title)
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print('  ' + '  '.join(str(x).rjust(w) if i else str(x).ljust(w) for i, (x, w) in enumerate(zip(row, widths))))


# Analysis

def main():
    parser = argparse.ArgumentParser(description='Groups a level\'s sign-off power and bounds the saving from clock gates.')
    parser.add_argument('build', help='build folder holding signoff/LEVEL')
    parser.add_argument('level', help='spw_port or spw_router')
    parser.add_argument('--gate', action='append', default=[], metavar='REGISTER:BITS',
                        help='gate this register, one enable for every BITS bits of its last index')
    parser.add_argument('--gate-enabled', action='store_true',
                        help='also gate every other enabled register, one enable per register')
    parser.add_argument('--keep', action='append', default=[], metavar='PREFIX',
                        help='registers under this prefix stay ungated')
    parser.add_argument('--gate-cell', default='sg13g2_slgcp_1')
    parser.add_argument('--gate-lib', default=os.path.join(os.environ.get('PDK_ROOT', ''),
                        'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    parser.add_argument('--top', type=int, default=10, help='enabled registers listed')
    args = parser.parse_args()

    run = os.path.join(args.build, 'signoff', args.level)
    figures = read_figures(os.path.join(run, 'report.json'))
    rows = read_instances(os.path.join(run, 'power', 'instances.tsv'))
    groups = read_groups(os.path.join(run, 'power', 'clocks.log'))
    activity = read_activity(os.path.join(run, 'activity', 'activity.tcl'))
    netlist = parse_netlist(os.path.join(run, 'layout', 'final.v'))

    cells = {}
    for path in liberty_paths(os.path.join(run, 'power', 'power.tcl')):
        cells.update(parse_liberty(path)[1])
    gate_library, gate_cells = parse_liberty(args.gate_lib)
    if args.gate_cell not in gate_cells:
        raise Failure('%s: no cell %s' % (args.gate_lib, args.gate_cell))
    gate = gate_cells[args.gate_cell]
    if gate_library['attrs'].get('leakage_power_unit') != '1pW' or gate_library['attrs'].get('voltage_unit') != '1V':
        raise Failure('%s: units other than 1pW and 1V' % args.gate_lib)

    # Hardened blocks count at their own run's power, as in the sign-off.
    blocks = {}
    for name, (cell, _) in netlist.items():
        if cell != args.level and os.path.isfile(os.path.join(args.build, 'signoff', cell, 'report.json')):
            blocks[name] = read_figures(os.path.join(args.build, 'signoff', cell, 'report.json'))['power_mw'] * 1e-3

    # The export leaves out cells without signal pins, such as supply pads.
    for name, row in rows.items():
        if row[4] > 0 and name not in netlist and (row[0] not in cells or any(
                g['type'] in ('pin', 'bus') and g['attrs'].get('direction') in ('input', 'output', 'inout')
                for g in cells[row[0]]['groups'])):
            raise Failure('%s draws %.3g W and is not in the netlist' % (name, row[4]))
    for name in groups['clock'] | groups['sequential']:
        if name not in rows:
            raise Failure('%s of clocks.log is not in instances.tsv' % name)

    outputs = {name: output_pins(cell) for name, cell in cells.items()}
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin.split('[')[0] in outputs.get(cell, ()):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def pin_activity(instance, pin):
        key = instance + '.' + pin
        if key not in activity:
            raise Failure('no activity for %s' % key)
        return activity[key]

    # Groups of the sign-off
    pads = {n for n in rows if rows[n][0].startswith('sg13g2_IOPad')}
    clock = groups['clock'] - pads
    registers = {n for n in groups['sequential'] if n not in blocks and rows[n][0].startswith('sg13g2_')}
    srams = {n for n in groups['sequential'] if n not in blocks and n not in registers}
    flops = {n for n in registers if {'CLK', 'D', 'Q'} <= set(netlist[n][1])}
    enabled = {n for n in flops if ENABLED.search(n)}

    # Clock pins, from the Liberty as the timer weighs them
    clock_pin = {}
    estimate = 0.0
    reported = 0.0
    for name in registers:
        cell_name, pins = netlist[name]
        pin = 'CLK' if 'CLK' in pins else 'GATE_N'
        duty = {p: pin_activity(name, p)[1] for p in pins}
        density = pin_activity(name, pin)[0]
        power = input_pin_power(cells[cell_name], pin, density, duty, least_slew(cells[cell_name], pin))
        clock_pin[name] = min(power, rows[name][1])
        if name in flops and pin_activity(name, 'Q')[0] < 1e-4 * density:
            estimate += power
            reported += rows[name][1]

    # Clock gates, the buffers behind them and the flops they clock
    gates = {n for n in rows if rows[n][0] == args.gate_cell}
    gate_buffers = set()

    def behind_gate(net, path):
        for _ in range(4):
            source = driver.get(net)
            if source is None:
                return False
            if source in gates:
                gate_buffers.update(path)
                return True
            cell_name, pins = netlist[source]
            if not cell_name.startswith('sg13g2_buf_') or 'A' not in pins:
                return False
            path = path + [source]
            net = pins['A']
        return False

    gated = {n for n in flops if behind_gate(netlist[n][1].get('CLK'), [])}

    # Leaf nets: a clock driver with register or gate loads, and the tree's dummy loads on it
    share = defaultdict(float)
    leaf_drivers = set()
    dummies = set()
    for name in clock:
        cell_name, pins = netlist[name]
        if not any(loads[net] for pin, net in pins.items() if pin.split('[')[0] in outputs[cell_name]):
            dummies.add(name)
    domain_share = defaultdict(list)
    for name in clock - dummies:
        cell_name, pins = netlist[name]
        for pin, net in pins.items():
            if pin.split('[')[0] not in outputs[cell_name]:
                continue
            sinks = loads[net]
            taking = [s for s in sinks if s[0] in registers or s[0] in srams or s[0] in blocks or s[0] in gates]
            if not taking:
                continue
            leaf_drivers.add(name)
            power = rows[name][4] + sum(rows[s[0]][4] for s in sinks if s[0] in dummies)
            for sink in taking:
                share[sink[0]] += power / len(sinks)
                if sink[0] in flops:
                    domain_share[round(pin_activity(sink[0], 'CLK')[0], -5)].append(power / len(sinks))

    # Hold muxes: cells on a path from a flop's own Q back to its D
    def feedback(name, depth=8):
        pins = netlist[name][1]
        q = pins['Q']
        reach = {}

        def reaches(net, left):
            if net == q:
                return True
            if left == 0 or net not in driver or driver[net] in registers or driver[net] in clock:
                return False
            key = (net, left)
            if key not in reach:
                cell_name, inputs = netlist[driver[net]]
                reach[key] = any(reaches(n, left - 1) for p, n in inputs.items()
                                 if p.split('[')[0] not in outputs[cell_name])
            return reach[key]

        found = set()

        def collect(net, left):
            if net == q or not reaches(net, left):
                return
            found.add(driver[net])
            cell_name, inputs = netlist[driver[net]]
            for p, n in inputs.items():
                if p.split('[')[0] not in outputs[cell_name]:
                    collect(n, left - 1)

        if not reaches(pins['D'], depth):
            return None
        collect(pins['D'], depth)
        return found

    hold = {}
    for name in flops:
        hold[name] = feedback(name)
    agree = Counter((name in enabled, hold[name] is not None) for name in flops)

    # Totals against the sign-off
    total = sum(r[4] for r in rows.values()) + sum(blocks.values())
    if abs(total * 1e3 - figures['power_mw']) > 0.005:
        raise Failure('instances add up to %.3f mW, the sign-off reports %.3f mW' % (total * 1e3, figures['power_mw']))
    clock_total = sum(rows[n][4] for n in clock)
    if abs(clock_total * 1e3 - figures['clock_power_mw']) > 0.005:
        raise Failure('clock group adds up to %.3f mW, the sign-off reports %.3f mW' % (clock_total * 1e3, figures['clock_power_mw']))

    def power_of(names):
        return sum(rows[n][4] for n in names)

    plain = registers - enabled
    counted = clock | registers | srams | set(blocks) | pads
    rest = set(rows) - counted
    store = {n for n in enabled if strip_bits(register_name(n, netlist[n][1])) == 'u_txbuf.store'}
    summary = [
        ('clock network', len(clock), mw(power_of(clock))),
        ('  leaf drivers', len(leaf_drivers), mw(power_of(leaf_drivers))),
        ('  dummy loads', len(dummies), mw(power_of(dummies))),
        ('  upper tree', len(clock - leaf_drivers - dummies), mw(power_of(clock - leaf_drivers - dummies))),
        ('flops with an enable', len(enabled), mw(power_of(enabled))),
    ] + ([('  of which u_txbuf.store', len(store), mw(power_of(store)))] if store else []) + [
        ('flops and latches without', len(plain), mw(power_of(plain))),
        ('SRAMs', len(srams), mw(power_of(srams))),
    ]
    if blocks:
        summary.append(('partitions, at their own runs', len(blocks), mw(sum(blocks.values()))))
    if pads:
        summary.append(('pads', len(pads), mw(power_of(pads))))
    summary += [
        ('rest', len(rest), mw(power_of(rest))),
        ('total', len(rows), mw(total)),
        ('sign-off power_mw', '', '%.3f' % figures['power_mw']),
        ('flop clock pins (in the flop rows)', len(registers), mw(sum(clock_pin.values()))),
        ('leaf share of the registers', len(share), mw(sum(share.values()))),
    ]
    print('%s, run %s' % (args.level, run))
    print_table('Power by group (mW)', ('group', 'cells', 'mW'), summary)
    print('\nClock pins estimated on %d flops with a quiet Q: %.4f mW against %.4f mW of reported internal power'
          % (sum(1 for n in flops if pin_activity(n, 'Q')[0] < 1e-4 * pin_activity(n, 'CLK')[0]), estimate * 1e3, reported * 1e3))
    print('Enable by name against feedback from Q within 8 levels: both %d, name only %d, feedback only %d, neither %d'
          % (agree[(True, True)], agree[(True, False)], agree[(False, True)], agree[(False, False)]))
    holds = set().union(*(hold[n] for n in enabled if hold[n]))
    print('Hold-mux cells of the enabled flops: %d, %s mW' % (len(holds), mw(power_of(holds))))
    if gates:
        in_clock = len(gates & clock)
        print_table('Clock gates (mW)', ('group', 'cells', 'mW'), [
            ('gates (%d in the clock group)' % in_clock, len(gates), mw(power_of(gates))),
            ('leaf share of the gates', len(gates), mw(sum(share[n] for n in gates))),
            ('buffers behind the gates', len(gate_buffers), mw(power_of(gate_buffers))),
            ('flops behind the gates', len(gated), mw(power_of(gated))),
            ('  their clock pins', len(gated), mw(sum(clock_pin[n] for n in gated))),
            ('  their hold muxes', len(gated), mw(power_of(set().union(*(hold[n] or set() for n in gated))))),
        ])

    # Registers and units
    register = defaultdict(set)
    for name in registers:
        register[strip_bits(register_name(name, netlist[name][1]))].add(name)
    unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, members in register.items():
        entry = unit[unit_name(name)]
        entry[0] += len(members)
        entry[1] += len(members & enabled)
        entry[2] += power_of(members)
        entry[3] += power_of(members & enabled)
    print_table('Registers by unit (mW)', ('unit', 'flops', 'enabled', 'mW', 'enabled mW'),
                [(k, v[0], v[1], mw(v[2]), mw(v[3])) for k, v in sorted(unit.items(), key=lambda x: -x[1][2])])

    listed = sorted((n for n in register if register[n] <= enabled), key=lambda n: -power_of(register[n]))
    print_table('Enabled registers, top %d (mW)' % args.top,
                ('register', 'flops', 'flops mW', 'clock pins', 'leaf share', 'hold mux'),
                [(n, len(register[n]), mw(power_of(register[n])), mw(sum(clock_pin[m] for m in register[n])),
                  mw(sum(share[m] for m in register[n])),
                  mw(power_of(set().union(*(hold[m] or set() for m in register[n])))))
                 for n in listed[:args.top]])

    # SRAM clocks, and the part of them spent with the macro disabled
    sram_rows = []
    for name in sorted(srams):
        cell = cells[rows[name][0]]
        for pin in sorted(p['args'][0] for p in cell['groups'] if p['type'] == 'pin' and p['attrs'].get('clock') == 'true'):
            key = name + '.' + pin
            if key not in activity or not pin_activity(name, pin)[0]:
                continue
            port = pin.split('_')[0]
            duty = {}
            for signal in ('MEN', 'WEN', 'REN'):
                duty['%s_%s' % (port, signal)] = pin_activity(name, '%s_%s' % (port, signal))[1]
            density = pin_activity(name, pin)[0]
            disabled = 0.0
            full = 0.0
            for internal in pin_groups(cell, pin)['groups']:
                if internal['type'] != 'internal_power':
                    continue
                energies = [table_value(t, 0.0) for t in internal['groups'] if t['type'] in ('rise_power', 'fall_power')]
                when = internal['attrs'].get('when', '')
                power = sum(energies) / len(energies) * (probability(when, duty) if when else 1.0) * density * 1e-12
                full += power
                if re.search(r'!\s*%s_MEN' % port, when):
                    disabled += power
            sram_rows.append((name, pin, ' '.join('%s=%.3f' % (k.split('_')[1], v) for k, v in sorted(duty.items())),
                              mw(rows[name][4]), mw(full), mw(disabled)))
    print_table('SRAM clock pins (mW; duty of the enables)', ('SRAM', 'pin', 'duty', 'instance', 'clock pin', 'disabled'), sram_rows)

    # Bound on gating
    plan = []
    for item in args.gate:
        name, _, bits = item.partition(':')
        if name not in register or not bits.isdigit() or int(bits) < 1:
            raise Failure('--gate %s: no such register or no bit count' % item)
        plan.append((name, int(bits), name))
    if args.gate_enabled:
        named = {n for n, _, _ in plan}
        for name in sorted(register):
            if name not in named and register[name] <= enabled and not any(name.startswith(k) for k in args.keep):
                plan.append((name, 1 << 30, unit_name(name) + ', other enabled'))
    if not plan:
        return

    if pin_groups(gate, 'CLK') is None:
        raise Failure('%s has no CLK pin' % args.gate_cell)
    slew = least_slew(gate, 'CLK')
    leakage = float(gate['attrs']['cell_leakage_power']) * 1e-12
    bound = {}
    for name, bits, label in plan:
        members = register[name]
        enables = defaultdict(list)
        for member in members:
            flat = register_name(member, netlist[member][1])
            index = re.findall(r'\[(\d+)\]', flat[len(name):])
            key = re.sub(r'\[\d+\]$', '', flat) + ('[%d]' % (int(index[-1]) // bits) if index else '')
            enables[key].append(member)
        gates = 0
        cost = 0.0
        for group in enables.values():
            density = pin_activity(group[0], 'CLK')[0]
            shares = domain_share[round(density, -5)]
            per_load = sum(shares) / len(shares) if shares else 0.0
            count = math.ceil(len(group) / 8)
            gates += count
            cost += count * (input_pin_power(gate, 'CLK', density, {}, slew) + leakage + per_load)
        pins = sum(clock_pin[m] for m in members)
        leaf = sum(share[m] for m in members)
        muxes = power_of(set().union(*(hold[m] or set() for m in members)))
        entry = bound.setdefault(label, [0, 0, 0, 0.0, 0.0, 0.0, 0.0])
        for i, value in enumerate((len(members), len(enables), gates, pins, leaf, muxes, cost)):
            entry[i] += value
    bound_rows = []
    totals = [0, 0, 0, 0.0, 0.0, 0.0, 0.0]
    for label, entry in sorted(bound.items(), key=lambda x: x[1][3] + x[1][4] + x[1][5] - x[1][6], reverse=True):
        bound_rows.append((label,) + tuple(entry[:3]) + tuple(mw(v) for v in entry[3:])
                          + (mw(entry[3] + entry[4] + entry[5] - entry[6]),))
        totals = [a + b for a, b in zip(totals, entry)]
    bound_rows.append(('total',) + tuple(totals[:3]) + tuple(mw(v) for v in totals[3:])
                      + (mw(totals[3] + totals[4] + totals[5] - totals[6]),))
    print_table('Bound on the saving, enables never asserted (mW; %s at the least slew of its tables)' % args.gate_cell,
                ('register', 'flops', 'enables', 'gates', 'clock pins', 'leaf share', 'hold mux', 'gates cost', 'saving'),
                bound_rows)
    print('\nGate %s: clock pin %.3f uW at clk_core, leakage %.4f uW, area %s um2'
          % (args.gate_cell, input_pin_power(gate, 'CLK', 2.0 / 7.518e-9, {}, slew) * 1e6, leakage * 1e6,
             gate['attrs'].get('area')))


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError) as failure:
        print('power_groups: %s' % failure, file=sys.stderr)
        sys.exit(1)
