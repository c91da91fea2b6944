#!/usr/bin/env python3
"""Writes the tables of the integration notes from the sign-off reports, the
hand-off views and the scan reports of one slice layout and one top layout.

The output is reStructuredText with one marked part per table, which the
notes include part by part.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_liberty  # noqa: E402

CORNERS = (("SS", "slow"), ("FF", "fast"), ("TT", "typical"))

# slice ports by interface, in the order of the constraints, with the top's
# share of a path in func and bist (ps)
GROUPS = (
    ("Request", "in", r"req_(valid|beat|addr|rqid|tag|mask|data)", 700),
    ("Host read", "in", r"hrd_(valid|kind|host|addr|tag)", 700),
    ("BIRsp lanes", "in", r"rsp_\w+", 700),
    ("Grants", "in", r"(cmt|snp|cpl)_grant", 700),
    ("Credits", "out", r"(req|hrd)_credit", 700),
    ("Commit", "out", r"cmt_(req|valid|beat|addr|mask|data)", 700),
    ("BISnp", "out", r"snp_(req|valid|opcode|hosts|addr|tracker)", 700),
    ("Completion", "out", r"cpl_(req|valid|kind|id|tag)", 700),
    ("BIST command and initialization", "in", r"bist_\w+|init_req", 700),
    ("Idle and initialization status", "out", r"idle|init_done", 700),
    ("Core reset and test", "in", r"rst_n|scan_en|test_mode|scan_in", 700),
    ("Scan outputs", "out", r"scan_out", 700),
    ("Ring input and reset", "in", r"ring_rst_n|ring_in_\w+", 5000),
    ("Ring output", "out", r"ring_out_\w+", 5000),
)


class Missing(Exception):
    pass


def load_json(path):
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    return json.load(open(path))


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port, direction):
    for name, group_direction, pattern, budget in GROUPS:
        if group_direction == direction and re.fullmatch(pattern, base(port)):
            return name
    return None


def port_slacks(signoff):
    """{(group, kind, mode): worst slack in ps}, kind setup, hold, setup_shift or hold_shift."""
    worst = {}
    for mode in ("func", "bist", "shift"):
        for kit, _ in CORNERS:
            path = os.path.join(signoff, "timing", mode, kit, "sta.tsv")
            if kit == "TT":
                continue
            if not os.path.exists(path):
                raise Missing(f"{path} is missing")
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                role = fields[2]
                slack = float(fields[4]) * 1000.0
                # a latch that borrows time reports a slack of zero, which
                # says nothing of the port's margin
                if role in ("setup", "hold"):
                    port, direction = fields[6], "in"
                elif role in ("output setup", "output hold"):
                    port, direction = fields[5], "out"
                else:
                    continue
                if "/" in port:
                    continue
                group = group_of(port, direction)
                if group is None:
                    continue
                check = "hold" if "hold" in role else "setup"
                if check == "setup" and kit != "SS":
                    continue
                key = (group, check + ("_shift" if mode == "shift" else ""))
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def budgets(options):
    worst = port_slacks(options.slice_signoff)
    rows = []
    for name, direction, _, budget in GROUPS:
        cells = []
        for key in ("setup", "hold", "setup_shift", "hold_shift"):
            value = worst.get((name, key))
            cells.append("none timed" if value is None else f"{value:+.1f}")
        rows.append([name, direction, f"{budget:,}"] + cells)
    return table(f"Worst slack at the slice's ports, {options.slice_run} (ps)",
                 ["Ports", "Dir", "Top's share", "Setup, SS", "Hold, SS and FF", "Setup, shift", "Hold, shift"], rows)


def clock_tree(view, pin):
    """Minimum and maximum insertion delay of a clock pin at zero slew, from a Liberty view."""
    library = check_liberty.parse(check_liberty.tokens(open(view).read()))
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    for cell in library.find("cell"):
        for group in cell.find("pin"):
            if group.args[0] != pin:
                continue
            found = {}
            for timing in group.find("timing"):
                kind = timing.attributes.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    values = [check_liberty.Table(table_group, templates).at({"input_net_transition": 0.0})
                              for name in ("cell_rise", "cell_fall") for table_group in timing.find(name)]
                    found[kind] = min(values) if kind.startswith("min") else max(values)
            if len(found) == 2:
                return found["min_clock_tree_path"], found["max_clock_tree_path"]
    raise Missing(f"{view} has no clock tree arcs at {pin}")


def port_skew(report, mode, kit, clock):
    for item in report["checks"].get("clocks", {}).get("items", []):
        if item.get("name") == f"port_skew/{mode}/{kit}/{clock}":
            found = re.match(r"\s*([-0-9.eE+]+)\s*ns", item.get("text", ""))
            if found:
                return float(found.group(1)) * 1000.0
    return None


def clocks(options):
    rows = []
    levels = (("bisf_slice", options.slice_run, options.slice_signoff, os.path.join(options.views, "bisf_slice", "bisf_slice_{}.lib")),
              ("bisf_top", options.top_run, options.top_signoff, os.path.join(options.views, "bisf_top_{}.lib")))
    for level, run, signoff, view in levels:
        report = load_json(os.path.join(signoff, "report.json"))
        for clock in ("clk", "ring_clk"):
            for kit, corner in CORNERS:
                low, high = clock_tree(view.format(corner), clock)
                mean = report["figures"].get(f"clock_arrival_{clock}_func_{kit}_ns")
                skew = port_skew(report, "func", kit, clock)
                rows.append([f"``{level}`` ({run})", f"``{clock}``", kit, f"{low:.1f}", f"{high:.1f}",
                             "not reported" if mean is None else f"{mean * 1000.0:.1f}",
                             "not reported" if skew is None else f"{skew:.1f}"])
    return table("Clock insertion delay from the clock pin in func (ps)",
                 ["Level", "Clock", "Corner", "Least, view", "Most, view", "Mean at port registers, sign-off", "Spread of port registers, sign-off"], rows)


def rail_drops(report):
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        name = item.get("name", "")
        found = re.match(r"\s*([-0-9.eE+]+)\s*%", item.get("text", ""))
        if name.startswith("drop/") and found:
            drops[name[5:]] = (float(found.group(1)), item["text"])
    if not drops:
        raise Missing("a report without drop figures")
    return drops


def drop(options):
    slice_drops = rail_drops(load_json(os.path.join(options.slice_signoff, "report.json")))
    top_drops = rail_drops(load_json(os.path.join(options.top_signoff, "report.json")))
    rows = []
    for rail in sorted(set(slice_drops) | set(top_drops)):
        if rail not in slice_drops or rail not in top_drops:
            raise Missing(f"the rail {rail} is not in both reports")
        total = slice_drops[rail][0] + top_drops[rail][0]
        rows.append([rail, f"{slice_drops[rail][0]:.3f}", f"{top_drops[rail][0]:.3f}", f"{total:.3f}", "3"])
    return table(f"Static drop of {options.slice_run} and {options.top_run} (% of 0.7 V)",
                 ["Rail", "Slice (limit 0.5)", "Top (limit 2.5)", "Sum", "Limit"], rows)


def chains(path):
    found = {}
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops(.*)", line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if len(found) != 8:
        raise Missing(f"{path} gives {len(found)} chains, expected 8")
    return found


def scan(options):
    slice_chains = chains(os.path.join(options.slice_flow, "scan_chains.rpt"))
    top_chains = chains(os.path.join(options.top_flow, "scan_chains.rpt"))
    rows = []
    for chain in range(8):
        unit, rest = top_chains[chain]
        at_top = re.search(r"(\d+) at the top", rest)
        slice_latches = re.search(r"(\d+) latches", slice_chains[chain][1])
        top_latches = re.search(r"(\d+) latches at the top", rest)
        clocks_text = re.search(r"clocks ([\w ]+?),", rest)
        rows.append([str(chain), at_top.group(1) if at_top else "not reported", f"{slice_chains[chain][0]:,}",
                     f"{unit:,}", slice_latches.group(1) if slice_latches else "not reported",
                     top_latches.group(1) if top_latches else "not reported",
                     clocks_text.group(1) if clocks_text else "not reported"])
    return table(f"Scan chains of {options.slice_run} and {options.top_run} (flops)",
                 ["Chain", "Top segment", "Each slice", "Unit", "Latches a slice", "Latches at the top", "Clocks"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice-flow", required=True, help="the slice's layout folder")
    parser.add_argument("--top-flow", required=True, help="the top's layout folder")
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--slice-run", required=True, help="name of the slice layout's run")
    parser.add_argument("--top-run", required=True, help="name of the top layout's run")
    options = parser.parse_args()

    parts = {}
    try:
        parts["budgets"] = budgets(options)
        parts["clocks"] = clocks(options)
        parts["drop"] = drop(options)
        parts["scan"] = scan(options)
    except (Missing, OSError, KeyError, ValueError, check_liberty.Unreadable) as error:
        print(f"scripts/integration_tables.py: {error}", file=sys.stderr)
        return 1
    print(f".. generated by scripts/integration_tables.py from {options.slice_run} and {options.top_run}; do not edit")
    for name, lines in parts.items():
        print("")
        print(f".. begin {name}")
        print("")
        print("\n".join(lines))
        print("")
        print(f".. end {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
