#!/usr/bin/env python3
"""Compares a block's LEF abstract with the routed DEF that it was written from.

Passes when the abstract has the DEF's outline, the same pins with the same
direction and use, each pin's shapes on the same layers, at the same
positions and so on the same sides, and when its obstructions cover the
routed metal of every layer that the DEF's wiring uses.
"""
import argparse
import collections
import re
import sys

SIDES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


def def_statements(path, section):
    """Statements of one DEF section, each a list of tokens without the ';'.
    Yields nothing when the section is absent."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if inside:
        raise Unreadable(f"{path}: no END {section}")


def read_def(path):
    dbu = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: the die area is not a rectangle: {line.strip()}")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            elif words[:1] in (["PINS"], ["COMPONENTS"], ["NETS"]):
                break
    if dbu is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")

    pins = {}
    for tokens in def_statements(path, "PINS"):
        if tokens[:1] != ["-"] or len(tokens) < 2:
            raise Unreadable(f"{path}: cannot read the pin statement {' '.join(tokens[:6])}")
        pins[tokens[1]] = def_pin(path, tokens)
    if not pins:
        raise Unreadable(f"{path}: no pins")

    wiring = collections.defaultdict(lambda: [None, None, None, None])
    for section in ("SPECIALNETS", "NETS"):
        for tokens in def_statements(path, section):
            add_wiring(tokens, wiring)
    return dbu, die, pins, {layer: tuple(box) for layer, box in wiring.items()}


def def_pin(path, tokens):
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if word == "+" and following == "PORT":
            port = {"rects": [], "at": None}
            ports.append(port)
            index += 2
        elif word == "+" and following == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif word == "+" and following == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif word == "+" and following == "LAYER":
            if port is None:
                port = {"rects": [], "at": None}
                ports.append(port)
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 2
            x1, y1 = int(tokens[index + 1]), int(tokens[index + 2])
            x2, y2 = int(tokens[index + 5]), int(tokens[index + 6])
            port["rects"].append((layer, (x1, y1, x2, y2)))
            index += 8
        elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"rects": [], "at": None}
                ports.append(port)
            port["at"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        elif word == "+" and following in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}: pin {name} has a {following}, which this check does not read")
        else:
            index += 1
    for port in ports:
        if port["at"] is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        x, y, orient = port["at"]
        for layer, rect in port["rects"]:
            pin["shapes"].append((layer, transform(rect, x, y, orient, path, name)))
    return pin


def transform(rect, x, y, orient, path, name):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u),
    }
    if orient not in turns:
        raise Unreadable(f"{path}: pin {name} has the orientation {orient}")
    moved = [turns[orient](u, v) for u, v in corners]
    xs = [u + x for u, _ in moved]
    ys = [v + y for _, v in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def add_wiring(tokens, wiring):
    """Bounding box of the metal of each layer named after ROUTED, NEW, FIXED, COVER or RECT."""
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("RECT", "VIRTUAL") and index + 1 < len(tokens) and tokens[index + 1] == "(":
            index = tokens.index(")", index + 1) + 1
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            last = None
            index += 2
            if word == "SHIELD":
                index += 1
            continue
        if word == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2 and (last is not None or "*" not in values[:2]):
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                box = wiring[layer]
                box[0] = x if box[0] is None else min(box[0], x)
                box[1] = y if box[1] is None else min(box[1], y)
                box[2] = x if box[2] is None else max(box[2], x)
                box[3] = y if box[3] is None else max(box[3], y)
            index = close + 1
            continue
        if word == "+":
            layer = None if index + 1 < len(tokens) and tokens[index + 1] not in ("SHAPE", "MASK", "WIDTH", "STYLE") else layer
        index += 1


def read_lef(path, dbu):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": collections.defaultdict(list)}
    section = None
    pin = None
    layer = None

    def scaled(values):
        return tuple(round(float(value) * dbu) for value in values)

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if "name" in macro:
                    raise Unreadable(f"{path}:{number}: a second macro, {words[1]}")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = scaled([words[1], words[3]])
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
                layer = None
            elif keyword == "OBS":
                section = "obs"
                layer = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                x1, y1, x2, y2 = scaled(values)
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obstructions"][layer].append(rect)
                else:
                    raise Unreadable(f"{path}:{number}: a shape outside a pin or OBS")
            elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
                raise Unreadable(f"{path}:{number}: a {keyword}, which this check does not read")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
    if "name" not in macro or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


def covered(box, rects):
    """True when the union of rects covers box."""
    x1, y1, x2, y2 = box
    xs = sorted({x1, x2} | {value for rect in rects for value in (rect[0], rect[2]) if x1 < value < x2})
    ys = sorted({y1, y2} | {value for rect in rects for value in (rect[1], rect[3]) if y1 < value < y2})
    if x1 == x2 or y1 == y2:
        return any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in rects)
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                return False
    return True


def side(rect, width, height):
    x1, y1, x2, y2 = rect
    touching = [name for name, on in zip(SIDES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)) if on]
    return "+".join(touching) if touching else "inside"


def metal(layer):
    return re.fullmatch(r"M\d+", layer) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("lef_file", help="abstract written from it")
    parser.add_argument("--name", default=None, help="name printed in the verdict")
    options = parser.parse_args()
    name = options.name or options.lef_file

    try:
        dbu, die, def_pins, wiring = read_def(options.def_file)
        lef = read_lef(options.lef_file, dbu)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1

    failures = []
    width = die[2] - die[0]
    height = die[3] - die[1]
    if lef["size"] != (width, height) or lef["origin"] != (0.0, 0.0):
        failures.append(f"outline: the abstract is {lef['size'][0] / dbu} x {lef['size'][1] / dbu} um at {lef['origin']}, the die {width / dbu} x {height / dbu} um")

    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    if missing:
        failures.append(f"pins: {len(missing)} of the layout's pins are not in the abstract: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"pins: {len(extra)} pins of the abstract are not in the layout: {' '.join(extra[:8])}")

    sides = collections.Counter()
    layers = collections.Counter()
    for pin_name in sorted(set(def_pins) & set(lef["pins"])):
        layout_pin = def_pins[pin_name]
        abstract_pin = lef["pins"][pin_name]
        if layout_pin["direction"] != abstract_pin["direction"]:
            failures.append(f"pin_direction: {pin_name} is {abstract_pin['direction']} in the abstract, {layout_pin['direction']} in the layout")
        if layout_pin["use"] != abstract_pin["use"]:
            failures.append(f"pin_use: {pin_name} is {abstract_pin['use']} in the abstract, {layout_pin['use']} in the layout")
        layout_shapes = sorted((layer, (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1])) for layer, r in layout_pin["shapes"])
        abstract_shapes = sorted(abstract_pin["shapes"])
        if not layout_shapes:
            failures.append(f"pin_shape: {pin_name} has no shape in the layout")
            continue
        if layout_shapes == abstract_shapes:
            for layer, rect in layout_shapes:
                sides[side(rect, width, height)] += 1
                layers[layer] += 1
            continue
        layout_layers = sorted(layer for layer, _ in layout_shapes)
        abstract_layers = sorted(layer for layer, _ in abstract_shapes)
        layout_sides = sorted(side(rect, width, height) for _, rect in layout_shapes)
        abstract_sides = sorted(side(rect, width, height) for _, rect in abstract_shapes)
        if layout_layers != abstract_layers:
            failures.append(f"pin_layer: {pin_name} is on {' '.join(abstract_layers)} in the abstract, on {' '.join(layout_layers)} in the layout")
        elif layout_sides != abstract_sides:
            failures.append(f"pin_side: {pin_name} is on the {' '.join(abstract_sides)} side in the abstract, on the {' '.join(layout_sides)} side in the layout")
        else:
            first = next(pair for pair in zip(abstract_shapes, layout_shapes) if pair[0] != pair[1])
            failures.append(f"pin_position: {pin_name} has {first[0][0]} {[value / dbu for value in first[0][1]]} in the abstract, "
                            f"{first[1][0]} {[value / dbu for value in first[1][1]]} in the layout")

    used = sorted((layer for layer in wiring if metal(layer) and wiring[layer][0] is not None), key=lambda layer: int(layer[1:]))
    if not used:
        failures.append("obstruction: the layout has no routed metal")
    for layer in used:
        box = tuple(value - offset for value, offset in zip(wiring[layer], (die[0], die[1], die[0], die[1])))
        rects = lef["obstructions"].get(layer, [])
        if not rects:
            failures.append(f"obstruction: the layout is routed on {layer} and the abstract has no obstruction there")
        elif not covered(box, rects):
            failures.append(f"obstruction: the abstract's obstructions on {layer} leave part of the layout's metal there uncovered "
                            f"({' '.join(str(value / dbu) for value in box)} um)")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    summary = (f"{len(def_pins)} pins, {width / dbu} x {height / dbu} um; pin shapes by side: "
               + ", ".join(f"{key} {count}" for key, count in sorted(sides.items()))
               + "; by layer: " + ", ".join(f"{key} {count}" for key, count in sorted(layers.items()))
               + "; obstructions checked on " + " ".join(used))
    if failures:
        print(f"FAIL abstract {name}: {len(failures)} differences from the layout ({summary})")
        return 1
    print(f"PASS abstract {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
