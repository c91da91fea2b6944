#!/usr/bin/env python3
"""Compares a block's Liberty view with the port timing measured on its layout.

The figures come from scripts/port_timing.tcl at the same corner: setup and
hold of each input against its clock pin, and the clock to output of each
output at a given load. Each of the view's setup, hold and clock-to-output
arcs is read at zero clock and data slew and at that load, and must lie
within the tolerance of the measured figure. An arc without a measured path,
or a measured path without an arc, fails.
"""
import argparse
import bisect
import collections
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!&|^*+\-\']*|-?[\d.]+(?:[eE][-+]?\d+)?[A-Za-z]*|[(){}:;,]')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Unreadable(f"cannot read '{gap.strip()[:40]}'")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise Unreadable(f"cannot read '{text[position:].strip()[:40]}'")
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(words):
    """The library group from a list of tokens."""
    index = 0

    def statement(parent):
        nonlocal index
        name = words[index]
        if words[index + 1] == ":":
            value = words[index + 2]
            parent.attributes[name] = unquote(value)
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
            return
        if words[index + 1] != "(":
            raise Unreadable(f"unexpected '{words[index + 1]}' after {name}")
        close = words.index(")", index + 2)
        args = [unquote(word) for word in words[index + 2:close] if word != ","]
        index = close + 1
        if index < len(words) and words[index] == "{":
            group = Group(name, args)
            index += 1
            while words[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            parent.complex[name].append(args)
            if index < len(words) and words[index] == ";":
                index += 1

    root = Group("root", [])
    while index < len(words):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable("not one library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        values = group.complex.get("values")
        if not values:
            raise Unreadable(f"{group.kind} without values")
        self.rows = [numbers(row) for row in values[0]]
        if name == "scalar":
            self.variables = []
            self.indexes = []
            return
        if name not in templates:
            raise Unreadable(f"{group.kind} names the unknown template {name}")
        template = templates[name]
        self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        self.indexes = []
        for number, _ in enumerate(self.variables, 1):
            own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not own:
                raise Unreadable(f"{group.kind} has no index_{number}")
            self.indexes.append(numbers(own[0][0]))
        if len(self.variables) == 1 and len(self.rows) == 1:
            self.rows = [[value] for value in self.rows[0]]
        expected = [len(index) for index in self.indexes] + [1] * (2 - len(self.indexes))
        if len(self.rows) != expected[0] or any(len(row) != expected[1] for row in self.rows):
            raise Unreadable(f"{group.kind} has {len(self.rows)} rows for an index of {expected}")

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        where = [point[variable] for variable in self.variables]

        def span(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        first = span(self.indexes[0], where[0])
        second = span(self.indexes[1], where[1]) if len(where) > 1 else (0, 0, 0.0)
        total = 0.0
        for row, row_weight in ((first[0], 1 - first[2]), (first[1], first[2])):
            for column, column_weight in ((second[0], 1 - second[2]), (second[1], second[2])):
                total += row_weight * column_weight * self.rows[row][column]
        return total


def liberty_arcs(path, load):
    """{(port, clock, check, edge): value in ps} of the cell's setup, hold and clock-to-output arcs."""
    try:
        library = parse(tokens(open(path).read()))
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}") from error
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: the units are not ps and fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    others = collections.Counter()
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        port = pin.args[0]
        # a timer adds the output pin's own capacitance, the block's wire to
        # the pin, to the load outside
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0.0))}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                check = "min" if "sdf_cond" in timing.attributes else "max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                others[kind] += 1
                arcs[(port, clock, kind, "any")] = None
                continue
            for edge, table_name in tables.items():
                groups = timing.find(table_name)
                if groups:
                    arcs[(port, clock, check, edge)] = Table(groups[0], templates).at(point)
    return arcs, len(pins)


def measured_arcs(path):
    arcs = {}
    silent = set()
    latched = set()
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = dict(field.split("=", 1) for field in line.split() if "=" in field)
        if line.startswith("end "):
            ended = True
            continue
        if "port" not in fields or "clock" not in fields:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        if fields["clock"] == "none":
            silent.add(fields["port"])
            continue
        if fields["clock"] in ("latch", "exception"):
            latched.add(fields["port"])
            continue
        try:
            arcs[(fields["port"], fields["clock"], fields["check"], fields["edge"])] = float(fields["value_ps"])
        except (KeyError, ValueError) as error:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'") from error
    if not ended:
        raise Unreadable(f"{path}: no end line, so the session stopped early")
    for key in [key for key in arcs if key[0] in latched]:
        del arcs[key]
    return arcs, silent, latched


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="the level's Liberty view at one corner")
    parser.add_argument("figures", help="port timing of the same corner from scripts/port_timing.tcl")
    parser.add_argument("--load", type=float, required=True, help="output load of the figures, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--name", default=None, help="name printed in the verdict")
    options = parser.parse_args()
    name = options.name or options.liberty

    try:
        view, pin_count = liberty_arcs(options.liberty, options.load)
        layout, silent, latched = measured_arcs(options.figures)
    except (Unreadable, OSError) as error:
        print(f"FAIL read: {error}")
        return 1

    failures = []
    groups = collections.defaultdict(lambda: {"ports": set(), "arcs": 0, "difference": 0.0, "setup": None, "hold": None, "max": None, "min": None})
    for key in sorted(set(view) | set(layout)):
        port, clock, check, edge = key
        if port in latched or clock in latched:
            continue
        group = groups[(group_name(port), clock)]
        group["ports"].add(port)
        if key not in layout:
            failures.append(f"arc: the view has a {check} arc of {port} ({edge}) to {clock}, and the layout has no such path")
            continue
        if key not in view:
            failures.append(f"arc: the layout has a {check} path of {port} ({edge}) with {clock}, and the view has no arc")
            continue
        difference = view[key] - layout[key]
        group["arcs"] += 1
        group["difference"] = max(group["difference"], abs(difference))
        group[check] = view[key] if group[check] is None else max(group[check], view[key]) if check != "min" else min(group[check], view[key])
        if abs(difference) > options.tolerance:
            failures.append(f"arc: {check} of {port} ({edge}) to {clock} is {view[key]:.2f} ps in the view and {layout[key]:.2f} ps on the layout")

    print(f"{'group':<16} {'clock':<9} {'ports':>5} {'arcs':>5} {'worst diff':>10} {'setup':>8} {'hold':>8} {'max out':>8} {'min out':>8}")
    for (group, clock), entry in sorted(groups.items()):
        cells = [f"{entry[key]:8.1f}" if entry[key] is not None else f"{'':>8}" for key in ("setup", "hold", "max", "min")]
        print(f"{group:<16} {clock:<9} {len(entry['ports']):>5} {entry['arcs']:>5} {entry['difference']:10.2f} {' '.join(cells)}")
    if silent:
        print(f"without a timed path in the layout: {' '.join(sorted(silent))}")
    if latched:
        print(f"not compared, since their paths pass a transparent latch or are bounded by an exception: {' '.join(sorted(latched))}")

    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    compared = sum(entry["arcs"] for entry in groups.values())
    worst = max((entry["difference"] for entry in groups.values()), default=0.0)
    summary = f"{compared} arcs of {pin_count} pins, largest difference {worst:.2f} ps against {options.tolerance} ps"
    if failures:
        print(f"FAIL liberty {name}: {len(failures)} arcs apart from the layout ({summary})")
        return 1
    if compared == 0:
        print(f"FAIL liberty {name}: no arc compared")
        return 1
    print(f"PASS liberty {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
