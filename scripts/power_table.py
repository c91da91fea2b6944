#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

SRAM = re.compile(r"^fakeram")
FLOP = re.compile(r"^(DFF|SDF|DLL|DHL)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_")
CLOCK_NAME = re.compile(r"^(clkbuf_|clk_|ring_clk_)|_clock$")
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^BUFx\w*_ASAP7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_")
WORKLOAD = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)")

# sign-off's own groups that the classes must add up to
GROUPS = (
    ("sequential_power_mw", ("flops",)),
    ("clock_power_mw", ("clock",)),
    ("combinational_power_mw", ("hold", "buffers", "logic")),
)
TOLERANCE_MW = 0.01


class Unusable(Exception):
    pass


def class_of(instance, cell):
    if SRAM.match(cell):
        return "sram"
    if PHYSICAL.match(cell):
        return "physical"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.search(instance):
        return "clock"
    if HOLD_NAME.match(instance):
        return "hold"
    if BUFFER.match(cell):
        return "buffers"
    if "_ASAP7_" in cell:
        return "logic"
    return "block"


def read_instances(path):
    power = {}
    count = {}
    macro_cells = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Unusable(f"{path}: not an instance power table")
        total_column = header.index("total_w")
        for row in rows:
            if len(row) != len(header):
                raise Unusable(f"{path}: row '{' '.join(row[:2])}' has {len(row)} fields")
            instance, cell = row[0], row[1]
            kind = class_of(instance, cell)
            power_mw = float(row[total_column]) * 1000.0

            # fill and tap cells are not counted, and any power they had would go to logic
            if kind == "physical":
                power["logic"] = power.get("logic", 0.0) + power_mw
                continue

            if kind in ("sram", "block"):
                macro_cells[cell] = macro_cells.get(cell, 0) + 1
            power[kind] = power.get(kind, 0.0) + power_mw
            count[kind] = count.get(kind, 0) + 1
    return power, count, macro_cells


def read_macro_mw(paths):
    macro_mw = {}
    for path in paths:
        with open(path, "rb") as source:
            settings = tomllib.load(source)
        macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    return macro_mw


def rows_of(power, count, macro_cells, macro_mw, figures):
    sram_cells = {cell: number for cell, number in macro_cells.items() if SRAM.match(cell)}
    block_cells = {cell: number for cell, number in macro_cells.items() if not SRAM.match(cell)}
    for cell in block_cells:
        if cell not in macro_mw:
            raise Unusable(f"the block {cell} has no power in [power.macro_mw]")

    sram_allowance = sum(number * macro_mw.get(cell, 0.0) for cell, number in sram_cells.items())
    block_power = sum(number * macro_mw[cell] for cell, number in block_cells.items()) + power.get("block", 0.0)
    srams = sum(sram_cells.values())
    blocks = sum(block_cells.values())

    rows = []
    if srams:
        rows.append(("SRAMs, from their Liberty views (estimate)", srams, power.get("sram", 0.0)))
        rows.append(("SRAMs, allowance of the limits (estimate)", srams, sram_allowance))
    if blocks:
        each = " and ".join(f"{macro_mw[cell]:g} mW" for cell in sorted(block_cells))
        rows.append((f"Slices as macros, {each} each (estimate)", blocks, block_power))
    rows.append(("Flops and latches", count.get("flops", 0), power.get("flops", 0.0)))
    rows.append(("Clock tree and clock gates", count.get("clock", 0), power.get("clock", 0.0)))
    rows.append(("Hold buffers", count.get("hold", 0), power.get("hold", 0.0)))
    rows.append(("Other buffers", count.get("buffers", 0), power.get("buffers", 0.0)))
    rows.append(("Logic", count.get("logic", 0), power.get("logic", 0.0)))

    # the table must add up to sign-off's own figures
    total = sum(row[2] for row in rows)
    checks = [("power_mw", total), ("macro_power_mw", power.get("sram", 0.0) + sram_allowance + block_power)]
    for figure, kinds in GROUPS:
        checks.append((figure, sum(power.get(kind, 0.0) for kind in kinds)))
    for figure, value in checks:
        if figure not in figures:
            raise Unusable(f"the report has no figure {figure}")
        if abs(figures[figure] - value) > TOLERANCE_MW:
            raise Unusable(f"{figure} is {figures[figure]:.3f} mW in the report and {value:.3f} mW in the table")
    return rows, total


def main():
    parser = argparse.ArgumentParser(
        description="Writes a reStructuredText table of sign-off's power by class of instance.",
        epilog="Exit status: 0 with the table, 1 when the inputs cannot be read or do not add up to the report.",
    )
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("--report", help="report.json of the same run (default: the one above the power folder)")
    parser.add_argument("--macro-mw", action="append", default=[], help="configuration with a [power.macro_mw] table (repeatable)")
    parser.add_argument("--run", help="layout and run named in the caption, such as 'route-3, fifth sign-off'")
    args = parser.parse_args()
    report_path = args.report or os.path.join(os.path.dirname(os.path.abspath(args.instances)), "..", "report.json")

    try:
        with open(report_path) as source:
            report = json.load(source)
        check = report["checks"]["power"]
        figures = {name: figure["value"] for name, figure in check["figures"].items()}
        workload = None
        for item in check["items"]:
            found = WORKLOAD.search(item.get("text", ""))
            if item.get("name") == "total" and found:
                workload = found.groups()
        if workload is None:
            raise Unusable(f"{report_path}: the power check names no workload")
        macro_mw = read_macro_mw(args.macro_mw)
        power, count, macro_cells = read_instances(args.instances)
        rows, total = rows_of(power, count, macro_cells, macro_mw, figures)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, Unusable) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    run, mode, corner = workload
    level = f"{report['name']} ({args.run})" if args.run else report["name"]
    caption = f"Power of {level} by class, ``+{run}`` in ``{mode}`` at {corner} (mW)"
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print()
    print("   * - Class")
    print("     - Instances")
    print("     - Power")
    print("     - Share")
    for name, number, value in rows + [("Total", None, total)]:
        print(f"   * - {name}")
        print("     -" if number is None else f"     - {number:,}")
        print(f"     - {value:,.2f}")
        print(f"     - {100.0 * value / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
