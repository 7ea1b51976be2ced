import re


class ViewError(Exception):
    pass


def read_lef_macro(path, name):
    """SIZE, CLASS, pins (direction, use, shapes) and obstructions of one macro, in microns."""
    macro = None
    pin = None
    shapes = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            key = words[0]
            where = f'{path}:{number}'
            if macro is None:
                if key == 'MACRO' and words[1] == name:
                    macro = {'size': None, 'class': None, 'origin': (0.0, 0.0), 'pins': {}, 'obstructions': {}}
                continue
            if section is None:
                if key == 'END' and len(words) > 1 and words[1] == name:
                    return macro
                if key == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif key == 'CLASS':
                    macro['class'] = words[1]
                elif key == 'ORIGIN':
                    macro['origin'] = (float(words[1]), float(words[2]))
                elif key in ('FOREIGN', 'SYMMETRY', 'SITE'):
                    pass
                elif key == 'PIN':
                    pin = {'direction': None, 'use': None, 'shapes': []}
                    macro['pins'][words[1]] = pin
                    section = 'pin'
                elif key == 'OBS':
                    shapes = macro['obstructions']
                    section = 'obs'
                else:
                    raise ViewError(f'{where}: unread line in MACRO {name}: {line.strip()}')
            elif section == 'pin':
                if key == 'DIRECTION':
                    pin['direction'] = words[1]
                elif key == 'USE':
                    pin['use'] = words[1]
                elif key in ('PORT', 'SHAPE'):
                    pass
                elif key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT':
                    pin['shapes'].append((layer, tuple(float(value) for value in words[1:5])))
                elif key == 'END' and len(words) == 1:
                    layer = None
                elif key == 'END':
                    section = None
                else:
                    raise ViewError(f'{where}: unread line in a pin: {line.strip()}')
            elif section == 'obs':
                if key == 'LAYER':
                    layer = words[1]
                    shapes.setdefault(layer, [])
                elif key == 'RECT':
                    shapes[layer].append(tuple(float(value) for value in words[1:5]))
                elif key == 'END':
                    section = None
                else:
                    raise ViewError(f'{where}: unread line in OBS: {line.strip()}')
    raise ViewError(f'{path}: no complete MACRO {name}')


def lef_macro_size(path, name):
    text = open(path).read()
    found = re.search(r'^\s*MACRO\s+' + re.escape(name) + r'\s*$(.*?)^\s*END\s+' + re.escape(name) + r'\s*$', text, re.M | re.S)
    size = found and re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', found.group(1), re.M)
    if not size:
        raise ViewError(f'{path}: no SIZE of MACRO {name}')
    return float(size.group(1)), float(size.group(2))


# DEF pin shapes are given around the placement point and turned by its orientation
ORIENTATIONS = {
    'N': lambda x, y: (x, y),
    'W': lambda x, y: (-y, x),
    'S': lambda x, y: (-x, -y),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FW': lambda x, y: (y, x),
    'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (-y, -x),
}

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def statements(lines):
    """Join DEF lines into statements that end with a semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []
    if text:
        raise ViewError('DEF section ends inside a statement: ' + ' '.join(text)[:80])


def read_def(path, macro_masters=(), special_layers=()):
    """Die, pins, placed macros of the given masters and special wires on the given layers, in microns."""
    result = {'units': None, 'die': None, 'pins': {}, 'macros': {}, 'special': {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'UNITS':
                    result['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    points = POINT.findall(line)
                    if len(points) != 2:
                        raise ViewError(f'{path}: DIEAREA is not a rectangle: {line.strip()}')
                    result['die'] = tuple(int(value) for point in points for value in point)
                elif words[0] in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
                    section = words[0]
                    body = []
                continue
            if line.startswith('END ' + section):
                if section == 'COMPONENTS':
                    read_components(statements(body), macro_masters, result['macros'])
                elif section == 'PINS':
                    read_pins(statements(body), result['pins'])
                else:
                    read_special(statements(body), special_layers, result['special'])
                section = None
                continue
            # one-line components of other masters are skipped unread, since the DEF holds a few hundred thousand
            single = line.lstrip().startswith('-') and line.rstrip().endswith(';')
            if section == 'COMPONENTS' and single and not any(master in line for master in macro_masters):
                continue
            body.append(line)
    if result['units'] is None or result['die'] is None:
        raise ViewError(f'{path}: no UNITS or DIEAREA')
    scale = 1.0 / result['units']
    result['die'] = tuple(value * scale for value in result['die'])
    for pin in result['pins'].values():
        pin['shapes'] = [(layer, tuple(value * scale for value in box)) for layer, box in pin['shapes']]
    for macro in result['macros'].values():
        macro['location'] = tuple(value * scale for value in macro['location'])
    for net in result['special'].values():
        for layer in net:
            net[layer] = [tuple(value * scale for value in box) for box in net[layer]]
    return result


def read_components(items, masters, macros):
    for item in items:
        words = item.split()
        if len(words) < 3 or words[0] != '-':
            raise ViewError(f'unread component: {item[:80]}')
        if words[2] not in masters:
            continue
        status = next((word for word in words if word in ('PLACED', 'FIXED', 'FIRM', 'COVER')), None)
        if status is None:
            macros[words[1]] = {'master': words[2], 'location': (0, 0), 'orientation': None, 'status': 'UNPLACED'}
            continue
        at = words.index(status)
        macros[words[1]] = {'master': words[2], 'location': (int(words[at + 2]), int(words[at + 3])),
                            'orientation': words[at + 5], 'status': status}


def read_pins(items, pins):
    for item in items:
        words = item.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(words) < 2 or words[0] != '-':
            raise ViewError(f'unread pin: {item[:80]}')
        pin = {'direction': None, 'use': None, 'special': False, 'shapes': []}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == 'DIRECTION':
                pin['direction'] = words[index + 1]
                index += 2
            elif word == 'USE':
                pin['use'] = words[index + 1]
                index += 2
            elif word == 'SPECIAL':
                pin['special'] = True
                index += 1
            elif word == 'LAYER':
                corners = [int(words[index + k]) for k in (3, 4, 7, 8)]
                pending.append((words[index + 1], corners))
                index += 10
            elif word in ('PLACED', 'FIXED', 'COVER'):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    pin['shapes'].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                pending = []
                index += 6
            elif word == 'NET':
                index += 2
            elif word in ('+', 'PORT', ';'):
                index += 1
            else:
                raise ViewError(f'unread word {word} in pin {words[1]}')
        if pending:
            raise ViewError(f'pin {words[1]} has shapes but no placement')


def read_special(items, layers, special):
    for item in items:
        words = item.replace('(', ' ( ').replace(')', ' ) ').split()
        if len(words) < 2 or words[0] != '-':
            raise ViewError(f'unread special net: {item[:80]}')
        net = special.setdefault(words[1], {})
        index = 2
        while index < len(words):
            if words[index] not in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'SHIELD'):
                index += 1
                continue
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            points = []
            while index < len(words) and words[index] not in ('NEW', ';', 'ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                if words[index] == '(':
                    x = words[index + 1]
                    y = words[index + 2]
                    end = words.index(')', index)
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                    index = end + 1
                else:
                    index += 1
            if layer not in layers:
                continue
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    raise ViewError(f'special wire of {words[1]} on {layer} is not straight')
                net.setdefault(layer, []).append(box)


def read_netlist(path, module):
    """Ports with their directions, assigns and instances (master, name) of one module."""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', handle.read(), flags=re.S)
    start = re.search(r'^\s*module\s+' + re.escape(module) + r'\b', text, re.M)
    if not start:
        raise ViewError(f'{path}: no module {module}')
    end = text.find('endmodule', start.end())
    if end < 0:
        raise ViewError(f'{path}: module {module} has no endmodule')
    body = text[start.end():end]
    header_end = body.find(';')
    ports = {}
    assigns = []
    instances = []
    for statement in body[header_end + 1:].split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'inout'):
            declared = re.fullmatch(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)', statement, re.S)
            for name in declared.group(5).split(','):
                name = name.strip()
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
        elif words[0] == 'wire':
            continue
        elif words[0] == 'assign':
            assigned = re.fullmatch(r'assign\s+(.+?)\s*=\s*(.+)', statement, re.S)
            if not assigned:
                raise ViewError(f'{path}: unread assign: {statement[:80]}')
            assigns.append((assigned.group(1).strip(), assigned.group(2).strip()))
        else:
            instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\(', statement)
            if not instance:
                raise ViewError(f'{path}: unread statement: {statement[:80]}')
            instances.append((instance.group(1), instance.group(2).lstrip('\\')))
    return {'ports': ports, 'assigns': assigns, 'instances': instances}
