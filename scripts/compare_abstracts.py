#!/usr/bin/env python3
import argparse
import sys

from view_files import ViewError, read_lef_macro

GRID = 0.0005


def same_boxes(first, second):
    if len(first) != len(second):
        return False
    return all(layer_a == layer_b and all(abs(a - b) < GRID for a, b in zip(box_a, box_b))
               for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)))


def describe(pin):
    shapes = ', '.join(f'{layer} ({box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g})' for layer, box in sorted(pin['shapes'])[:2])
    more = f' and {len(pin["shapes"]) - 2} more' if len(pin['shapes']) > 2 else ''
    return f'{pin["direction"]} {pin["use"]} {shapes}{more}'


def main():
    parser = argparse.ArgumentParser(description='Compare the outline and pins of two abstracts of one block.')
    parser.add_argument('--reference', required=True, help='the abstract that the other must equal')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--design', default='psb')
    args = parser.parse_args()

    try:
        reference = read_lef_macro(args.reference, args.design)
        other = read_lef_macro(args.lef, args.design)
    except (OSError, ViewError) as error:
        print(f'FAIL inputs: {error}')
        return 1
    failed = 0

    def item(ok, name, detail):
        nonlocal failed
        print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')
        failed += not ok

    # outline
    outline = [(key, reference[key], other[key]) for key in ('class', 'size', 'origin')]
    item(reference['size'] is not None and all(a == b for key, a, b in outline), 'outline',
         '; '.join(f'{key} {b}' + ('' if a == b else f', the reference has {a}') for key, a, b in outline))

    # pins
    missing = sorted(set(reference['pins']) - set(other['pins']))
    extra = sorted(set(other['pins']) - set(reference['pins']))
    item(not missing and not extra, 'pin names', f'{len(other["pins"])} pins, {len(reference["pins"])} in the reference; '
         f'missing: {", ".join(missing[:6]) or "none"}; not in the reference: {", ".join(extra[:6]) or "none"}')
    differing = []
    for name in sorted(set(reference['pins']) & set(other['pins'])):
        wanted, found = reference['pins'][name], other['pins'][name]
        if wanted['direction'] != found['direction'] or wanted['use'] != found['use'] \
                or not same_boxes(wanted['shapes'], found['shapes']):
            differing.append(name)
            if len(differing) <= 6:
                item(False, f'pin {name}', f'{describe(found)}, the reference has {describe(wanted)}')
    item(not differing and len(other['pins']) > 0, 'pins',
         f'{len(other["pins"]) - len(differing) - len(extra)} of {len(other["pins"])} pins equal the reference\'s '
         f'in direction, use, layer and shape')

    print(f'{args.lef} against {args.reference}: {"differs" if failed else "the same outline and pins"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
