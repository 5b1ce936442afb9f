#!/usr/bin/env python3
"""Holds a revision's abstract of the top to the release's: outline, pins and Metal5 obstructions."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from lef import read_abstract, read_obstructions  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the revision")
    parser.add_argument("--against", required=True, help="abstract of the release")
    parser.add_argument("--layer", default="Metal5", help="layer whose obstructions must match")
    arguments = parser.parse_args()

    name, size, pins = read_abstract(arguments.lef)
    base_name, base_size, base_pins = read_abstract(arguments.against)
    failed = 0

    if name == base_name and size == base_size and size is not None:
        print(f"pass lef-outline: {name} {size[0]} x {size[1]} um")
    else:
        print(f"FAIL lef-outline: {name} {size} against {base_name} {base_size}")
        failed += 1

    different = sorted(pin for pin in set(pins) | set(base_pins)
                       if pins.get(pin) is None or base_pins.get(pin) is None
                       or sorted(pins[pin]["rects"]) != sorted(base_pins[pin]["rects"])
                       or pins[pin]["direction"] != base_pins[pin]["direction"]
                       or pins[pin]["use"] != base_pins[pin]["use"])
    if not pins:
        print(f"FAIL lef-pins: no pin in {arguments.lef}")
        failed += 1
    elif different:
        print(f"FAIL lef-pins: {len(different)} pins differ, first {', '.join(different[:5])}")
        failed += 1
    else:
        print(f"pass lef-pins: {len(pins)} pins with the same direction, use and shapes")

    rects = read_obstructions(arguments.lef, arguments.layer)
    base_rects = read_obstructions(arguments.against, arguments.layer)
    if not base_rects:
        print(f"FAIL lef-{arguments.layer}: no {arguments.layer} obstruction in {arguments.against}")
        failed += 1
    elif rects != base_rects:
        extra = len(set(rects) - set(base_rects))
        missing = len(set(base_rects) - set(rects))
        print(f"FAIL lef-{arguments.layer}: {extra} obstructions more and {missing} fewer")
        failed += 1
    else:
        print(f"pass lef-{arguments.layer}: {len(rects)} obstructions equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
