#!/usr/bin/env python3
"""Passes when a hand-off SPEF holds the same extraction as sign-off's.

Every line must be equal but the header's date, vendor, program and version,
so that the view carries the parasitics that sign-off timed.
"""
import argparse
import itertools
import sys

HEADER = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


def lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith(HEADER):
                yield number, line.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the hand-off SPEF")
    parser.add_argument("reference", help="sign-off's SPEF of the same corner")
    parser.add_argument("--name", default=None, help="name printed in the verdict")
    options = parser.parse_args()
    name = options.name or options.view

    count = 0
    try:
        for left, right in itertools.zip_longest(lines(options.view), lines(options.reference)):
            if left is None or right is None:
                shorter = options.view if left is None else options.reference
                print(f"FAIL spef {name}: {shorter} ends after {count} lines that match")
                return 1
            if left[1] != right[1]:
                print(f"FAIL spef {name}: line {left[0]} of the view is '{left[1][:80]}', line {right[0]} of sign-off's is '{right[1][:80]}'")
                return 1
            count += 1
    except OSError as error:
        print(f"FAIL spef {name}: {error}")
        return 1
    if count == 0:
        print(f"FAIL spef {name}: both files are empty")
        return 1
    print(f"PASS spef {name}: {count} lines equal to sign-off's extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
