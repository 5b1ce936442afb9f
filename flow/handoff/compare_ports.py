"""Compares the port slacks of the top's timing view with flat timing of the same build.

Each input file holds one line a port: name, direction, worst setup slack and worst hold slack (ns),
with every port timed from or to the ideal edge of its clock. A port passes when both slacks agree
within the tolerance. A port whose flat slack is infinite must be unconstrained in the view too. Clock
ports are left out, since the slack through them is that of the whole clock.
"""

import argparse
import math
import sys


def read(path):
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4:
                ports[words[0]] = (words[1], float(words[2]), float(words[3]))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of a slack (ns)")
    parser.add_argument("--list", type=int, default=5, help="worst ports to print")
    parser.add_argument("--clocks", nargs="*", default=[], help="clock ports, not compared")
    options = parser.parse_args()

    flat = read(options.flat)
    view = read(options.view)
    missing = sorted(set(flat) ^ set(view))
    differences = []
    failed = []
    for port in sorted(set(flat) & set(view) - set(options.clocks)):
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = view[port][index], flat[port][index]
            if math.isinf(ours) or math.isinf(theirs) or abs(ours) > 1e9 or abs(theirs) > 1e9:
                if (abs(ours) > 1e9) != (abs(theirs) > 1e9):
                    failed.append((math.inf, port, check, ours, theirs))
                continue
            difference = ours - theirs
            differences.append(difference)
            if abs(difference) > options.tolerance:
                failed.append((abs(difference), port, check, ours, theirs))

    worst = max(differences, key=abs) if differences else 0.0
    mean = sum(differences) / len(differences) if differences else 0.0
    ok = not missing and not failed and differences
    print(f"port-timing {options.corner}: {len(differences)} slacks of {len(flat) - len(options.clocks)} ports compared, view minus flat "
          f"mean {mean * 1000:+.1f} ps, worst {worst * 1000:+.1f} ps, {len(failed)} beyond "
          f"{options.tolerance * 1000:.0f} ps, {len(missing)} ports in one only: {'pass' if ok else 'FAIL'}")
    for _, port, check, ours, theirs in sorted(failed, reverse=True)[: options.list]:
        print(f"  {port} {check}: view {ours:+.3f} ns, flat {theirs:+.3f} ns")
    for port in missing[: options.list]:
        print(f"  {port}: in one file only")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
