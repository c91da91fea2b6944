#!/usr/bin/env python3
import argparse
import re
import sys

FIELD = re.compile(r"(\w+)=(\S+)")
NUMBERS = ("sinks", "macros", "min_ps", "mean_ps", "max_ps", "skew_ps", "pin_ps", "slew_ps",
           "view_min_ps", "view_max_ps", "view_min_sharp_ps", "view_max_sharp_ps")


class Unreadable(Exception):
    pass


def read_figures(path):
    sinks = {}
    slices = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = dict(FIELD.findall(line))
        if not {"level", "clock", "corner"} <= fields.keys():
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
        try:
            for name in NUMBERS:
                if name in fields:
                    fields[name] = float(fields[name])
        except ValueError:
            raise Unreadable(f"{path}:{number}: a figure is not a number")
        key = (fields["clock"], fields["corner"])
        if "slice" in fields:
            if not {"pin_ps", "view_min_ps", "view_max_ps", "view_min_sharp_ps", "view_max_sharp_ps"} <= fields.keys():
                raise Unreadable(f"{path}:{number}: slice line without its figures")
            slices.setdefault(key, []).append(fields)
        else:
            if not {"min_ps", "mean_ps", "max_ps", "skew_ps", "sinks"} <= fields.keys():
                raise Unreadable(f"{path}:{number}: sink line without its figures")
            sinks[key] = fields
    if not sinks:
        raise Unreadable(f"{path}: no clock figures")
    return sinks, slices


def clock_path_limits(paths):
    found = []
    for path in paths:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and re.search(r"-clock_path\b", code):
                found.append(f"{path}:{number}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Clock skew and insertion delay of the slice and the top, and the offset between them.",
        epilog="Exit status: 0 met, 1 missed or not measured.",
    )
    parser.add_argument("--slice", required=True, help="figures of the slice by check_clock.tcl")
    parser.add_argument("--top", required=True, help="figures of the top by check_clock.tcl")
    parser.add_argument("--sdc", action="append", required=True, help="constraints, searched for a clock-path slew limit")
    parser.add_argument("--skew-limit", type=float, default=30.0, help="skew at one level in ps (30)")
    parser.add_argument("--port-share", type=float, default=140.0, help="ps of a slice port path for clock offset and OCV (140)")
    parser.add_argument("--ocv", type=float, default=0.05, help="clock path derate counted against the port share (0.05)")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a row 'clock_KEY reason' marks a known miss")
    args = parser.parse_args()

    results = []
    figures = {}
    for level, path in (("slice", args.slice), ("top", args.top)):
        try:
            figures[level] = read_figures(path)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            results.append((f"clock_{level}_skew", False, f"{error}"))

    # insertion and skew of each level's own sinks
    print(f"{'level':6} {'clock':9} {'corner':6} {'sinks':>6} {'SRAMs':>6} {'min ps':>7} {'mean ps':>8} {'max ps':>7} {'skew ps':>8}")
    for level in ("slice", "top"):
        if level not in figures:
            continue
        sinks = figures[level][0]
        worst = None
        for (clock, corner), line in sorted(sinks.items()):
            print(f"{level:6} {clock:9} {corner:6} {line['sinks']:6.0f} {line.get('macros', 0):6.0f} "
                  f"{line['min_ps']:7.1f} {line['mean_ps']:8.1f} {line['max_ps']:7.1f} {line['skew_ps']:8.1f}")
            if worst is None or line["skew_ps"] > worst[0]:
                worst = (line["skew_ps"], clock, corner)
        if not any(clock == "clk" for clock, _ in sinks):
            results.append((f"clock_{level}_skew", False, "no figures of clk"))
        else:
            results.append((f"clock_{level}_skew", worst[0] <= args.skew_limit,
                            f"worst {worst[0]:.1f} ps ({worst[1]}, {worst[2]}), at most {args.skew_limit:g} ps"))
    modes = sorted({line.get("mode", "?") for level in figures.values() for line in level[0].values()})
    print(f"measured in mode {', '.join(modes)}; insertion delays are reported only, because the plan sets no limit on them")
    for level in figures:
        drivers = sorted({line.get("driver", "?") for line in figures[level][0].values()})
        print(f"{level} clock port driven by: {', '.join(drivers)}")

    # the slices' registers against the top's: the pin arrival at the top plus
    # the slice's clock tree, once by its timing view at the pin's slew and once
    # by the slice's own figures with the view's slew term
    levels = None
    if "slice" in figures and "top" in figures:
        slice_sinks = figures["slice"][0]
        top_sinks, top_slices = figures["top"]
        print(f"{'clock':9} {'corner':6} {'by':5} {'slices min ps':>14} {'max ps':>7} {'top min ps':>11} {'max ps':>7} {'offset ps':>10} {'allowed ps':>11}")
        missing = []
        if any(line.get("driver") != "none" for line in slice_sinks.values()):
            missing.append("a slice measured from a bare clock pin")
        for (clock, corner), pins in sorted(top_slices.items()):
            if (clock, corner) not in top_sinks or (clock, corner) not in slice_sinks:
                missing.append(f"{clock} at {corner}")
                continue
            top = top_sinks[(clock, corner)]
            own = slice_sinks[(clock, corner)]
            for method in ("view", "own"):
                if method == "view":
                    early = min(pin["pin_ps"] + pin["view_min_ps"] for pin in pins)
                    late = max(pin["pin_ps"] + pin["view_max_ps"] for pin in pins)
                else:
                    early = min(pin["pin_ps"] + own["min_ps"] + pin["view_min_ps"] - pin["view_min_sharp_ps"] for pin in pins)
                    late = max(pin["pin_ps"] + own["max_ps"] + pin["view_max_ps"] - pin["view_max_sharp_ps"] for pin in pins)
                offset = max(top["max_ps"] - early, late - top["min_ps"])
                allowed = args.port_share - args.ocv * (top["max_ps"] + late)
                shown = f"{allowed:11.1f}" if clock == "clk" else f"{'-':>11}"
                print(f"{clock:9} {corner:6} {method:5} {early:14.1f} {late:7.1f} {top['min_ps']:11.1f} {top['max_ps']:7.1f} {offset:10.1f} {shown}")
                if clock == "clk" and (levels is None or offset - allowed > levels[0] - levels[1]):
                    levels = (offset, allowed, corner, method)
        print("the offset is the widest gap between a top register and a slice register; the allowed figure is the port")
        print(f"share of {args.port_share:g} ps less {100 * args.ocv:g}% of both clock paths, taken whole; ring_clk ports have 5 ns and are not judged")
        if missing:
            results.append(("clock_levels", False, f"no figures of both levels for {', '.join(missing)}"))
        elif levels is None:
            results.append(("clock_levels", False, "no slice clock pins of clk in the top's figures"))
        else:
            results.append(("clock_levels", levels[0] <= levels[1],
                            f"clk offset {levels[0]:.1f} ps against {levels[1]:.1f} ps allowed ({levels[2]}, by the {levels[3]} figures)"))
    else:
        results.append(("clock_levels", False, "both levels' figures are needed"))

    # slew on clock paths, only where the constraints limit it
    try:
        limits = clock_path_limits(args.sdc)
    except (OSError, UnicodeDecodeError) as error:
        limits = None
        results.append(("clock_slew", False, f"{error}"))
    if limits:
        results.append(("clock_slew", False, f"the constraints limit clock-path slew ({', '.join(limits)}), which this check does not measure"))
    elif limits is not None:
        print(f"note: no set_max_transition -clock_path in {', '.join(args.sdc)}, so clock-tree slew is not measured here")

    # verdict, with signoff/pending rows for the known misses
    pending = set()
    try:
        for line in open(args.pending):
            found = re.match(r"\s*(clock_\w+)\s", line)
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
