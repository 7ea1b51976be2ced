#!/usr/bin/env python3
"""Failing setup endpoints of a layout stage by the path-class table's classes.

Reads one or more listings written by the flow's write_failing_endpoints (slack in ps, start pin or port,
end pin, a line each, worst first) and prints, for each listing, the count and the worst slack of each
class, and the register-to-register endpoints outside the named classes by the module that holds them.
The classes follow scripts/path_classes.tcl, first match wins. An unreadable line fails the run.

    failing_classes.py [--rst] NAME=LISTING ...
"""
import argparse
import re
import sys

CONTROL = (r'u_ctrl\.', r'u_ob\.head', r'u_ob\.holds_', r'u_ob\.landing', r'u_ob\.older', r'u_ingress\.valid',
           r'u_ingress\.read_pointer', r'u_ingress\.write_pointer', r'u_ingress\.in_ready')

CLASSES = [
    ('xbar_gates', 'Crossbar inputs to clock-gate enables'),
    ('xbar_registers', 'Crossbar inputs to registers'),
    ('xbar_ready', '``xbar_in_ready`` output'),
    ('epi_ready', '``epi_out_ready`` input'),
    ('egress', 'Egress outputs'),
    ('bcast_in', 'Broadcast inputs'),
    ('bcast_out', 'Broadcast outputs'),
    ('errors', 'Error report outputs'),
    ('other_inputs', 'Reset and scan inputs'),
    ('activity', 'Activity gate enable'),
    ('gates', 'Clock-gate enables from registers'),
    ('macro_in', 'Macro inputs'),
    ('macro_out', 'Macro outputs to read registers'),
    ('control', 'Controller, register to register'),
    ('adder', 'Adder lanes'),
    ('internal', 'Other register to register'),
]


def is_port(name):
    return '/' not in name


def classify(start, end):
    """Class key and, for the other register-to-register paths, the module of the end."""
    if is_port(start) and start.startswith('xbar_in'):
        return ('xbar_gates' if end.endswith('/ENA') else 'xbar_registers'), None
    if end.startswith('xbar_in_ready'):
        return 'xbar_ready', None
    if start == 'epi_out_ready':
        return 'epi_ready', None
    if is_port(end) and end.startswith('epi_out'):
        return 'egress', None
    if is_port(start) and start.startswith('bcast_in'):
        return 'bcast_in', None
    if is_port(end) and end.startswith('bcast_out'):
        return 'bcast_out', None
    if is_port(end) and end.startswith('err_'):
        return 'errors', None
    if is_port(start):
        return 'other_inputs', None
    if end.startswith('activity_gate') and end.endswith('/ENA'):
        return 'activity', None
    if end.endswith('/ENA'):
        return 'gates', None
    if '.macro/' in end:
        return 'macro_in', None
    if '.macro/' in start:
        return 'macro_out', None
    if any(re.match(pattern, end) for pattern in CONTROL):
        return 'control', None
    if start.startswith('u_adder.') and end.startswith('u_adder.'):
        return 'adder', None
    if is_port(end):
        raise ValueError(f'output {end} from a register outside every class')
    parts = end.split('/')[0].split('.')
    module = '.'.join(parts[:2]) if len(parts) > 2 else parts[0]
    module = re.sub(r'\[\d+\]', '[*]', module)
    return 'internal', module


def read_listing(path):
    rows = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise ValueError(f'{path}:{number}: not three fields: {line!r}')
            slack = float(fields[0])
            rows.append((slack, fields[1], fields[2]))
    return rows


def summarise(rows):
    table = {}
    modules = {}
    for slack, start, end in rows:
        key, module = classify(start, end)
        count, worst = table.get(key, (0, None))
        table[key] = (count + 1, slack if worst is None else min(worst, slack))
        if module:
            count, worst = modules.get(module, (0, None))
            modules[module] = (count + 1, slack if worst is None else min(worst, slack))
    return table, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('listings', nargs='+', help='NAME=FILE')
    args = parser.parse_args()
    status = 0
    for item in args.listings:
        if '=' not in item:
            print(f'FAIL {item}: give NAME=FILE')
            return 1
        name, path = item.split('=', 1)
        try:
            rows = read_listing(path)
            table, modules = summarise(rows)
        except (OSError, ValueError) as error:
            print(f'FAIL {name}: {error}')
            status = 1
            continue
        worst = min((row[0] for row in rows), default=None)
        print(f'{name}: {len(rows)} failing endpoints' + (f', worst {worst:+.1f} ps' if rows else ''))
        for key, label in CLASSES:
            if key in table:
                count, slack = table[key]
                print(f'  {label:<42} {count:6d} {slack:+8.1f} ps')
        for module, (count, slack) in sorted(modules.items(), key=lambda item: item[1][1]):
            print(f'    of which in {module:<29} {count:6d} {slack:+8.1f} ps')
    return status


if __name__ == '__main__':
    sys.exit(main())
