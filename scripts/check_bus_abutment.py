#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUS_WIDTH = 512
HALF_WIDTH = 256


class CheckError(Exception):
    pass


def read_pins(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            raise CheckError(f"{path}: pin {name} has {len(shapes)} shapes and no single placement")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} has orientation {place.group(3)}, only N is read")
        layer, x_low, y_low, x_high, y_high = shapes[0]
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        pins[name] = {
            "layer": layer,
            "box": (origin_x + int(x_low), origin_y + int(y_low), origin_x + int(x_high), origin_y + int(y_high)),
        }
    if len(pins) + text[section.start():section.end()].count("+ SPECIAL") != int(section.group(1)):
        raise CheckError(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} signal pins were read")
    return scale, die_box, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        scale, (die_left, die_bottom, die_right, die_top), pins = read_pins(args.def_file)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    bits = ["valid"] + [f"data[{index}]" for index in range(BUS_WIDTH)]
    misses = []
    for bit in bits:
        west = pins.get(f"bcast_in_{bit}")
        east = pins.get(f"bcast_out_{bit}")
        if west is None or east is None:
            misses.append(f"{bit}: no {'west' if west is None else 'east'} pin")
            continue
        if west["box"][0] != die_left:
            misses.append(f"{bit}: west pin not on the west edge")
        if east["box"][2] != die_right:
            misses.append(f"{bit}: east pin not on the east edge")
        if west["layer"] != east["layer"]:
            misses.append(f"{bit}: west pin on {west['layer']}, east pin on {east['layer']}")
        if (west["box"][1], west["box"][3]) != (east["box"][1], east["box"][3]):
            misses.append(f"{bit}: west pin at y {west['box'][1] / scale:.3f} to {west['box'][3] / scale:.3f} um, "
                          f"east pin at y {east['box'][1] / scale:.3f} to {east['box'][3] / scale:.3f} um")

    extra = sorted(name for name in pins
                   if name.startswith(("bcast_in_", "bcast_out_")) and name.split("_", 2)[2] not in bits)
    misses += [f"{name}: not a bit of the bus" for name in extra]

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        failed = {miss.split(":")[0] for miss in misses} & set(bits)
        print(f"{len(bits) - len(failed)} of {len(bits)} bits line up, {len(misses)} misses")
        return 1

    def centre(bit):
        box = pins[f"bcast_in_{bit}"]["box"]
        return (box[1] + box[3]) / 2 / scale

    halves = (("valid and bits 0 to 255", bits[:HALF_WIDTH + 1]), ("bits 256 to 511", bits[HALF_WIDTH + 1:]))
    for label, half in halves:
        heights = [centre(bit) for bit in half]
        if any(upper <= lower for lower, upper in zip(heights, heights[1:])):
            print(f"FAIL {label}: the pins do not rise with the bit number")
            return 1
        pitch = (heights[-1] - heights[0]) / (len(heights) - 1)
        print(f"PASS {label}: y {heights[0]:.3f} to {heights[-1]:.3f} um, mean pitch {pitch:.4f} um, "
              f"layer {pins['bcast_in_' + half[0]]['layer']}")
    print(f"PASS {len(bits)} of {len(bits)} bits line up: bcast_in and bcast_out pins at the same y, "
          f"on the west and east edges, on one layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
