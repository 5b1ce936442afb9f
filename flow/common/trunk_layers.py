#!/usr/bin/env python3
"""Clock trunk wire of a routed DEF, by layer, inside and outside a corridor along the south edge.

A trunk net is a clock net that reaches no register or macro clock pin. Wire below the
allowed layers that stays within reach of one of the net's cells counts apart, as pin access.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    units = 1000
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                words = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                location = (int(place.group(1)), int(place.group(2))) if place else None
                components[words[1]] = (words[2], location)
            else:
                nets.append(text)
    return units, components, nets


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    name = head.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
    is_clock = "+ USE CLOCK" in text
    segments = []
    for path in re.split(r"\bNEW\b", routing):
        words = path.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                x = int(words[index + 1]) if words[index + 1] != "*" else x
                y = int(words[index + 2]) if words[index + 2] != "*" else y
                points.append((x, y))
                index = words.index(")", index) + 1
            elif words[index] == "RECT":
                index += 7
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return name, pins, is_clock, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--corridor", type=float, required=True, help="corridor height in um from the south edge")
    parser.add_argument("--register-pins", default="CLK,A_CLK,B_CLK")
    parser.add_argument("--gate-masters", default="sg13g2_lgcp_1,sg13g2_slgcp_1")
    parser.add_argument("--allowed", default="Metal4,Metal5")
    parser.add_argument("--pin-access", type=float, default=2.0, help="reach around a cell, in um")
    parser.add_argument("--cell-width", type=float, default=12.0)
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--list", type=int, default=0, help="list this many trunk nets with the most wire out of range")
    options = parser.parse_args()

    units, components, nets = read_def(options.def_file)
    register_pins = set(options.register_pins.split(","))
    gate_masters = set(options.gate_masters.split(","))
    allowed = set(options.allowed.split(","))
    corridor = options.corridor * units
    reach = options.pin_access * units
    cell_reach = options.cell_width * units
    row = options.row_height * units

    lengths = defaultdict(float)
    offenders = []
    trunk_nets = 0
    for text in nets:
        if "+ USE CLOCK" not in text:
            continue
        name, pins, _, segments = parse_net(text)
        registers = [pin for inst, pin in pins
                     if inst != "PIN" and pin in register_pins and components.get(inst, ("",))[0] not in gate_masters]
        if registers:
            continue
        trunk_nets += 1
        anchors = [components[inst][1] for inst, _ in pins if inst in components and components[inst][1]]
        out_of_range = 0.0
        for layer, (x0, y0), (x1, y1) in segments:
            length = abs(x1 - x0) + abs(y1 - y0)
            if not length:
                continue
            near_pin = any(all(ax - reach <= x <= ax + cell_reach + reach and ay - reach <= y <= ay + row + reach
                               for x, y in ((x0, y0), (x1, y1))) for ax, ay in anchors)
            if y0 == y1:
                inside = length if y0 < corridor else 0
            else:
                low, high = sorted((y0, y1))
                inside = max(0, min(high, corridor) - low)
            outside = length - inside
            kind = "access" if layer not in allowed and near_pin else "wire"
            lengths[(layer, "inside", kind)] += inside / units
            lengths[(layer, "outside", kind)] += outside / units
            if layer not in allowed and kind == "wire":
                out_of_range += length / units
        if out_of_range:
            offenders.append((out_of_range, name))

    print(f"trunk nets: {trunk_nets}")
    print(f"{'layer':8} {'inside um':>11} {'outside um':>11} {'access um':>10}")
    total_wire = 0.0
    below = {"inside": 0.0, "outside": 0.0}
    for layer in sorted({key[0] for key in lengths}):
        inside = lengths[(layer, "inside", "wire")]
        outside = lengths[(layer, "outside", "wire")]
        access = lengths[(layer, "inside", "access")] + lengths[(layer, "outside", "access")]
        total_wire += inside + outside + access
        if layer not in allowed:
            below["inside"] += inside
            below["outside"] += outside
        print(f"{layer:8} {inside:11.1f} {outside:11.1f} {access:10.1f}")
    print(f"trunk wire: {total_wire:.1f} um")
    print(f"trunk wire off {'/'.join(sorted(allowed))} beyond pin access: "
          f"{below['inside']:.1f} um inside the corridor, {below['outside']:.1f} um outside")
    for length, name in sorted(offenders, reverse=True)[:options.list]:
        print(f"  {name}: {length:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
