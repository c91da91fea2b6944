#!/usr/bin/env python3
"""Write each level's design file of a speed grade from the specification's.

The grade's file differs only in the core clock's period and target, so that
sign-off runs the bench and the power workload at the grade's period.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="name of the grade, as in designs/LEVEL_GRADE.json")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the grade")
    parser.add_argument("--check", action="store_true", help="fail if a grade's file differs from the one that would be written")
    parser.add_argument("--folder", default="designs", help="folder of the design files (designs)")
    args = parser.parse_args()

    status = 0
    for level in ("bisf_slice", "bisf_top"):
        with open(f"{args.folder}/{level}.json") as source:
            design = json.load(source)
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            print(f"FAIL grade-designs: {args.folder}/{level}.json has {len(clocks)} clocks on clk")
            return 2
        clocks[0]["period_ns"] = args.period_ns
        clocks[0]["target_ns"] = args.period_ns
        text = json.dumps(design, indent=2) + "\n"
        target = f"{args.folder}/{level}_{args.grade}.json"
        if args.check:
            try:
                with open(target) as committed:
                    current = committed.read()
            except OSError as error:
                print(f"FAIL grade-designs: {error}")
                return 2
            if current != text:
                print(f"FAIL grade-designs: {target} differs from {args.folder}/{level}.json with the core clock at {args.period_ns} ns")
                status = 1
            continue
        with open(target, "w") as output:
            output.write(text)
        print(f"wrote {target}")
    if args.check and status == 0:
        print("PASS grade-designs: each grade design file follows its level's")
    return status


if __name__ == "__main__":
    sys.exit(main())
