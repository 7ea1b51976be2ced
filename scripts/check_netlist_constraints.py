#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from view_files import ViewError, read_def, read_lef_macro, read_netlist

LEF_DIRECTIONS = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout'}
BANK_WORD_BITS = 256


def macro_count(path, name):
    """Macros in the two banks, from the number of write-data pins of the macro's LEF."""
    text = open(path).read()
    found = re.search(r'^\s*MACRO\s+' + re.escape(name) + r'\s*$(.*?)^\s*END\s+' + re.escape(name) + r'\s*$', text, re.M | re.S)
    if not found:
        raise ViewError(f'{path}: no MACRO {name}')
    bits = len(re.findall(r'^\s*PIN\s+wd_in\[\d+\]\s*$', found.group(1), re.M))
    if not bits or BANK_WORD_BITS % bits:
        raise ViewError(f'{path}: {name} has {bits} write-data pins, which do not divide a bank\'s word')
    return 2 * BANK_WORD_BITS // bits


def read_mode(args, mode):
    """Lines that reading one mode's SDC printed, and each scan output's fan-in startpoints."""
    log_path = f'{args.out}/constraints_{mode}.log'
    environment = dict(os.environ, VIEWS_DIR=args.views, CONSTRAINT_MODE=mode)
    with open(log_path, 'w') as log:
        result = subprocess.run([args.sta, '-no_splash', '-exit', 'scripts/read_constraints.tcl'], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    lines = open(log_path).read().splitlines()
    sdc = f'{args.views}/{args.design}_{mode}.sdc'
    if result.returncode or f'read {sdc}' not in lines:
        tail = [line for line in lines if 'rror' in line][-3:] or lines[-3:]
        raise RuntimeError(f'reading {sdc} stopped (exit {result.returncode}): {tail}, see {log_path}')
    start = lines.index(f'reading {sdc}')
    messages = [line for line in lines[start + 1:lines.index(f'read {sdc}')] if line.strip()]
    fanin = {}
    for line in lines[:start]:
        found = re.match(r'fanin (\S+): (.*)$', line)
        if found:
            fanin[found.group(1)] = found.group(2).replace('{', '').replace('}', '').split()
    return sdc, messages, fanin


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off netlist and the SDC of each mode on it.')
    parser.add_argument('--views', required=True)
    parser.add_argument('--design', default='psb')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--macro', default='fakeram_256x64')
    parser.add_argument('--macro-lef', help='the macro\'s LEF, whose write-data width sets the number of macros')
    parser.add_argument('--macro-count', type=int, help='default: eight, or the macros that hold two banks of '
                        f'{BANK_WORD_BITS}-bit words at the width of --macro-lef')
    parser.add_argument('--out', default='build/views-check')
    parser.add_argument('--sta', default='sta')
    args = parser.parse_args()
    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')
        passed += bool(ok)
        failed += not ok

    try:
        os.makedirs(args.out, exist_ok=True)
        if args.macro_count is None:
            args.macro_count = macro_count(args.macro_lef, args.macro) if args.macro_lef else 8
        netlist = read_netlist(f'{args.views}/{args.design}.v', args.design)
        routed = read_def(f'{args.views}/{args.design}.def', macro_masters=[args.macro])
        abstract = read_lef_macro(f'{args.views}/{args.design}.lef', args.design)
        modes = {mode: read_mode(args, mode) for mode in args.modes}
    except (OSError, ViewError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f'FAIL inputs: {error}')
        print(f'netlist and constraints: {passed} passed, {failed + 1} failed')
        return 1

    # macros, as placed in the routed DEF
    macros = sorted(name for master, name in netlist['instances'] if master == args.macro)
    placed = sorted(routed['macros'])
    item(len(macros) == args.macro_count and macros == placed, 'macros',
         f'{len(macros)} {args.macro} in the netlist, {len(placed)} in the DEF'
         + ('' if macros == placed else f'; differing: {sorted(set(macros) ^ set(placed))[:4]}'))

    # ports against the abstract
    pins = {name: LEF_DIRECTIONS.get(pin['direction']) for name, pin in abstract['pins'].items()
            if pin['use'] not in ('POWER', 'GROUND')}
    differing = sorted(name for name in set(pins) | set(netlist['ports']) if pins.get(name) != netlist['ports'].get(name))
    item(not differing, 'ports', f'{len(netlist["ports"])} ports, {len(pins)} signal pins in the LEF'
         + (f'; differing: {differing[:6]}' if differing else ', same names and directions'))

    # every assign to a port must be a scan output fed by scan_en and one register
    fanin = next(iter(modes.values()))[2]
    explained = 0
    for target, source in netlist['assigns']:
        starts = fanin.get(target, [])
        registers = [start for start in starts if start != 'scan_en']
        plain_net = re.fullmatch(r'[\w$.\\\[\]]+', source) and source not in netlist['ports']
        if re.fullmatch(r'scan_out\[\d+\]', target) and plain_net and 'scan_en' in starts and len(registers) == 1:
            explained += 1
        else:
            item(False, f'assign {target}', f'= {source}, fan-in {starts or "unknown"}')
    item(explained == len(netlist['assigns']), 'assigns',
         f'{explained} of {len(netlist["assigns"])} drive a scan_out bit from scan_en and one register')

    # each mode's constraints on the final netlist
    for mode, (sdc, messages, _) in modes.items():
        commands = sum(1 for line in open(sdc) if line.strip() and not line.startswith('#'))
        for message in messages:
            item(False, f'sdc {mode}', message)
        if not messages:
            item(True, f'sdc {mode}', f'{commands} commands of {sdc} read on {args.design}.v without a message')

    print(f'netlist and constraints: {passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
