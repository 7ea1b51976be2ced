#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

FLIP_FLOPS = {'$dff', '$dffe', '$adff', '$adffe', '$sdff', '$sdffe', '$sdffce', '$dffsr', '$dffsre', '$aldff',
              '$aldffe'}
LATCHES = {'$dlatch', '$adlatch', '$dlatchsr', '$sr', '$_SR_NN_', '$_SR_NP_', '$_SR_PN_', '$_SR_PP_'}
WIRES = {'$buf', '$pos'}


class ClassifyError(Exception):
    pass


def braced(text, start):
    """Text from start up to the brace that closes the one just before start."""
    depth = 1
    for brace in re.compile(r'[{}]').finditer(text, start):
        depth += 1 if brace.group() == '{' else -1
        if depth == 0:
            return text[start:brace.start()]
    raise ClassifyError('unbalanced braces in a library')


def read_liberty_cells(paths):
    """Clock gates (clock, gated-clock and enable pins) and clocked macros (clock pins) of the libraries."""
    gates = {}
    clocked = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*{', text):
            name = found.group(1)
            body = braced(text, found.end())
            pins = {pin.group(1): braced(body, pin.end())
                    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{', body)}
            if 'clock_gating_integrated_cell' in body:
                role = {}
                for kind in ('clock', 'out', 'enable'):
                    role[kind] = [p for p, b in pins.items() if re.search(rf'clock_gate_{kind}_pin\s*:\s*true', b)]
                if any(len(found_pins) != 1 for found_pins in role.values()):
                    raise ClassifyError(f'clock gate {name} in {path}: pins not recognised')
                gates[name] = (role['clock'][0], role['out'][0], role['enable'][0])
            else:
                clock = [p for p, b in pins.items() if re.search(r'\bclock\s*:\s*true', b)]
                if clock:
                    clocked[name] = clock
    return gates, clocked


def run_yosys(args, json_path):
    script = [f'read_liberty -lib {path}' for path in args.liberty]
    script += [f'read_slang --ignore-assertions -f {args.files} --top {args.top}',
               f'hierarchy -top {args.top}', 'proc', 'flatten', 'memory_collect', f'write_json {json_path}']
    log_path = json_path[:-len('.json')] + '.log'
    with open(log_path, 'w') as log:
        result = subprocess.run([args.yosys, '-m', 'slang', '-p', '; '.join(script)], stdout=log,
                                stderr=subprocess.STDOUT, timeout=600)
    if result.returncode:
        lines = [line for line in open(log_path).read().splitlines() if 'rror' in line][-3:]
        raise ClassifyError(f'yosys stopped (exit {result.returncode}): {lines}, see {log_path}')
    return json.load(open(json_path))


def classify(design, args, gates, clocked):
    module = design['modules'][args.top]
    cells = module['cells']
    ports = module['ports']

    # driver of every bit
    driver = {}
    for name, port in ports.items():
        if port['direction'] == 'input':
            for index, bit in enumerate(port['bits']):
                driver[bit] = ('port', name, index)
    for name, cell in cells.items():
        directions = cell.get('port_directions', {})
        for pin, bits in cell['connections'].items():
            if directions.get(pin) == 'output':
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = ('cell', name, pin, index)

    # the clock gate of the activity enable
    gate_cells = [name for name, cell in cells.items()
                  if cell['type'] in gates and (name == args.gate or name.startswith(args.gate + '.'))]
    if len(gate_cells) != 1:
        raise ClassifyError(f'{len(gate_cells)} clock gates found for {args.gate}, expected one')
    activity_gate = gate_cells[0]
    clock_port = ports.get(args.clock)
    if clock_port is None or clock_port['direction'] != 'input' or len(clock_port['bits']) != 1:
        raise ClassifyError(f'no one-bit clock input {args.clock} on {args.top}')

    chains = {}

    def gate_chain(bit, what):
        """Clock gates between the clock port and a clock bit, nearest the port first."""
        seen = []
        while True:
            if bit in chains:
                return chains[bit]
            source = driver.get(bit)
            if source is None:
                raise ClassifyError(f'clock of {what} is not driven')
            if source[0] == 'port':
                if source[1] != args.clock:
                    raise ClassifyError(f'clock of {what} comes from input {source[1]}, not {args.clock}')
                chain = ()
                break
            cell = cells[source[1]]
            if cell['type'] in WIRES:
                seen.append(bit)
                bit = cell['connections']['A'][source[3]]
                continue
            if cell['type'] in gates:
                clock_pin, out_pin, _ = gates[cell['type']]
                if source[2] != out_pin:
                    raise ClassifyError(f'clock of {what} comes from pin {source[2]} of clock gate {source[1]}')
                chain = gate_chain(cell['connections'][clock_pin][0], f'clock gate {source[1]}') + (source[1],)
                break
            raise ClassifyError(f'clock of {what} comes from {cell["type"]} {source[1]}, which is no clock gate')
        for passed in seen + [bit]:
            chains[passed] = chain
        return chain

    def behind(bits, what):
        places = set()
        for bit in bits:
            if not isinstance(bit, int):
                raise ClassifyError(f'clock of {what} is the constant {bit}')
            places.add(activity_gate in gate_chain(bit, what))
        if len(places) != 1:
            raise ClassifyError(f'{what} has clocks both behind and outside {args.gate}')
        return places.pop()

    # visible name of every bit
    names = collections.defaultdict(list)
    for name, net in module['netnames'].items():
        if net.get('hide_name'):
            continue
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names[bit].append((name, index))

    register_bits = {}
    arrays = []
    macros = []
    gated = []
    trunk_gates = 0
    for name, cell in sorted(cells.items()):
        kind = cell['type']
        params = cell.get('parameters', {})
        if kind in FLIP_FLOPS:
            place = behind(cell['connections']['CLK'], f'register {name}')
            for bit in cell['connections']['Q']:
                if not isinstance(bit, int) or len(names[bit]) != 1:
                    found = [n for n, _ in names.get(bit, [])] if isinstance(bit, int) else []
                    raise ClassifyError(f'bit of register {name} has {len(found)} names {found[:4]}')
                register_bits[bit] = (names[bit][0], place)
        elif kind == '$mem_v2':
            memory = params['MEMID'].lstrip('\\')
            ports_written = int(params['WR_PORTS'], 2)
            if ports_written == 0:
                raise ClassifyError(f'memory {memory} is never written')
            clocked_writes = params['WR_CLK_ENABLE'][::-1]
            if '0' in clocked_writes[:ports_written]:
                raise ClassifyError(f'memory {memory} has a write port without a clock')
            place = behind(cell['connections']['WR_CLK'], f'memory {memory}')
            if int(params['RD_PORTS'], 2) and '1' in params['RD_CLK_ENABLE']:
                raise ClassifyError(f'memory {memory} has a clocked read port')
            first = int(params['OFFSET'], 2)
            arrays.append((memory, first, first + int(params['SIZE'], 2) - 1, place))
        elif kind in gates:
            chain = gate_chain(cell['connections'][gates[kind][1]][0], f'clock gate {name}')
            if name == activity_gate:
                continue
            if activity_gate in chain:
                gated.append((name, gates[kind][2]))
            else:
                trunk_gates += 1
        elif kind in clocked:
            pins = clocked[kind]
            place = behind([bit for pin in pins for bit in cell['connections'][pin]], f'macro {name}')
            if place:
                raise ClassifyError(f'macro {name} is behind {args.gate}, and its contents are no register')
            macros.append(name)
        elif kind in LATCHES or not kind.startswith('$') or 'CLK' in cell['connections'] \
                or any(word in kind for word in ('dff', 'latch', 'mem', '_SR_', '_DFF')):
            raise ClassifyError(f'cell {name} of type {kind} is not classified')

    # whole variables only
    variables = collections.defaultdict(dict)
    for bit, ((variable, index), place) in register_bits.items():
        variables[variable][index] = place
    registers = []
    for variable, bits in sorted(variables.items()):
        width = len(module['netnames'][variable]['bits'])
        places = set(bits.values())
        if len(bits) != width:
            raise ClassifyError(f'{variable} has {len(bits)} register bits of {width}')
        if len(places) != 1:
            raise ClassifyError(f'{variable} has bits both behind and outside {args.gate}')
        registers.append((variable, width, places.pop()))
    return registers, arrays, gated, trunk_gates, macros


def main():
    parser = argparse.ArgumentParser(description='List the registers whose clock passes a given clock gate.')
    parser.add_argument('--files', default='rtl/files.f')
    parser.add_argument('--top', default='psb')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--gate', default='activity_gate')
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--macro', default='fakeram_256x64')
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--work', default='build/lockstep/gated')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if not args.liberty:
        library = os.path.join(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'), 'lib', 'NLDM')
        args.liberty = sorted(glob.glob(f'{library}/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib')) + \
            [f'{library}/{args.macro}.lib']

    try:
        for path in args.liberty:
            if not os.path.isfile(path):
                raise ClassifyError(f'no library {path}')
        os.makedirs(args.work, exist_ok=True)
        gates, clocked = read_liberty_cells(args.liberty)
        if not gates:
            raise ClassifyError('no clock gate in the libraries')
        design = run_yosys(args, os.path.join(args.work, f'{args.top}.json'))
        registers, arrays, gated, trunk_gates, macros = classify(design, args, gates, clocked)
    except (ClassifyError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f'gated_registers: {error}', file=sys.stderr)
        print('gated_registers: FAIL', file=sys.stderr)
        return 1

    listed = [r for r in registers if r[2]]
    listed_arrays = [a for a in arrays if a[3]]
    bits = sum(r[1] for r in listed)
    elements = sum(a[2] - a[1] + 1 for a in listed_arrays)
    if not listed and not listed_arrays:
        print(f'gated_registers: no register behind {args.gate}', file=sys.stderr)
        return 1
    lines = [f'// generated by scripts/gated_registers.py from {args.files} (yosys, read_slang), do not edit',
             f'// behind {args.gate}: {len(listed)} registers of {bits} bits, {len(listed_arrays)} arrays of '
             f'{elements} elements, {len(gated)} clock gates']
    lines += [f'`GATED_REGISTER({name})' for name, _, _ in listed]
    lines += [f'`GATED_ARRAY({name}, {first}, {last})' for name, first, last, _ in listed_arrays]
    lines += [f'`GATED_CLOCK_GATE({name}, {pin})' for name, pin in sorted(gated)]
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    outside = sum(r[1] for r in registers if not r[2])
    print(f'behind {args.gate}: {len(listed)} registers ({bits} bits), {len(listed_arrays)} arrays '
          f'({elements} elements), {len(gated)} clock gates')
    print(f'outside: {len(registers) - len(listed)} registers ({outside} bits), '
          f'{len(arrays) - len(listed_arrays)} arrays, {trunk_gates} clock gates, {len(macros)} macros')
    print(f'wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
