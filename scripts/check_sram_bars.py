#!/usr/bin/env python3
"""A DRC violations list whose every marker is of one rule and lies on the pin
shapes of black-box SRAMs.

The SRAMs have no layout, so a via drawn onto an SRAM's M4 supply bar stands
alone in the GDS and its enclosure can break a width rule that the bar, once
present, would hide. This check reads every marker of sign-off's violations
list and passes only if each one is of that rule and lies on an M4 pin shape
of an SRAM, placed as the GDS places the SRAM's (empty) cell. A marker of any
other rule fails.
"""
import argparse
import re
import sys

import klayout.db as db

RECT = re.compile(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")


def lef_pin_rects(path, layer):
    """{macro: [(x1, y1, x2, y2)]} of the pin shapes on layer, in microns."""
    rects = {}
    macro = None
    in_pin = False
    current_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            rects.setdefault(macro, [])
        elif words[0] == "PIN":
            in_pin = True
            current_layer = None
        elif words[0] == "END" and in_pin and len(words) > 1 and macro is not None and words[1] != macro:
            in_pin = False
        elif words[0] == "LAYER" and in_pin:
            current_layer = words[1]
        elif words[0] == "RECT" and in_pin and current_layer == layer:
            found = RECT.match(line)
            if not found:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            rects[macro].append(tuple(float(value) for value in found.groups()))
    return rects


def placed_pins(layout, cell, trans, pins, region):
    """Adds the pin shapes of every placed macro below cell to region."""
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        for element in inst.cell_inst.each_cplx_trans():
            placed = trans * element
            if child.name in pins:
                for x1, y1, x2, y2 in pins[child.name]:
                    box = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
                    region.insert(box.transformed(placed))
            else:
                placed_pins(layout, child, placed, pins, region)


def main():
    parser = argparse.ArgumentParser(description=" ".join(__doc__.split("\n\n")[0].split()), epilog="Exit status: 0 every marker of the rule and on SRAM pins, 1 otherwise or on unreadable input.")
    parser.add_argument("--gds", required=True, help="the level's GDS, as sign-off read it")
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt (RULE x1 y1 x2 y2, microns)")
    parser.add_argument("--rule", required=True, help="the one rule whose markers may stand, on SRAM pins")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a black-box SRAM (repeat)")
    parser.add_argument("--layer", default="M4", help="LEF layer of the pin shapes")
    args = parser.parse_args()

    pins = {}
    for path in args.lef:
        pins.update(lef_pin_rects(path, args.layer))
    if not any(pins.values()):
        print(f"FAIL sram_bars: no {args.layer} pin shape in {', '.join(args.lef)}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    region = db.Region()
    placed_pins(layout, top, db.ICplxTrans(), pins, region)
    region.merge()
    if region.is_empty():
        print(f"FAIL sram_bars: no instance of {', '.join(sorted(pins))} in {args.gds}")
        return 1

    markers = []
    other_rules = {}
    for number, line in enumerate(open(args.violations), 1):
        words = line.split()
        if len(words) != 5:
            print(f"FAIL sram_bars: {args.violations}:{number}: cannot read '{line.strip()}'")
            return 1
        if words[0] != args.rule:
            other_rules.setdefault(words[0], []).append(number)
            continue
        try:
            x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in words[1:])
        except ValueError:
            print(f"FAIL sram_bars: {args.violations}:{number}: cannot read '{line.strip()}'")
            return 1
        markers.append((number, db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))

    off = []
    grown = region.sized(1)
    for number, box in markers:
        # a marker is an edge: it lies on a pin when the pins, grown by one
        # database unit, cover it whole
        thin = db.Box(box.left, box.bottom, box.right + (0 if box.width() else 1), box.top + (0 if box.height() else 1))
        if not (db.Region(thin) - grown).is_empty():
            off.append(number)

    other_count = sum(len(lines) for lines in other_rules.values())
    print(f"{len(markers) + other_count} markers read from {args.violations}, {len(markers)} of {args.rule}; {len(region)} merged SRAM {args.layer} pin shapes placed")
    failed = False
    for rule, lines in sorted(other_rules.items()):
        print(f"FAIL sram_bars: {len(lines)} markers of {rule}, a rule other than {args.rule} (first at line {lines[0]} of {args.violations})")
        failed = True
    if off:
        print(f"FAIL sram_bars: {len(off)} markers of {args.rule} lie off the SRAMs' pins (first at line {off[0]} of {args.violations})")
        failed = True
    if failed:
        return 1
    print(f"PASS sram_bars: every marker is of {args.rule} and lies on an SRAM's {args.layer} pin shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
