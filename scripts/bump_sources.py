#!/usr/bin/env python3
"""Rewrite the [power.sources] table of signoff/bisf_top_common.toml from the bump plan."""
import re
import sys

DIE_WIDTH = 815.3
DIE_HEIGHT = 366.4
PAD = 16.0
PITCH = 50.0
STRAP_OFFSETS = (-6.0, 6.0)
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)
FIRST_COLUMN = {"VDD": 25.0, "VSS": 50.0}
FIRST_ROW = 20.0

BEGIN = "# bump pads: written by scripts/bump_sources.py\n"
END = "# end of bump pads\n"


def pads(rail):
    x = FIRST_COLUMN[rail]
    while x + PAD / 2 <= DIE_WIDTH:
        y = FIRST_ROW
        while y + PAD / 2 <= DIE_HEIGHT:
            yield x, y
            y += PITCH
        x += PITCH


def block():
    lines = [
        BEGIN,
        "# each rail is fed at 16 um bump pads on a 50 um pitch (VDD columns at\n",
        "# x = 25 + 50 i um, VSS at x = 50 + 50 i, rows at y = 20 + 50 j). Two M9\n",
        "# straps lie under each pad column, and each strap takes four points under\n",
        "# the pad, so that the pad's current enters over its whole 16 um.\n",
        "[power.sources]\n",
    ]
    for rail in ("VDD", "VSS"):
        points = [
            f'["M9", {x + dx:.1f}, {y + dy:.1f}]'
            for x, y in pads(rail)
            for dx in STRAP_OFFSETS
            for dy in POINT_OFFSETS
        ]
        lines.append(f"{rail} = [\n")
        for start in range(0, len(points), 6):
            lines.append("  " + ", ".join(points[start:start + 6]) + ",\n")
        lines.append("]\n")
    lines.append(END)
    return "".join(lines)


def main(path):
    text = open(path).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"{path}: no bump pad block between its markers")
    open(path, "w").write(pattern.sub(lambda _: block(), text))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "signoff/bisf_top_common.toml")
