#!/usr/bin/env python3
"""Split the worst path of each timing class into its clock, cell and wire parts."""
import argparse
import json
import os
import sys


def parts(check):
    source = check["source_path"]
    launch_path = check.get("source_clock_path") or []
    # a register's path starts at its output: clock to output counts with the cells,
    # and an input port's path starts at the clock plus its input delay
    if launch_path and "/" in check["startpoint"]:
        launch = launch_path[-1]["arrival"]
        cells = source[0]["arrival"] - launch
        stages = 1
    elif launch_path:
        launch = source[0]["arrival"]
        cells = 0.0
        stages = 0
    else:
        launch = source[0]["arrival"]
        cells = 0.0
        stages = 0
    wires = 0.0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"]:
            cells += step
            stages += 1
        else:
            wires += step
    capture_path = check.get("target_clock_path") or []
    return {
        "launch_ps": launch * 1e12,
        "cells_ps": cells * 1e12,
        "stages": stages,
        "wires_ps": wires * 1e12,
        "capture_ps": capture_path[-1]["arrival"] * 1e12 if capture_path else None,
        "margin_ps": check["margin"] * 1e12,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="the class table that scripts/timing_classes.tcl wrote")
    args = parser.parse_args()
    with open(args.figures) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    header, rows = rows[0], rows[1:]
    print("\t".join(header[:4] + ["launch_clock_or_input_ps", "cells_ps", "cell_stages", "wires_ps", "capture_clock_ps", "setup_or_output_ps", "start", "end"]))
    status = 0
    for row in rows:
        name = row[0]
        if row[3] == "-":
            print("\t".join(row[:4] + ["-"] * 6 + row[4:6]))
            continue
        path = f"{args.figures}.{name}.json"
        try:
            with open(path) as report:
                text = report.read()
            checks = json.loads(text[text.index("{"):])["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL timing-parts: cannot read the path of class {name}: {error}", file=sys.stderr)
            status = 2
            continue
        if not checks:
            print(f"FAIL timing-parts: no path for class {name} in {path}", file=sys.stderr)
            status = 2
            continue
        figures = parts(checks[0])
        capture = "-" if figures["capture_ps"] is None else f"{figures['capture_ps']:.1f}"
        print("\t".join(row[:4] + [
            f"{figures['launch_ps']:.1f}", f"{figures['cells_ps']:.1f}", str(figures["stages"]), f"{figures['wires_ps']:.1f}",
            capture, f"{figures['margin_ps']:.1f}"] + row[4:6]))
    return status


if __name__ == "__main__":
    sys.exit(main())
