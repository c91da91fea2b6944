#!/usr/bin/env python3
import argparse
import re
import sys

TURNED = {"E", "W", "FE", "FW"}
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes


def def_components(path):
    units = None
    die = None
    components = []
    statement = ""
    inside = False
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if not inside:
                found = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if found:
                    die = tuple(int(value) for value in found.groups())
                if re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"{path}: cannot read component '{' '.join(words[:4])}'")
            placed = PLACED.search(statement)
            if placed:
                location = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                location = None
            components.append((words[1], words[2], location))
            statement = ""
        else:
            raise Unreadable(f"{path}: no COMPONENTS section")
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return units, die, components


def box(component, sizes, units):
    name, master, location = component
    x, y, orient = location
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser(
        description="Width and contents of the channels between neighbouring slices of a placed or routed top.",
        epilog="Exit status: 0 met, 1 missed, 2 when an input cannot be read.",
    )
    parser.add_argument("def_file", help="placed or final DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice's size, and the cells' LEFs")
    parser.add_argument("--slice", default="bisf_slice", help="master of the slices")
    parser.add_argument("--max-width", type=float, default=12.0, help="widest channel in um (12)")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a row 'channels_KEY reason' marks a known miss")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        units, die, components = def_components(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, Unreadable) as error:
        print(f"FAIL channels_input: {error}")
        return 2
    if args.slice not in sizes:
        print(f"FAIL channels_input: no LEF gives the size of {args.slice}")
        return 2
    slices = [component for component in components if component[1] == args.slice]
    if any(component[2] is None for component in slices):
        print(f"FAIL channels_input: a slice of {args.def_file} is not placed")
        return 2
    if len(slices) < 2:
        print(f"FAIL channels_input: {len(slices)} slices in {args.def_file}, no channel to measure")
        return 2

    # rows: slices whose spans in y overlap
    boxes = sorted(((box(component, sizes, units), component[0]) for component in slices), key=lambda item: (item[0][1], item[0][0]))
    rows = []
    for item in boxes:
        if rows and item[0][1] < max(other[0][3] for other in rows[-1]):
            rows[-1].append(item)
        else:
            rows.append([item])

    channels = []
    for row in rows:
        row.sort(key=lambda item: item[0][0])
        for (west, west_name), (east, east_name) in zip(row, row[1:]):
            channels.append((west_name, east_name, (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))))
    if not channels:
        print(f"FAIL channels_input: no two slices of {args.def_file} stand side by side")
        return 2

    print(f"slices of {args.def_file}: {len(slices)} in {len(rows)} rows")
    for index, row in enumerate(rows):
        names = ", ".join(name for _, name in row)
        print(f"row {index}: y {row[0][0][1]:.3f} to {row[0][0][3]:.3f} um, west to east {names}")
    print("a channel is the gap between two neighbouring slices of a row, as tall as both")
    west_band = min(item[0][0] for item in boxes) - die[0] / units
    print(f"not channels: the west band ({west_band:.3f} um wide) and the spine between the rows, which hold the top's cells")
    for lower, upper in zip(rows, rows[1:]):
        spine = min(item[0][1] for item in upper) - max(item[0][3] for item in lower)
        print(f"spine between rows: {spine:.3f} um high")

    # cells inside a channel, from every placed component's outline
    occupants = {index: [] for index in range(len(channels))}
    unsized = set()
    for component in components:
        if component[1] == args.slice or component[2] is None:
            continue
        if component[1] not in sizes:
            unsized.add(component[1])
            continue
        x0, y0, x1, y1 = box(component, sizes, units)
        for index, (_, _, (cx0, cy0, cx1, cy1)) in enumerate(channels):
            if x0 < cx1 and x1 > cx0 and y0 < cy1 and y1 > cy0:
                occupants[index].append(f"{component[0]} ({component[1]})")
    if unsized:
        listed = ", ".join(sorted(unsized)[:5])
        print(f"FAIL channels_input: no LEF gives the size of {len(unsized)} masters, such as {listed}")
        return 2

    print(f"{'west':12} {'east':12} {'width um':>9} {'cells':>6}")
    widest = 0.0
    narrowest = None
    for index, (west_name, east_name, (cx0, _, cx1, _)) in enumerate(channels):
        width = cx1 - cx0
        widest = max(widest, width)
        narrowest = width if narrowest is None else min(narrowest, width)
        print(f"{west_name:12} {east_name:12} {width:9.3f} {len(occupants[index]):6}")

    results = []
    results.append(("channels_width", narrowest >= 0 and widest <= args.max_width + 1e-6,
                    f"{len(channels)} channels of {narrowest:.3f} to {widest:.3f} um, at most {args.max_width:g} um"
                    + ("; slices overlap" if narrowest < 0 else "")))
    filled = [(channels[index], found) for index, found in occupants.items() if found]
    if filled:
        (west_name, east_name, _), found = filled[0]
        count = sum(len(found) for _, found in filled)
        detail = f"cells in {len(filled)} of {len(channels)} channels: {count}, such as {', '.join(found[:3])} between {west_name} and {east_name}"
    else:
        detail = f"no cell in any of the {len(channels)} channels"
    results.append(("channels_plain", not filled, detail))

    # verdict, with signoff/pending rows for the known misses
    pending = set()
    try:
        for line in open(args.pending):
            found = re.match(r"\s*(channels_\w+)\s", line)
            if found:
                pending.add(found.group(1))
    except FileNotFoundError:
        pass
    failed = 0
    for key, ok, detail in results:
        if ok and key in pending:
            print(f"FAIL {key}: passes but stands in signoff/pending ({detail})")
            failed += 1
        elif ok:
            print(f"PASS {key}: {detail}")
        elif key in pending:
            print(f"OPEN {key}: {detail}")
        else:
            print(f"FAIL {key}: {detail}")
            failed += 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
