#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

UTILISATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.001
PIN_DEPTH_UM = 1.0
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
# release 2.0's supply mesh, which the chip's grid meets: stripe width and pitch on M8 and M9, in um
MESH_WIDTH_UM = 1.6
MESH_PITCH_UM = 21.6
OUTLINE_KEYS = {
    "cell_area_um2", "macro_area_um2", "core_width_um", "core_height_um", "core_area_um2",
    "utilisation", "die_width_um", "die_height_um", "macro_row_bottom_um", "macro_row_top_um",
    "north_strip_bottom_um", "south_strip_top_um", "lane_channel_um",
}
SETUP_KEYS = {
    "target_utilisation", "core_aspect", "die_margin", "bank0_macros", "bank1_macros",
    "lane_channel", "macro_halo_x", "macro_halo_y", "signal_layers", "scan_chains",
}
# settings that only a derivative makes
OPTIONAL_SETUP = {"pair_gap": "0", "pin_plan_exact": "0"}
# bits of a bank's word, which its macros hold side by side
BANK_WORD_BITS = 256


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_outline(path):
    outline = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match or match.group(1) not in OUTLINE_KEYS:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        outline[match.group(1)] = float(match.group(2))
    missing = OUTLINE_KEYS - outline.keys()
    if missing:
        raise CheckError(f"{path}: missing {', '.join(sorted(missing))}")
    return outline


def read_setup(paths):
    """The flow's settings; a later file overrides an earlier one, as the flow reads them."""
    settings = {}
    for path in paths:
        for number, line in enumerate(read_text(path).splitlines(), 1):
            match = re.match(r"\s*set (\w+) (.*)$", line)
            if not match or (match.group(1) not in SETUP_KEYS and match.group(1) not in OPTIONAL_SETUP):
                continue
            name, value = match.groups()
            if not re.fullmatch(r"[\w.*?\-]+", value):
                raise CheckError(f"{path}:{number}: cannot parse the value of {name}: '{value}'")
            settings[name] = value
    missing = SETUP_KEYS - settings.keys()
    if missing:
        raise CheckError(f"{', '.join(paths)}: no setting for {', '.join(sorted(missing))}")
    return {**OPTIONAL_SETUP, **settings}


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path))
        return limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"{path}: no [routing] top_layer and top_supply_layer ({error})")


def read_macro_size(path):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    bits = len(re.findall(r"^\s*PIN wd_in\[\d+\]", text, re.M))
    if not macro or not size or not bits or BANK_WORD_BITS % bits:
        raise CheckError(f"{path}: no MACRO name or SIZE, or {bits} write-data pins, which do not divide a bank's word")
    return macro.group(1), float(size.group(1)), float(size.group(2)), BANK_WORD_BITS // bits


def plain(name):
    return name.replace("\\", "")


def def_statements(path):
    tokens = []
    for line in read_text(path).splitlines():
        if line.lstrip().startswith("#"):
            continue
        if line.lstrip().startswith("END ") and not tokens:
            yield line.split()
            continue
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise CheckError(f"{path}: the file ends inside a statement")


def placement(tokens, where):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            try:
                if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise ValueError
                return int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
            except (IndexError, ValueError):
                raise CheckError(f"cannot parse the place of {where}")
    return None


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": {}}
    section = None
    for tokens in def_statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if head == "END" and len(tokens) == 2 and tokens[1] in (section, "DESIGN"):
            section = None
            continue
        if section is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            elif head == "UNITS":
                design["dbu"] = int(tokens[3])
            elif head == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: cannot parse DIEAREA")
                design["die"] = numbers
            elif head == "ROW":
                try:
                    x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse '{' '.join(tokens)}'")
                design["rows"].append((x, y, x + count * step))
            continue
        if head != "-":
            raise CheckError(f"{path}: cannot parse '{' '.join(tokens[:8])}' in {section}")
        name = plain(tokens[1])
        if section == "COMPONENTS":
            design["components"][name] = (tokens[2], placement(tokens, name))
        elif section == "PINS":
            layers = [tokens[i + 1] for i, token in enumerate(tokens) if token == "LAYER"]
            design["pins"][name] = (layers, placement(tokens, name), "SPECIAL" in tokens or name in SUPPLY_NETS)
        elif section == "NETS":
            connections = []
            at = 2
            while at < len(tokens) and tokens[at] == "(":
                if at + 3 >= len(tokens) or tokens[at + 3] != ")":
                    raise CheckError(f"{path}: cannot parse the connections of net {name}")
                connections.append((plain(tokens[at + 1]), plain(tokens[at + 2])))
                at += 4
            routed = {tokens[i + 1] for i, token in enumerate(tokens) if token in ("ROUTED", "NEW", "FIXED")}
            design["nets"][name] = (connections, routed)
        elif section == "SPECIALNETS":
            layers = {tokens[i + 1] for i, token in enumerate(tokens) if token in ("ROUTED", "NEW", "FIXED", "COVER")}
            design["special_layers"][name] = layers
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key.upper()}")
    if section is not None:
        raise CheckError(f"{path}: {section} has no END")
    return design


class Report:
    def __init__(self, open_items=None):
        self.failures = 0
        self.open = 0
        self.open_items = open_items or {}

    def check(self, passed, text, key=None):
        # a miss listed in the pending file under its key is reported as open; a listed item that passes fails,
        # so that the list stays true
        if key is not None and key in self.open_items:
            if passed:
                print(f"FAIL  {text}, which passes but is listed as open under {key}")
                self.failures += 1
            else:
                print(f"OPEN  {text}, listed under {key}")
                self.open += 1
            return
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def read_open_items(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and ":" not in words[0] and words[0] != "*":
                items[words[0]] = words[1].strip() if len(words) > 1 else ""
    return items


def check_outline(report, outline, settings, design, utilisation_key):
    dbu = design["dbu"]
    target = float(settings["target_utilisation"])
    utilisation = (outline["cell_area_um2"] + outline["macro_area_um2"]) / (
        outline["core_width_um"] * outline["core_height_um"])
    report.check(abs(utilisation - outline["utilisation"]) < 1e-3 and abs(utilisation - target) <= UTILISATION_TOLERANCE,
                 f"utilisation at the floorplan {utilisation:.4f}, target {target} within {UTILISATION_TOLERANCE}",
                 key=utilisation_key)

    aspect = outline["core_width_um"] / outline["core_height_um"]
    wanted = float(settings["core_aspect"])
    report.check(abs(aspect - wanted) <= ASPECT_TOLERANCE,
                 f"core {outline['core_width_um']:.3f} x {outline['core_height_um']:.3f} um, aspect {aspect:.4f} against {wanted}")

    rows = design["rows"]
    if not rows:
        report.check(False, "the DEF has rows")
        return
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu, max(r[2] for r in rows) / dbu)
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    margin = float(settings["die_margin"])
    report.check(abs(core[0] - margin) < 0.01 and abs(core[1] - margin) < 0.01
                 and abs(core[2] - core[0] - outline["core_width_um"]) < 0.06,
                 f"rows span the core from ({core[0]:.2f}, {core[1]:.2f}) to x {core[2]:.2f} um")
    report.check(abs(x1 - x0 - outline["die_width_um"]) < 0.01 and abs(y1 - y0 - outline["die_height_um"]) < 0.01
                 and abs(outline["die_width_um"] - outline["core_width_um"] - 2 * margin) < 0.01,
                 f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, core plus {margin} um each side")


def check_macros(report, outline, settings, design, macro):
    dbu = design["dbu"]
    master, width, height, pairs = macro
    macros = {name: place for name, (cell, place) in design["components"].items() if cell == master}
    report.check(len(macros) == 2 * pairs, f"{len(macros)} {master} macros, two banks of {pairs}")
    banks = {}
    for bank, orient in (("bank0_macros", "N"), ("bank1_macros", "FN")):
        pattern = re.compile(re.escape(settings[bank]).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        members = sorted((name for name in macros if pattern.match(name)), key=natural_key)
        banks[bank] = members
        report.check(len(members) == pairs, f"{len(members)} macros match {settings[bank]}, wanted {pairs}")
        for name in members:
            place = macros[name]
            report.check(place is not None and place[2] == orient,
                         f"{name} placed with orientation {place[2] if place else 'none'}, wanted {orient}")
    if any(len(members) != pairs or any(macros[n] is None for n in members) for members in banks.values()):
        return

    channel = float(settings["lane_channel"])
    pair_gap = float(settings["pair_gap"])
    channels = []
    for k, (facing, own) in enumerate(zip(banks["bank1_macros"], banks["bank0_macros"])):
        facing_x, facing_y, _ = macros[facing]
        own_x, own_y, _ = macros[own]
        gap = (own_x - facing_x) / dbu - width
        report.check(abs(gap - channel) < 0.01 and facing_y == own_y,
                     f"pair {k}: lane channel of {gap:.3f} um between the facing macros")
        channels.append((k, {facing, own}, facing_x + round(width * dbu), own_x, own_y))
        if k < pairs - 1:
            next_x = macros[banks["bank1_macros"][k + 1]][0]
            apart = (next_x - own_x) / dbu - width
            report.check(next_x == own_x + round((width + pair_gap) * dbu) and macros[banks["bank1_macros"][k + 1]][1] == own_y,
                         f"pairs {k} and {k + 1} abut back to back" if pair_gap == 0 and apart == 0
                         else f"pairs {k} and {k + 1} stand {apart:.3f} um apart, the flow sets {pair_gap:g} um")

    # no macro or halo of another pair reaches into a lane channel
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    for k, own_pair, left, right, bottom in channels:
        top = bottom + round(height * dbu)
        inside = [name for name, (x, y, _) in macros.items()
                  if name not in own_pair
                  and x - halo_x * dbu < right - 1 and x + (width + halo_x) * dbu > left + 1
                  and y - halo_y * dbu < top - 1 and y + (height + halo_y) * dbu > bottom + 1]
        report.check(not inside, f"lane channel {k} from x {left / dbu:.3f} to {right / dbu:.3f} um holds no macro"
                     + (f"; found {', '.join(inside)}" if inside else ""))

    row_height = (design["rows"][1][1] - design["rows"][0][1]) if len(design["rows"]) > 1 else 0
    intruding = 0
    for name, (x, y, _) in macros.items():
        left, right = x - halo_x * dbu, x + (width + halo_x) * dbu
        bottom, top = y - halo_y * dbu, y + (height + halo_y) * dbu
        for row_x0, row_y, row_x1 in design["rows"]:
            if row_y + row_height > bottom + 1 and row_y < top - 1 and row_x1 > left + 1 and row_x0 < right - 1:
                intruding += 1
    report.check(intruding == 0, f"no row within the halo of {halo_x} x {halo_y} um around a macro ({intruding} found)")

    margin = float(settings["die_margin"])
    core = (margin, margin, margin + outline["core_width_um"], margin + outline["core_height_um"])
    outside = []
    for name, (x, y, _) in macros.items():
        left, bottom = x / dbu - halo_x, y / dbu - halo_y
        right, top = x / dbu + width + halo_x, y / dbu + height + halo_y
        if left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or right > core[2] + 1e-6 or top > core[3] + 1e-6:
            outside.append(name)
    row_left = min(x for x, y, _ in macros.values()) / dbu
    row_right = max(x for x, y, _ in macros.values()) / dbu + width
    report.check(not outside, f"macro halos inside the core ({len(outside)} outside); end gaps of the macro row "
                 f"{row_left - core[0]:.3f} um (west) and {core[2] - row_right:.3f} um (east)")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_side(name):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    if base.startswith("xbar_") or base.startswith("err_") or base in ("clk", "rst_n", "scan_en", "scan_in"):
        return "north", None
    if base.startswith("epi_") or base == "scan_out":
        return "south", None
    for prefix, side in (("bcast_in_", "west"), ("bcast_out_", "east")):
        if base.startswith(prefix):
            return side, "north" if index is None or index < 256 else "south"
    return None, None


def check_pins(report, outline, design, strip_rule=True):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    strips = {
        "north": (outline["north_strip_bottom_um"], y1),
        "south": (y0, outline["south_strip_top_um"]),
    }
    wrong = []
    signal_pins = 0
    for name, (layers, place, supply) in sorted(design["pins"].items()):
        if supply:
            continue
        signal_pins += 1
        side, strip = pin_side(name)
        if side is None or place is None:
            wrong.append(f"{name} (no interface or no place)")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        at_edge = {
            "north": y1 - y <= PIN_DEPTH_UM,
            "south": y - y0 <= PIN_DEPTH_UM,
            "west": x - x0 <= PIN_DEPTH_UM,
            "east": x1 - x <= PIN_DEPTH_UM,
        }[side]
        in_strip = strip is None or not strip_rule or strips[strip][0] <= y <= strips[strip][1]
        if not at_edge or not in_strip:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
    report.check(signal_pins > 0 and not wrong,
                 f"{signal_pins} signal pins on the edge of their interface"
                 + (f"; wrong: {', '.join(wrong[:8])}" + (" ..." if len(wrong) > 8 else "") if wrong else ""))


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_layers(report, settings, limits, design):
    signal = settings["signal_layers"]
    top_layer, top_supply_layer = limits
    low, high = (signal.split("-") + [""])[:2]
    report.check((low, high) == SIGNAL_LAYERS and high == top_layer,
                 f"signal layers {signal}, the specification's top layer {top_layer}")
    report.check(top_supply_layer in SUPPLY_LAYERS, f"supply reaches {top_supply_layer}")

    above = [name for name, (layers, place, supply) in design["pins"].items()
             if not supply and any(layer_number(layer) is None or layer_number(layer) > layer_number(top_layer) for layer in layers)]
    report.check(not above, f"signal pins on {SIGNAL_LAYERS[0]} to {top_layer} ({len(above)} above)")
    routed_above = [name for name, (connections, routed) in design["nets"].items()
                    if any((layer_number(layer) or 0) > layer_number(top_layer) for layer in routed)]
    report.check(not routed_above, f"no signal wire above {top_layer} ({len(routed_above)} nets)")
    for name, layers in design["special_layers"].items():
        if layers & SUPPLY_LAYERS:
            report.check(name in SUPPLY_NETS, f"{name} on {', '.join(sorted(layers & SUPPLY_LAYERS))} is a supply")
    for net in SUPPLY_NETS:
        layers = design["special_layers"].get(net, set())
        report.check(SUPPLY_LAYERS <= layers, f"{net} has a mesh on {', '.join(sorted(SUPPLY_LAYERS))}")
        pin = design["pins"].get(net)
        report.check(pin is not None and top_supply_layer in pin[0], f"{net} has block pins on {top_supply_layer}")


def check_mesh(report, path, design):
    """M8 and M9 stripes of each supply at release 2.0's width and pitch, over the whole core."""
    dbu = design["dbu"]
    text = read_text(path)
    if "\nSPECIALNETS " not in text or "END SPECIALNETS" not in text:
        raise CheckError(f"{path}: no SPECIALNETS section")
    special = text[text.index("\nSPECIALNETS "):text.index("END SPECIALNETS")]
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M[89])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+|\*)\s+(\d+|\*)\s*\)")
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + (rows[1][1] - rows[0][1] if len(rows) > 1 else 0))
    for block in special.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name or name.group(1) not in SUPPLY_NETS:
            continue
        for layer, axis in (("M9", 0), ("M8", 1)):
            found = [(int(w), int(x1), int(y1)) for lay, w, x1, y1, x2, y2 in stripe.findall(block) if lay == layer]
            widths = {w for w, x, y in found}
            centres = sorted({(x, y)[axis] for w, x, y in found})
            pitches = {b - a for a, b in zip(centres, centres[1:])}
            low, high = core[axis], core[axis + 2]
            covered = bool(centres) and centres[0] - low < MESH_PITCH_UM * dbu and high - centres[-1] < MESH_PITCH_UM * dbu
            report.check(widths == {round(MESH_WIDTH_UM * dbu)} and pitches == {round(MESH_PITCH_UM * dbu)} and covered,
                         f"{name.group(1)} on {layer}: {len(centres)} stripes, widths "
                         f"{', '.join(f'{w / dbu:g}' for w in sorted(widths)) or 'none'} um, pitches "
                         f"{', '.join(f'{p / dbu:g}' for p in sorted(pitches)) or 'none'} um, first and last "
                         + (f"{(centres[0] - low) / dbu:.2f} and {(high - centres[-1]) / dbu:.2f} um from the core's edges"
                            if centres else "none")
                         + f" (release 2.0's mesh: {MESH_WIDTH_UM} um every {MESH_PITCH_UM} um)")


def read_pin_places(path):
    places = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("north", "south", "west", "east") \
                or not re.fullmatch(r"-?\d+(?:\.\d+)?", fields[1]) or fields[2] in places:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        places[fields[2]] = (fields[0], float(fields[1]))
    return places


def read_pin_plan(path):
    plan = {}
    for name, (edge, position) in read_pin_places(path).items():
        plan.setdefault(edge, []).append((position, name))
    return {edge: [name for position, name in sorted(pins)] for edge, pins in plan.items()}


def check_pin_places(report, plan_path, design):
    """Every signal pin on the edge and at the place that the pin plan gives it."""
    places = read_pin_places(plan_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    wrong = []
    signal_pins = set()
    for name, (layers, place, supply) in sorted(design["pins"].items()):
        if supply:
            continue
        signal_pins.add(name)
        wanted = places.get(name)
        if wanted is None or place is None:
            wrong.append(f"{name} ({'not in the plan' if wanted is None else 'no place'})")
            continue
        x, y = place[0], place[1]
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        position = (x if edge in ("north", "south") else y) / dbu
        if edge != wanted[0] or abs(position - wanted[1]) > 0.5 / dbu:
            wrong.append(f"{name} at {position:.3f} um on the {edge} edge, planned at {wanted[1]:.3f} um on the {wanted[0]} edge")
    unplaced = sorted(set(places) - signal_pins)
    report.check(signal_pins and not wrong and not unplaced,
                 f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} signal pins at their place in {plan_path}"
                 + (f"; wrong: {', '.join(wrong[:4])}" + (" ..." if len(wrong) > 4 else "") if wrong else "")
                 + (f"; planned but missing: {', '.join(unplaced[:4])}" if unplaced else ""))


def check_pin_order(report, plan_path, design):
    """The order of the pins along each edge against the pin plan taken from release 2.0's final DEF."""
    plan = read_pin_plan(plan_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    edges = {}
    for name, (layers, place, supply) in design["pins"].items():
        if supply or place is None:
            continue
        x, y = place[0], place[1]
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append(((x if edge in ("north", "south") else y), name))
    for edge in ("north", "south", "west", "east"):
        order = [name for position, name in sorted(edges.get(edge, []))]
        wanted = plan.get(edge, [])
        first = next((i for i, (a, b) in enumerate(zip(order, wanted)) if a != b), None)
        same = order == wanted
        report.check(same, f"{edge} edge: {len(order)} pins in the order of {plan_path} ({len(wanted)} there)"
                     + ("" if same else f"; first difference at place {first}: "
                        f"{order[first] if first is not None else '-'} for {wanted[first] if first is not None else '-'}"))


def trace_chains(design, chains):
    components = design["components"]
    loads = {}
    net_of_output = {}
    for net, (connections, routed) in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Y"):
                net_of_output[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {pin: net for net, (connections, routed) in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    def next_stop(net, end_port):
        stops = []
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin == end_port:
                    stops.append(("end", None))
                elif pin == "SI":
                    stops.append(("flop", instance))
                elif instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[instance][0]):
                    output = net_of_output.get((instance, "Y"))
                    if output:
                        queue.append(output)
                elif instance.startswith("scan_out_hold_") and pin == "A" and re.match(r"AND2", components[instance][0]):
                    # the hold gate that keeps scan_out low in function mode; its B input is scan_en
                    output = net_of_output.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return stops

    traced = []
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            raise CheckError(f"scan_in[{chain}] drives nothing")
        order = []
        net = start
        while True:
            stops = next_stop(net, f"scan_out[{chain}]")
            if len(stops) != 1:
                raise CheckError(f"chain {chain} forks or breaks after {len(order)} flops ({len(stops)} ways on)")
            kind, instance = stops[0]
            if kind == "end":
                break
            if instance in order or not components[instance][0].startswith("SDFH"):
                raise CheckError(f"chain {chain} loops or passes {instance}")
            order.append(instance)
            net = net_of_output.get((instance, "QN"))
            if net is None:
                raise CheckError(f"chain {chain} ends at {instance}, whose output drives nothing")
        traced.append(order)
    return traced


def scan_enable_reach(design):
    components = design["components"]
    port_net = {pin: net for net, (connections, routed) in design["nets"].items()
                for instance, pin in connections if instance == "PIN"}
    outputs = {}
    for net, (connections, routed) in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin == "Y":
                outputs[instance] = net
    reached, inverted = set(), set()
    queue = [(port_net.get("scan_en"), False)]
    while queue:
        net, flipped = queue.pop()
        if net is None:
            continue
        for instance, pin in design["nets"][net][0]:
            if instance == "PIN":
                continue
            cell = components[instance][0]
            if pin == "SE":
                (inverted if flipped else reached).add(instance)
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", cell):
                queue.append((outputs.get(instance), flipped ^ bool(re.match(r"(CK)?INV", cell))))
    return reached, inverted


def read_chain_file(path):
    chains = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance"]:
        raise CheckError(f"{path}: no 'chain position instance' line first")
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3)
        chains.setdefault(chain, [])
        if position != len(chains[chain]):
            raise CheckError(f"{path}:{number}: position {position} out of order")
        chains[chain].append(instance)
    return [chains[chain] for chain in sorted(chains)]


def check_scan(report, settings, design, chain_file):
    wanted = int(settings["scan_chains"])
    report.check(wanted == 16, f"the flow asks for {wanted} chains")
    traced = trace_chains(design, wanted)
    flops = {name for name, (cell, place) in design["components"].items() if cell.startswith(("SDFH", "DFF"))}
    stitched = [name for chain in traced for name in chain]
    report.check(len(traced) == wanted and all(traced), f"{len(traced)} chains from scan_in to scan_out")
    report.check(len(stitched) == len(set(stitched)) == len(flops),
                 f"{len(stitched)} of {len(flops)} flops on a chain, lengths {min(map(len, traced))} to {max(map(len, traced))}")
    report.check(read_chain_file(chain_file) == traced, f"{chain_file} lists the chains as stitched")

    gates = {name for name, (cell, place) in design["components"].items() if cell.startswith("ICG")}
    reached, inverted = scan_enable_reach(design)
    missing = (flops | gates) - reached
    report.check(not missing and not inverted,
                 f"scan_en reaches the scan enable of {len(flops)} flops and {len(gates)} clock gates"
                 + (f"; not: {', '.join(sorted(missing | inverted)[:5])}" if missing or inverted else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed design.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True, action="append", help="the flow's settings, in the order read")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--limits", default="signoff/psb.limits.toml")
    parser.add_argument("--pin-plan", required=True, help="pins by edge in release 2.0's order")
    parser.add_argument("--pending", help="the list of open items, whose keys without a colon name own checks")
    parser.add_argument("--utilisation-key", help="key of the utilisation item in the pending list")
    args = parser.parse_args()

    try:
        report = Report(read_open_items(args.pending) if args.pending else None)
    except OSError as error:
        print(f"FAIL  {error}")
        return 1
    try:
        outline = read_outline(args.outline)
        settings = read_setup(args.setup)
        limits = read_limits(args.limits)
        macro = read_macro_size(args.macro_lef)
        design = read_def(args.def_file)
        check_outline(report, outline, settings, design, args.utilisation_key)
        check_macros(report, outline, settings, design, macro)
        # a layout with pin_plan_exact has every pin at the plan's place, so the broadcast halves can lie beside
        # the macros, and the plan's places replace the strip rule
        exact = settings["pin_plan_exact"] == "1"
        check_pins(report, outline, design, strip_rule=not exact)
        check_pin_order(report, args.pin_plan, design)
        if exact:
            check_pin_places(report, args.pin_plan, design)
        check_mesh(report, args.def_file, design)
        check_layers(report, settings, limits, design)
        check_scan(report, settings, design, args.chains)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
    print(f"floorplan check: {report.failures} failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
