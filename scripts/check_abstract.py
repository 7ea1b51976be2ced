#!/usr/bin/env python3
import argparse
import re
import sys

from view_files import ViewError, lef_macro_size, read_def, read_lef_macro

# edges as the floorplan script places the ports, by port name without the bit
EDGES = {
    'north': ['clk', 'rst_n', 'scan_en', 'xbar_in_valid', 'xbar_in_ready', 'xbar_in_tag', 'err_valid', 'err_code',
              'xbar_in_data', 'scan_in'],
    'south': ['epi_out_valid', 'epi_out_ready', 'epi_out_tag', 'epi_out_data', 'scan_out'],
    'west': ['bcast_in_valid', 'bcast_in_data'],
    'east': ['bcast_out_valid', 'bcast_out_data'],
}
BUS_HALVES = {'bcast_in': 'west', 'bcast_out': 'east'}
GRID = 0.0005


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def tcl_settings(paths):
    """The flow's settings; a later file overrides an earlier one, as the flow reads them."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*set\s+(\w+)\s+(\S.*?)\s*$', line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def pin_plan(path):
    """Edge and place along it of every pin in a pin plan."""
    places = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in EDGES or not re.fullmatch(r'-?\d+(\.\d+)?', fields[1]):
                raise ViewError(f'{path}:{number}: cannot parse {line.strip()!r}')
            places[fields[2]] = (fields[0], float(fields[1]))
    if not places:
        raise ViewError(f'{path}: no pins')
    return places


def layer_range(text):
    found = re.fullmatch(r'M(\d+)-M(\d+)', text)
    if not found:
        raise ViewError(f'cannot read the layer range {text}')
    return [f'M{number}' for number in range(int(found.group(1)), int(found.group(2)) + 1)]


def grid_layers(path):
    text = open(path).read()
    stripes = re.findall(r'^\s*add_pdn_stripe\b.*?-layer\s+(M\d+)', text, re.M)
    pins = re.findall(r'^\s*define_pdn_grid\b.*?-name\s+core\b.*?-pins\s+(M\d+)', text, re.M)
    if not stripes or len(pins) != 1:
        raise ViewError(f'{path}: no stripes or no single pin layer of the core grid')
    return sorted(set(stripes)), pins[0]


def edge_counts(path):
    text = open(path).read()
    start = text.find('.. list-table:: Pins per edge')
    if start < 0:
        raise ViewError(f'{path}: no table "Pins per edge"')
    table = text[start:text.find('\n\n\n', start) if text.find('\n\n\n', start) > 0 else len(text)]
    rows = re.findall(r'^\s*\* - (North|South|West|East)\s*\n\s*- (\d+)\s*$', table, re.M)
    if len(rows) != 4:
        raise ViewError(f'{path}: "Pins per edge" gives {len(rows)} edges, not four')
    return {edge.lower(): int(count) for edge, count in rows}


def base_name(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def bit(pin):
    found = re.search(r'\[(\d+)\]$', pin)
    return int(found.group(1)) if found else None


def same_box(first, second):
    return all(abs(a - b) < GRID for a, b in zip(first, second))


def union_area(boxes, clip):
    x0, y0, x1, y1 = clip
    boxes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description='Check the abstract LEF against the routed DEF and the floorplan.')
    parser.add_argument('--views', required=True)
    parser.add_argument('--design', default='psb')
    parser.add_argument('--setup', action='append', help='the flow\'s settings, in the order read '
                        '(default flow/psb/setup.tcl)')
    parser.add_argument('--pdn', default='flow/psb/pdn.tcl')
    parser.add_argument('--spec', default='doc/specification.rst')
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro', default='fakeram_256x64')
    args = parser.parse_args()
    report = Report()

    try:
        settings = tcl_settings(args.setup or ['flow/psb/setup.tcl'])
        # a layout with pin_plan_exact has every pin at its place in the plan, on all four edges
        plan = pin_plan(settings['pin_plan']) if settings.get('pin_plan_exact') == '1' else None
        signal_layers = layer_range(settings['signal_layers'])
        edge_layer = {'north': settings['pin_layer_north_south'], 'south': settings['pin_layer_north_south'],
                      'west': settings['pin_layer_west_east'], 'east': settings['pin_layer_west_east']}
        stripe_layers, supply_layer = grid_layers(args.pdn)
        counts = edge_counts(args.spec)
        macro_height = lef_macro_size(args.macro_lef, args.macro)[1]
        lef = read_lef_macro(f'{args.views}/{args.design}.lef', args.design)
        routed = read_def(f'{args.views}/{args.design}.def', macro_masters=[args.macro],
                          special_layers=[supply_layer])
    except (OSError, KeyError, ViewError) as error:
        print(f'FAIL inputs: {error}')
        print('abstract: 0 passed, 1 failed')
        return 1

    # outline
    die = routed['die']
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef['size'] or (0.0, 0.0)
    report.item(lef['class'] == 'BLOCK', 'class', f'CLASS {lef["class"]}')
    report.item(abs(size[0] - width) < GRID and abs(size[1] - height) < GRID and die[:2] == (0.0, 0.0)
                and lef['origin'] == (0.0, 0.0), 'size',
                f'LEF {size[0]:.3f} x {size[1]:.3f} um, DEF DIEAREA {die[0]:g} {die[1]:g} {die[2]:.3f} {die[3]:.3f}')

    # signal pins, bus by bus
    edge_of = {name: edge for edge, names in EDGES.items() for name in names}
    signals = {name: pin for name, pin in routed['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(set(signals) - set(lef['pins']))
    extra = sorted(name for name in set(lef['pins']) - set(routed['pins']))
    report.item(not missing and not extra, 'pin names',
                f'{len(signals)} signal pins in the DEF; missing in the LEF: {missing[:8] or "none"}; '
                f'not in the DEF: {extra[:8] or "none"}')
    on_edge = {edge: 0 for edge in EDGES}
    groups = {}
    for name in signals:
        groups.setdefault(base_name(name), []).append(name)
    row_bottom = min((macro['location'][1] for macro in routed['macros'].values()), default=None)
    row_top = max((macro['location'][1] + macro_height for macro in routed['macros'].values()), default=None)
    for group in sorted(groups):
        edge = edge_of.get(group)
        faults = []
        for name in sorted(groups[group], key=lambda pin: bit(pin) or 0):
            placed = signals[name]
            abstract = lef['pins'].get(name)
            if abstract is None:
                continue
            if edge is None:
                faults.append(f'{name} has no edge in the floorplan')
                continue
            if abstract['direction'] != placed['direction'] or abstract['use'] != 'SIGNAL':
                faults.append(f'{name} is {abstract["direction"]} {abstract["use"]}, the DEF has {placed["direction"]}')
            if len(abstract['shapes']) != 1 or len(placed['shapes']) != 1:
                faults.append(f'{name} has {len(abstract["shapes"])} shapes in the LEF, {len(placed["shapes"])} in the DEF')
                continue
            layer, box = abstract['shapes'][0]
            if layer != edge_layer[edge]:
                faults.append(f'{name} on {layer}, not {edge_layer[edge]}')
            touches = {'north': abs(box[3] - die[3]) < GRID, 'south': abs(box[1] - die[1]) < GRID,
                       'west': abs(box[0] - die[0]) < GRID, 'east': abs(box[2] - die[2]) < GRID}
            if not touches[edge] or box[0] < die[0] - GRID or box[2] > die[2] + GRID \
                    or box[1] < die[1] - GRID or box[3] > die[3] + GRID:
                faults.append(f'{name} at {box} is not on the {edge} edge')
            else:
                on_edge[edge] += 1
            if placed['shapes'][0][0] != layer or not same_box(placed['shapes'][0][1], box):
                faults.append(f'{name} at {layer} {box}, the DEF has {placed["shapes"][0][0]} {placed["shapes"][0][1]}')
            if plan is not None:
                wanted = plan.get(name)
                along = (box[0] + box[2]) / 2 if edge in ('north', 'south') else (box[1] + box[3]) / 2
                if wanted is None:
                    faults.append(f'{name} is not in the pin plan {settings["pin_plan"]}')
                elif wanted[0] != edge or abs(wanted[1] - along) > GRID:
                    faults.append(f'{name} at {along:.3f} um on the {edge} edge, the plan has {wanted[1]:.3f} um '
                                  f'on the {wanted[0]} edge')
                continue
            half = next((prefix for prefix in BUS_HALVES if name.startswith(prefix)), None)
            if half and row_bottom is None:
                faults.append(f'{name} has no macro row to be placed against: no {args.macro} in the DEF')
            elif half:
                low_half = name.endswith('_valid') or bit(name) < 256
                if low_half and box[1] < row_top:
                    faults.append(f'{name} at y = {box[1]:.3f} is below the macro row top at {row_top:.3f}')
                if not low_half and box[3] > row_bottom:
                    faults.append(f'{name} at y = {box[3]:.3f} is above the macro row bottom at {row_bottom:.3f}')
        bits = [bit(name) for name in groups[group] if bit(name) is not None]
        label = f'{group}[{max(bits)}:{min(bits)}]' if bits else group
        for fault in faults:
            report.item(False, f'pin {label}', fault)
        if not faults:
            strip = ''
            if plan is not None:
                strip = ', each at its place in the pin plan'
            elif any(group.startswith(prefix) for prefix in BUS_HALVES):
                strip = ', bits 0 to 255 above the macro row and 256 to 511 below it' if len(groups[group]) > 1 \
                    else ', above the macro row'
            report.item(True, f'pin {label}', f'{edge} edge on {edge_layer[edge]}, as placed in the DEF{strip}')
    for edge in EDGES:
        report.item(on_edge[edge] == counts[edge], f'{edge} edge',
                    f'{on_edge[edge]} pins, the specification gives {counts[edge]}')
    report.item(len(routed['macros']) > 0, 'macro row',
                f'{len(routed["macros"])} {args.macro} from y = {row_bottom} to {row_top} um'
                if routed['macros'] else f'no {args.macro} in {args.views}/{args.design}.def')
    if plan is not None:
        unused = sorted(set(plan) - set(signals))
        report.item(not unused, 'pin plan', f'{len(plan)} pins in {settings["pin_plan"]}, '
                    f'{len(unused)} of them not in the DEF{": " + ", ".join(unused[:6]) if unused else ""}')

    # supply pins on the straps of the top grid layer
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        abstract = lef['pins'].get(net)
        straps = sorted(routed['special'].get(net, {}).get(supply_layer, []))
        if abstract is None:
            report.item(False, f'supply {net}', 'no pin in the LEF')
            continue
        layers = sorted({layer for layer, _ in abstract['shapes']})
        shapes = sorted(box for _, box in abstract['shapes'])
        placed = sorted(box for layer, box in routed['pins'].get(net, {'shapes': []})['shapes'] if layer == supply_layer)
        matched = len(shapes) == len(straps) and all(same_box(a, b) for a, b in zip(shapes, straps))
        report.item(abstract['use'] == use and abstract['direction'] == 'INOUT', f'supply {net} use',
                    f'USE {abstract["use"]}, DIRECTION {abstract["direction"]}')
        report.item(layers == [supply_layer] and matched and len(straps) > 0, f'supply {net} straps',
                    f'{len(shapes)} LEF shapes on {layers}, {len(straps)} {supply_layer} straps of the special net'
                    + ('' if matched else '; they differ'))
        report.item(len(placed) == len(shapes) and all(same_box(a, b) for a, b in zip(sorted(placed), shapes)),
                    f'supply {net} pin', f'{len(placed)} {supply_layer} shapes of the DEF pin {net}'
                    + ('' if len(placed) == len(shapes) and all(same_box(a, b) for a, b in zip(sorted(placed), shapes))
                       else '; they differ'))

    # obstructions over every routed and grid layer
    required = sorted(set(signal_layers) | set(stripe_layers) | {supply_layer}, key=lambda name: int(name[1:]))
    die_area = width * height
    for layer in required:
        covered = union_area(lef['obstructions'].get(layer, []), die)
        report.item(abs(covered - die_area) < 1e-3, f'obstruction {layer}',
                    f'{covered:.1f} of {die_area:.1f} um2 covered')

    print(f'abstract: {report.passed} passed, {report.failed} failed')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
