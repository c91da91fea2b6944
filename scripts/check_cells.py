#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class Unreadable(Exception):
    pass


def def_masters(path):
    text = open(path).read()
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))
    masters = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words[:4])}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"{path}: {len(masters)} components read, {declared} declared")
    return collections.Counter(masters)


def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # instances of each module, as master names
    modules = {}
    for name, body in re.findall(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", text, re.S):
        instances = collections.Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*" + IDENTIFIER + r"\s*(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
            elif re.match(r"\s*\S+_ASAP7_75t_", statement):
                raise Unreadable(f"{path}: cannot read instance '{' '.join(statement.split()[:3])}'")
        modules[name] = instances
    if not modules:
        raise Unreadable(f"{path}: no module")

    # flatten from the modules that nothing in the file instantiates
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise Unreadable(f"{path}: no top module")

    def flatten(name, stack):
        if name in stack:
            raise Unreadable(f"{path}: module {name} instantiates itself")
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, stack + [name]).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    masters = collections.Counter()
    for top in tops:
        masters.update(flatten(top, []))
    return masters


def main():
    parser = argparse.ArgumentParser(
        description="Share of ASAP7 threshold-voltage flavours in a placed DEF or a netlist.",
        epilog="Exit status: 0 within the limit, 1 over it, 2 when the file cannot be read.",
    )
    parser.add_argument("file", help="placed DEF (.def) or netlist (.v)")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="limit in percent of logic cells (32)")
    parser.add_argument("--name", help="level named in the result line")
    args = parser.parse_args()
    name = args.name or args.file

    try:
        if args.file.endswith(".def"):
            masters = def_masters(args.file)
        elif args.file.endswith((".v", ".sv")):
            masters = verilog_masters(args.file)
        else:
            raise Unreadable(f"{args.file}: neither .def nor .v")
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL check-cells {name}: {error}")
        return 2

    # taps, fillers and decaps carry no logic and stay out of the share
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master, count in masters.items():
        suffix = CELL.search(master)
        if PHYSICAL.match(master):
            physical += count
        elif suffix and suffix.group(1) in FLAVOURS:
            flavours[FLAVOURS[suffix.group(1)]] += count
        elif suffix:
            print(f"FAIL check-cells {name}: cell {master} has no known threshold voltage")
            return 2
        else:
            others[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL check-cells {name}: no standard cells in {args.file}")
        return 2

    print(f"cells of {args.file}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {flavours[flavour]:8} {100.0 * flavours[flavour] / cells:6.1f}%")
    print(f"{'total':8} {cells:8}")
    print(f"not counted: {physical} tap, filler and decap cells", end="")
    if others:
        listed = ", ".join(f"{master} {count}" for master, count in sorted(others.items()))
        print(f"; {sum(others.values())} macros and blocks ({listed})")
    else:
        print()

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} check-cells {name}: SLVT {share:.1f}% of {cells} cells, limit {args.max_slvt:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
