#!/usr/bin/env python3
import argparse
import json
import re
import sys

PERCENT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def rail_drops(path, design, rails):
    report = json.load(open(path))
    if not isinstance(report, dict):
        raise ValueError(f"{path} is not a sign-off report")
    if report.get("top") != design:
        raise ValueError(f"{path} is a report of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        raise ValueError(f"the ir check of {path} was not run")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/") or name[5:] not in rails:
            continue
        found = PERCENT.match(item.get("text", ""))
        if not found:
            raise ValueError(f"{path}: cannot read the drop of {name} from '{item.get('text', '')[:60]}'")
        drops[name[5:]] = float(found.group(1))
    return drops, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser(
        description="Static drop of the slice and the top added together, per rail, from their sign-off reports.",
        epilog="Exit status: 0 met, 1 missed or a figure missing.",
    )
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--rail", action="append", help="supply net (VDD and VSS)")
    parser.add_argument("--limit", type=float, default=3.0, help="sum of both levels in percent of the supply (3)")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a row 'ir_sum_RAIL reason' marks a known miss")
    args = parser.parse_args()
    rails = args.rail or ["VDD", "VSS"]

    figures = {}
    problems = []
    for level, path, design in (("slice", args.slice, "bisf_slice"), ("top", args.top, "bisf_top")):
        try:
            drops, notes = rail_drops(path, design, rails)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            drops, notes = {}, []
            problems.append(str(error))
        figures[level] = drops
        for note in notes:
            print(f"{level}: {note}")

    print(f"{'rail':5} {'slice %':>8} {'top %':>7} {'sum %':>7}")
    results = []
    for rail in rails:
        slice_drop = figures["slice"].get(rail)
        top_drop = figures["top"].get(rail)
        shown = [f"{value:7.3f}" if value is not None else f"{'-':>7}" for value in (slice_drop, top_drop)]
        if slice_drop is None or top_drop is None:
            print(f"{rail:5} {shown[0]:>8} {shown[1]} {'-':>7}")
            missing = [level for level in ("slice", "top") if figures[level].get(rail) is None]
            reasons = "; ".join(problems) or "no drop/" + rail + " item"
            results.append((f"ir_sum_{rail}", False, f"no drop of {rail} for the {' and the '.join(missing)} ({reasons})"))
            continue
        total = slice_drop + top_drop
        print(f"{rail:5} {shown[0]:>8} {shown[1]} {total:7.3f}")
        results.append((f"ir_sum_{rail}", total <= args.limit,
                        f"{slice_drop:.3f}% in the slice and {top_drop:.3f}% in the top, {total:.3f}% together, at most {args.limit:g}%"))

    # verdict, with signoff/pending rows for the known misses
    pending = set()
    try:
        for line in open(args.pending):
            found = re.match(r"\s*(ir_sum_\w+)\s", line)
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
