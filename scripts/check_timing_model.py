#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# one or more ports of every interface, with the first and last bit of the wide buses
PORTS = [
    'xbar_in_valid', 'xbar_in_tag[0]', 'xbar_in_tag[10]', 'xbar_in_data[0]', 'xbar_in_data[255]', 'xbar_in_ready',
    'epi_out_valid', 'epi_out_tag[0]', 'epi_out_data[0]', 'epi_out_data[255]', 'epi_out_ready',
    'bcast_in_valid', 'bcast_in_data[0]', 'bcast_in_data[511]', 'bcast_out_valid', 'bcast_out_data[0]',
    'bcast_out_data[511]', 'err_valid', 'err_code[0]', 'rst_n',
    'scan_in[0]', 'scan_in[15]', 'scan_out[0]', 'scan_out[15]', 'scan_en',
]
CHECK_VARIABLES = ('related_pin_transition', 'constrained_pin_transition')
DELAY_VARIABLES = ('input_net_transition', 'total_output_net_capacitance')
CLOCK_PIN_TYPES = {'min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\s*\n)|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise SyntaxError(f'line {line}: cannot read {text[position:position + 40]!r}')
            return
        line += text.count('\n', position, found.end())
        position = found.end()
        comment, string, punctuation, continuation, word = found.groups()
        if string is not None:
            yield 'string', string[1:-1], line
        elif punctuation:
            yield punctuation, punctuation, line
        elif word:
            yield 'word', word, line


def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    index = 0

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != '}':
            kind, name, line = tokens[index]
            if kind != 'word' or index + 1 >= len(tokens):
                raise SyntaxError(f'line {line}: unexpected {name!r}')
            index += 1
            if tokens[index][0] == ':':
                if tokens[index + 2][0] != ';':
                    raise SyntaxError(f'line {line}: attribute {name} has no semicolon')
                group.attributes[name] = tokens[index + 1][1]
                index += 3
            elif tokens[index][0] == '(':
                index += 1
                args = []
                while tokens[index][0] != ')':
                    if tokens[index][0] != ',':
                        args.append(tokens[index][1])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == '{':
                    index += 1
                    child = Group(name, args, line)
                    body(child)
                    if index >= len(tokens) or tokens[index][0] != '}':
                        raise SyntaxError(f'line {line}: group {name} is not closed')
                    index += 1
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ';':
                        index += 1
                    group.attributes[name] = args
            else:
                raise SyntaxError(f'line {line}: {name} followed by {tokens[index][1]!r}')

    top = Group('file', [], 0)
    try:
        body(top)
    except IndexError:
        raise SyntaxError('the file ends inside a group or attribute')
    if index != len(tokens):
        raise SyntaxError(f'line {tokens[index][2]}: unexpected {tokens[index][1]!r}')
    libraries = top.children('library')
    if len(libraries) != 1:
        raise SyntaxError(f'{len(libraries)} library groups')
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(',')]


def table_point(library, table, variables, first, second):
    """The table's value at its first index equal to first, interpolated along the second index."""
    template = next((group for group in library.children('lu_table_template') if group.args == table.args), None)
    if template is None:
        raise SyntaxError(f'line {table.line}: no template {table.args}')
    named = (template.attributes.get('variable_1'), template.attributes.get('variable_2'))
    if named != variables:
        raise SyntaxError(f'line {table.line}: template {table.args[0]} has the variables {named}, not {variables}')
    index_1 = numbers((table.attributes.get('index_1') or template.attributes['index_1'])[0])
    rows = [numbers(row) for row in table.attributes['values']]
    if first not in index_1:
        raise SyntaxError(f'line {table.line}: no index at {first}')
    row = rows[index_1.index(first)]
    index_2 = numbers((table.attributes.get('index_2') or template.attributes['index_2'])[0])
    if not index_2[0] <= second <= index_2[-1]:
        raise SyntaxError(f'line {table.line}: {second} lies outside the index {index_2[0]} to {index_2[-1]}')
    for k in range(len(index_2) - 1):
        if index_2[k] <= second <= index_2[k + 1]:
            return row[k] + (row[k + 1] - row[k]) * (second - index_2[k]) / (index_2[k + 1] - index_2[k])
    return row[0]


def liberty_pins(cell):
    for group in cell.groups:
        if group.kind == 'pin':
            yield group.args[0], group
        elif group.kind == 'bus':
            for pin in group.children('pin'):
                yield pin.args[0], pin


def model_values(library, pin, clock, load):
    """{(kind, transition): value} of one pin, as the model gives it at zero slew and the given load."""
    values = {}
    edges = []
    for timing in pin.children('timing'):
        kind = timing.attributes.get('timing_type')
        if timing.attributes.get('related_pin') != clock:
            raise SyntaxError(f'line {timing.line}: an arc related to {timing.attributes.get("related_pin")}')
        if kind in ('setup_rising', 'hold_rising'):
            for transition in ('rise', 'fall'):
                table = next(iter(timing.children(f'{transition}_constraint')), None)
                if table is not None:
                    values[(kind.split('_')[0], transition)] = table_point(library, table, CHECK_VARIABLES, 0.0, 0.0)
        elif kind == 'rising_edge':
            edges.append(timing)
        else:
            raise SyntaxError(f'line {timing.line}: unexpected timing_type {kind}')
    if edges:
        # of the two clock-to-output groups, the one with an sdf_cond holds the early times
        early = [timing for timing in edges if 'sdf_cond' in timing.attributes]
        late = [timing for timing in edges if 'sdf_cond' not in timing.attributes]
        if len(early) != 1 or len(late) != 1:
            raise SyntaxError(f'line {pin.line}: {len(edges)} clock-to-output groups, not one early and one late')
        capacitance = float(pin.attributes['capacitance'])
        for arc, timing in (('early', early[0]), ('late', late[0])):
            for transition in ('rise', 'fall'):
                table = next(iter(timing.children(f'cell_{transition}')), None)
                if table is not None:
                    values[(arc, transition)] = table_point(library, table, DELAY_VARIABLES, 0.0, load + capacitance)
    return values


def measure(args, table_path, log_path):
    environment = dict(os.environ, VIEWS_DIR=args.views, TIMING_CORNER=args.corner, TIMING_PORTS=' '.join(args.ports),
                       TIMING_TABLE=table_path, TIMING_LOAD=str(args.load), THREADS=str(args.threads))
    with open(log_path, 'w') as log:
        result = subprocess.run([args.openroad, '-no_splash', '-exit', 'scripts/port_timing.tcl'], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    errors = [line.strip() for line in open(log_path) if 'ERROR' in line or line.startswith('Error')]
    if result.returncode or errors:
        raise RuntimeError(f'the routed-design timing stopped (exit {result.returncode}): {errors[:3]}, see {log_path}')


def read_table(path, corner):
    lines = [line.rstrip('\n').split('\t') for line in open(path) if line.strip()]
    if not lines or lines[0] != [f'corner {corner}']:
        raise RuntimeError(f'{path} is not a table of the {corner} corner')
    measured = {}
    for fields in lines[1:]:
        if len(fields) < 4:
            raise RuntimeError(f'{path}: unread line {fields}')
        port, kind, transition, value = fields[:4]
        measured[(port, kind, transition)] = (None if value == 'none' else float(value), ' '.join(fields[4:5]))
    return measured


def main():
    parser = argparse.ArgumentParser(description='Compare a Liberty model of the block with its routed timing.')
    parser.add_argument('--views', required=True)
    parser.add_argument('--corner', required=True, choices=['slow', 'fast'])
    parser.add_argument('--design', default='psb')
    parser.add_argument('--out', default='build/views-check')
    parser.add_argument('--liberty', help='model to compare, by default VIEWS/DESIGN_CORNER.lib')
    parser.add_argument('--table', help='routed-design table of an earlier run, instead of a new timing run')
    parser.add_argument('--ports', nargs='+', default=PORTS)
    # the integration notes characterise the ports with a load of 4 fF
    parser.add_argument('--load', type=float, default=4.0)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--openroad', default='openroad')
    args = parser.parse_args()
    liberty_path = args.liberty or f'{args.views}/{args.design}_{args.corner}.lib'
    table_path = args.table or f'{args.out}/port_timing_{args.corner}.txt'
    log_path = f'{args.out}/port_timing_{args.corner}.log'
    passed = failed = 0

    try:
        library = read_liberty(liberty_path)
        if library.attributes.get('time_unit') != '1ps' or library.attributes.get('capacitive_load_unit') != ['1', 'fF']:
            raise SyntaxError('the model is not in ps and fF')
        cells = [cell for cell in library.children('cell') if cell.args == [args.design]]
        if len(cells) != 1:
            raise SyntaxError(f'no single cell {args.design}')
        pins = dict(liberty_pins(cells[0]))
        clocks = [name for name, pin in pins.items() if pin.attributes.get('clock') == 'true']
        if len(clocks) != 1:
            raise SyntaxError(f'{len(clocks)} clock pins')
        clock = clocks[0]
        for timing in pins[clock].children('timing'):
            if timing.attributes.get('timing_type') not in CLOCK_PIN_TYPES:
                raise SyntaxError(f'line {timing.line}: unexpected arc on the clock pin')
        arcs = 0
        for name, pin in pins.items():
            if name != clock:
                model_values(library, pin, clock, args.load)
                arcs += len(pin.children('timing'))
        print(f'PASS arcs: {arcs} timing groups in {liberty_path}, each related to {clock}')
        passed += 1
        if not args.table:
            os.makedirs(args.out, exist_ok=True)
            measure(args, table_path, log_path)
        measured = read_table(table_path, args.corner)
    except (OSError, SyntaxError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f'FAIL {args.corner}: {error}')
        print(f'timing model {args.corner}: {passed} passed, {failed + 1} failed')
        return 1

    print(f'{"item":46} {"model":>9} {"routed":>9} {"diff":>7}  (ps, {args.corner}, load {args.load:g} fF)')
    for port in args.ports:
        pin = pins.get(port)
        direction = pin.attributes.get('direction') if pin else None
        kinds = ('setup', 'hold') if direction == 'input' else ('late', 'early')
        if pin is None or not any((port, kind, 'rise') in measured for kind in kinds):
            print(f'FAIL {port}: {"no pin in the model" if pin is None else "not measured as " + str(direction)}')
            failed += 1
            continue
        model = model_values(library, pin, clock, args.load)
        for kind in kinds:
            for transition in ('rise', 'fall'):
                routed, where = measured.get((port, kind, transition), (None, ''))
                value = model.get((kind, transition))
                label = f'{port} {kind} {transition}'
                if value is None and routed is None:
                    print(f'PASS {label:41} {"none":>9} {"none":>9}')
                    passed += 1
                    continue
                if value is None or routed is None:
                    print(f'FAIL {label:41} {value if value is not None else "none":>9} '
                          f'{routed if routed is not None else "none":>9}  {where}')
                    failed += 1
                    continue
                difference = value - routed
                ok = abs(difference) <= max(0.5, 0.01 * abs(routed))
                print(f'{"PASS" if ok else "FAIL"} {label:41} {value:9.2f} {routed:9.2f} {difference:+7.2f}  {where}')
                passed += ok
                failed += not ok
    print(f'timing model {args.corner}: {passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
