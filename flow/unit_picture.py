import re
import sys

import klayout.db as db
import klayout.lay as lay

SLICE = "bisf_slice"
COLORS = {"die": 0x303030, "cells": 0x8c8c8c, "slice": 0x9ecae1, "slice_cells": 0x6baed6, "sram": 0xfd8d3c}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            pending += line
            if ";" in line:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
                pending = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: unit_picture.py TOP_DEF SLICE_DEF IMAGE LEF...")
    top_def, slice_def, image = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    top_die, top_components = read_def(top_def)
    slice_die, slice_components = read_def(slice_def)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("unit")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLORS)}

    def box(key, x, y, width, height):
        cell.shapes(layers[key]).insert(db.DBox(x, y, x + width, y + height))

    box("die", 0, 0, *top_die)
    slices = [component for component in top_components if component[1] == SLICE]
    if len(slices) != 8:
        sys.exit(f"{top_def}: {len(slices)} slices, expected 8")
    missing = set()
    for name, master, x, y, orient in top_components:
        if master == SLICE:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box("cells", x, y, *sizes[master])

    # a south slice is mirrored about the spine (FS), so its y runs downward
    slice_width, slice_height = slice_die
    for name, master, x, y, orient in slices:
        box("slice", x, y, slice_width, slice_height)
        mirrored = orient in ("FS", "S")
        for _, inner, sx, sy, _ in slice_components:
            if inner not in sizes:
                missing.add(inner)
                continue
            width, height = sizes[inner]
            key = "sram" if inner.startswith("fakeram") else "slice_cells"
            top = y + (slice_height - sy - height if mirrored else sy)
            box(key, x + sx, top, width, height)
    if missing:
        sys.exit(f"no LEF size for {', '.join(sorted(missing)[:5])}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    for key, color in COLORS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLORS).index(key) + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, int(1600 * top_die[1] / top_die[0]))


main()
