"""Writes the pin table of the integration notes from the top's abstract and its resolved constraints.

Bits of a bus that share a side, direction and budgets and stand close together make one row, so the
table reads by interface. The budgets are those of the resolved SDC of each mode.
"""

import argparse
import re
import sys

# Bits of one row stand no further apart than this along their edge (um)
RUN_GAP = 50.0


def read_lef(path):
    size = None
    pins = {}
    pin = layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and not in_obs:
                pins[pin]["rects"].append((layer, *(float(word) for word in words[1:5])))
    return size, pins


def read_sdc(path):
    """{port: text} of the budget that the resolved SDC gives each port."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    delays = {}
    budget = {}
    for line in text.split("\n"):
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        if line.startswith("create_clock"):
            period = re.search(r"-period (\S+)", line).group(1)
            for port in ports:
                budget[port] = f"clock, {float(period):g} ns"
        elif line.startswith(("set_input_delay", "set_output_delay")):
            kind = "in" if line.startswith("set_input") else "out"
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            side = "max" if " -max" in line else "min"
            for port in ports:
                delays.setdefault(port, {"kind": kind, "clock": clock})[side] = value
        elif line.startswith("set_max_delay") and "-from" in line and ports:
            value = float(line.split()[-1])
            for port in ports:
                budget[port] = f"max delay {value:g} ns"
        elif line.startswith("set_case_analysis"):
            for port in ports:
                budget[port] = f"held at {line.split()[1]}"
    for port, delay in delays.items():
        if port not in budget:
            budget[port] = (f"{delay['kind']} {delay.get('max', 0):g} / {delay.get('min', 0):g} ns, "
                            f"{delay['clock']}")
    return budget


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--func", required=True, help="resolved SDC of the functional mode")
    parser.add_argument("--shift", required=True, help="resolved SDC of the shift mode")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    (width, height), pins = read_lef(options.lef)
    func = read_sdc(options.func)
    shift = read_sdc(options.shift)

    # Each signal pin by bus, side, direction and budgets
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = re.match(r"(.*)\[(\d+)\]$", name)
        bus, index = (found.group(1), int(found.group(2))) if found else (name, None)
        side, place = side_of(pin["rects"][0], width, height)
        key = (bus, side, pin["direction"], func.get(name, "none"), shift.get(name, "none"))
        groups.setdefault(key, []).append((place, index, pin["rects"][0][0]))

    rows = []
    for (bus, side, direction, in_func, in_shift), bits in groups.items():
        bits.sort()
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            if bit is not None and bit[0] - run[-1][0] <= RUN_GAP:
                run.append(bit)
                continue
            indexes = sorted(index for _, index, _ in run if index is not None)
            label = bus
            if len(indexes) == 1:
                label = f"{bus}[{indexes[0]}]"
            elif indexes and indexes[-1] - indexes[0] + 1 == len(indexes):
                label = f"{bus}[{indexes[-1]}:{indexes[0]}]"
            elif indexes and len(indexes) <= 4:
                label = f"{bus}[{','.join(str(index) for index in indexes)}]"
            elif indexes:
                label = f"{bus}, {len(indexes)} bits"
            layers = ", ".join(sorted({layer for _, _, layer in run}))
            rows.append((side, run[0][0], label, layers, run[0][0], run[-1][0], direction, in_func, in_shift))
            if bit is not None:
                run = [bit]

    order = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(options.out, "w") as file:
        file.write(".. Generated by flow/handoff/pin_table.py (make integration-pins) from the top's hand-off\n"
                   ".. LEF and resolved SDC. Do not edit.\n\n")
        file.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Pins", "Side", "Layer", "Position (um)", "Dir", "Budget, func", "Budget, shift"]
        file.write("\n".join(f"   {'*' if index == 0 else ' '} - {word}" for index, word in enumerate(header)))
        file.write("\n")
        for side, _, label, layer, first, last, direction, in_func, in_shift in rows:
            place = f"{first:.2f}" if abs(last - first) < 0.005 else f"{first:.2f} to {last:.2f}"
            cells = [f"``{label}``", side, layer, place, direction, in_func, in_shift]
            file.write("\n".join(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)))
            file.write("\n")
    print(f"pin table: {len(rows)} rows for {sum(len(bits) for bits in groups.values())} pins, "
          f"outline {width} x {height} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
