#!/usr/bin/env python3
"""Sign-off's DRC markers of a level, of which only one rule's may stand, and
those only on the pin shapes of black-box SRAMs.

The SRAMs have no layout, so a via drawn onto an SRAM's M4 supply bar stands
alone in the GDS and its enclosure can break a width rule that the bar, once
present, would hide. This check reads sign-off's drc items and figures from
its report and every marker of its violations list. It fails on any drc item
other than that rule's that did not pass, on any marker of another rule that
sign-off judges, on any marker of the rule that does not lie on an M4 pin
shape of an SRAM (placed as the GDS places the SRAM's empty cell), and when
the markers of the rules that sign-off does not judge, because stock blocks
break them too, differ in number from sign-off's own count of them.
"""
import argparse
import json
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
    parser = argparse.ArgumentParser(description=" ".join(__doc__.split("\n\n")[0].split()), epilog="Exit status: 0 every judged marker of the rule and on SRAM pins, 1 otherwise or on unreadable input.")
    parser.add_argument("--gds", required=True, help="the level's GDS, as sign-off read it")
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt (RULE x1 y1 x2 y2, microns)")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--rule", required=True, help="the one rule whose markers may stand, on SRAM pins")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a black-box SRAM (repeat)")
    parser.add_argument("--layer", default="M4", help="LEF layer of the pin shapes")
    args = parser.parse_args()

    try:
        drc = json.load(open(args.report))["checks"]["drc"]
        items = [(item["name"], item["status"]) for item in drc["items"]]
        stock_expected = int(drc["figures"]["drc_stock_markers"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL sram_bars: {args.report}: no drc items and stock count ({error!r})")
        return 1
    judged_rules = {name[len("rule/"):] for name, _ in items if name.startswith("rule/")}
    other_items = [(name, status) for name, status in items if name != f"rule/{args.rule}" and status != "pass"]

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
    stock_rules = {}
    for number, line in enumerate(open(args.violations), 1):
        words = line.split()
        if len(words) != 5:
            print(f"FAIL sram_bars: {args.violations}:{number}: cannot read '{line.strip()}'")
            return 1
        if words[0] != args.rule:
            if words[0] in judged_rules:
                other_rules.setdefault(words[0], []).append(number)
            else:
                stock_rules[words[0]] = stock_rules.get(words[0], 0) + 1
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
    stock_count = sum(stock_rules.values())
    print(f"{len(markers) + other_count + stock_count} markers read from {args.violations}: {len(markers)} of {args.rule}, "
          f"{other_count} of other judged rules, {stock_count} in {len(stock_rules)} rules that sign-off does not judge; "
          f"{len(region)} merged SRAM {args.layer} pin shapes placed")
    for rule, count in sorted(stock_rules.items(), key=lambda entry: -entry[1]):
        print(f"  not judged: {rule} {count}")
    failed = False
    for name, status in other_items:
        print(f"FAIL sram_bars: sign-off's drc item {name} is {status}, and only rule/{args.rule} may stand")
        failed = True
    for rule, lines in sorted(other_rules.items()):
        print(f"FAIL sram_bars: {len(lines)} markers of {rule}, a rule other than {args.rule} (first at line {lines[0]} of {args.violations})")
        failed = True
    if stock_count != stock_expected:
        print(f"FAIL sram_bars: {stock_count} markers in rules that sign-off does not judge, where its report counts {stock_expected}")
        failed = True
    if off:
        print(f"FAIL sram_bars: {len(off)} markers of {args.rule} lie off the SRAMs' pins (first at line {off[0]} of {args.violations})")
        failed = True
    if failed:
        return 1
    print(f"PASS sram_bars: every judged marker is of {args.rule} and lies on an SRAM's {args.layer} pin shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
