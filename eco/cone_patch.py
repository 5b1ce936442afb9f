#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

# We pair the two netlists by simulation. Every register output, macro output and input port gets the
# same random words in both, every net gets the word that its logic computes, and a register, macro
# pin or output port whose input word differs between them is changed. The changed inputs take their
# cones from the new netlist, walked back only as far as a net whose word some routed net already
# carries. Routed cells that then drive nothing are dead. Words are only evidence: the equivalence
# check of the patched netlist against the new RTL is the proof.

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "comb", "widths": {}}
            if re.search(r'\bff\s*\(', body):
                cell["kind"] = "ff"
            elif re.search(r'\blatch\s*\(', body):
                cell["kind"] = "latch"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            buses = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                buses[bus.group(1)] = (bus.start(), bus.start() + len(bus_body))
                if direction:
                    target = cell["inputs"] if direction.group(1) == "input" else None
                    if target is not None:
                        target.append(bus.group(1))
                    else:
                        cell["outputs"][bus.group(1)] = None
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                if any(start <= pin.start() < end for start, end in buses.values()):
                    continue
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace:index + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ZERO", "ONES"})
    code = compile(expression.strip(), function, "eval")
    return names, code


def smt_function(function):
    """A Liberty function as an SMT-LIB term over its pin names."""
    text = function.replace(" ", "")
    position = 0
    levels = [("+|", "or"), ("^", "xor"), ("*&", "and")]

    def parse(level):
        nonlocal position
        if level == len(levels):
            return parse_factor()
        symbols, operator = levels[level]
        terms = [parse(level + 1)]
        while position < len(text) and text[position] in symbols:
            position += 1
            terms.append(parse(level + 1))
        return terms[0] if len(terms) == 1 else f"({operator} " + " ".join(terms) + ")"

    def parse_factor():
        nonlocal position
        if text[position] == "!":
            position += 1
            return "(not " + parse_factor() + ")"
        if text[position] == "(":
            position += 1
            term = parse(0)
            position += 1
            return term
        match = re.match(r"[A-Za-z_]\w*|[01]", text[position:])
        position += len(match.group(0))
        return {"0": "false", "1": "true"}.get(match.group(0), "{" + match.group(0) + "}")

    return parse(0)


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            # The layout database keeps the brackets of an escaped name escaped, apart from bus bits.
            yield ("id", re.sub(r"([\[\]])", r"\\\1", escaped))
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        stream = list(tokens(open(path).read()))
        position = 0

        def expect(value):
            nonlocal position
            if stream[position][1] != value:
                raise ValueError(f"{path}: expected {value}, found {stream[position][1]}")
            position += 1

        def range_at():
            nonlocal position
            if stream[position][1] != "[":
                return None
            high = int(stream[position + 1][1])
            low = int(stream[position + 3][1])
            position += 5
            return (high, low)

        def net_bits():
            nonlocal position
            kind, value = stream[position]
            if value == "{":
                position += 1
                bits = []
                while stream[position][1] != "}":
                    bits.extend(net_bits())
                    if stream[position][1] == ",":
                        position += 1
                position += 1
                return bits
            if kind == "const":
                position += 1
                size, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0]]
                number = int(digits[1:].replace("_", ""), base)
                return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(size)))]
            position += 1
            if stream[position][1] == "[":
                index = int(stream[position + 1][1])
                if stream[position + 2][1] == ":":
                    high, low = index, int(stream[position + 3][1])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{value}[{index}]"]
            if value in self.widths and self.widths[value] is not None:
                high, low = self.widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        while position < len(stream):
            kind, value = stream[position]
            if value == "module":
                position += 2
                while stream[position][1] != ";":
                    position += 1
                position += 1
            elif value in ("input", "output", "inout", "wire"):
                position += 1
                width = range_at()
                while True:
                    name = stream[position][1]
                    position += 1
                    self.widths[name] = width
                    if value != "wire":
                        self.ports[name] = value
                    if stream[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                left = net_bits()
                expect("=")
                right = net_bits()
                expect(";")
                self.assigns.extend(zip(left, right))
            elif value == "endmodule":
                position += 1
            elif kind == "id":
                master = value
                name = stream[position + 1][1]
                position += 2
                expect("(")
                connections = {}
                while stream[position][1] != ")":
                    expect(".")
                    pin = stream[position][1]
                    position += 1
                    expect("(")
                    bits = [] if stream[position][1] == ")" else net_bits()
                    expect(")")
                    connections[pin] = bits
                    if stream[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, connections)
            else:
                raise ValueError(f"{path}: unexpected {value}")

        # Bits of each pin, and the driver and loads of each net
        self.pin_bits = {}
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            library_cell = cells.get(master)
            for pin, bits in connections.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_name = pin if width == 1 and library_cell and pin in library_cell["outputs"] or \
                        width == 1 and library_cell and pin in library_cell["inputs"] else f"{pin}[{width - 1 - offset}]"
                    self.pin_bits[(name, pin_name)] = net
                    if library_cell is None:
                        raise ValueError(f"{path}: no Liberty for {master}")
                    if pin in library_cell["outputs"]:
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        for port, direction in self.ports.items():
            for net in self.port_bits(port):
                if direction == "input":
                    self.driver[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def port_bits(self, port):
        width = self.widths[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


# Simulation

def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.words = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            needed = self.needs(current)
            missing = [item for item in needed if item not in self.words]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop near {current}")
                continue
            self.words[current] = self.compute(current)
            stack.pop()
        return self.words[net]

    def needs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "assign":
            return [driver[1]]
        name, pin = driver
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        if cell["kind"] != "comb" or self.cells[master]["outputs"].get(pin) is None:
            return []
        names, _ = self.function(master, pin)
        return [self.netlist.pin_bits[(name, input_pin)] for input_pin in names if (name, input_pin) in self.netlist.pin_bits]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]["outputs"][pin])
        return self.compiled[key]

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return leaf_word(f"undriven {net}")
        if driver[0] == "port":
            if net in self.constants:
                return MASK if self.constants[net] else 0
            return leaf_word(f"port {net}")
        if driver[0] == "assign":
            return self.words[driver[1]]
        name, pin = driver
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        function = cell["outputs"].get(pin)
        if cell["kind"] == "ff" and function in ("IQN",):
            return leaf_word(f"register {name}") ^ MASK
        if cell["kind"] != "comb" or function is None:
            return leaf_word(f"register {name}" if cell["kind"] == "ff" else f"pin {name} {pin}")
        names, code = self.function(master, pin)
        values = {"ZERO": 0, "ONES": MASK}
        for input_pin in names:
            values[input_pin] = self.words[self.netlist.pin_bits[(name, input_pin)]]
        return eval(code, {}, values) & MASK


class Prover:
    """Proves pairs of nets equal with an SMT solver, over the same leaves as the words."""

    def __init__(self, netlists, cells, constants, timeout_ms):
        self.netlists = netlists
        self.cells = cells
        self.constants = constants
        self.timeout_ms = timeout_ms
        self.terms = {}

    def leaf(self, netlist, net):
        driver = netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return None
        if driver is None:
            return f"undriven {net}"
        if driver[0] == "port":
            return None if net in self.constants else f"port {net}"
        if driver[0] == "assign":
            return None
        name, pin = driver
        master, _ = netlist.instances[name]
        cell = self.cells[master]
        if cell["kind"] == "comb" and cell["outputs"].get(pin) is not None:
            return None
        return f"register {name}" if cell["kind"] == "ff" else f"pin {name} {pin}"

    def define(self, tag, net, lines, leaves):
        netlist = self.netlists[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.terms:
                stack.pop()
                continue
            symbol = "|" + f"{tag} {current}".replace("\\", "") + "|"
            if current in ("1'b0", "1'b1"):
                self.terms[key] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            leaf = self.leaf(netlist, current)
            if leaf is not None:
                name = "|" + leaf.replace("|", "_").replace("\\", "") + "|"
                if name not in leaves:
                    leaves.add(name)
                    lines.append(f"(declare-const {name} Bool)")
                function = None
                if driver is not None and driver[0] not in ("port", "assign"):
                    function = self.cells[netlist.instances[driver[0]][0]]["outputs"].get(driver[1])
                self.terms[key] = f"(not {name})" if function == "IQN" else name
                stack.pop()
                continue
            if driver[0] == "port":
                self.terms[key] = "true" if self.constants[current] else "false"
                stack.pop()
                continue
            if driver[0] == "assign":
                if (tag, driver[1]) not in self.terms:
                    stack.append(driver[1])
                    continue
                self.terms[key] = self.terms[(tag, driver[1])]
                stack.pop()
                continue
            name, pin = driver
            master, _ = netlist.instances[name]
            function = self.cells[master]["outputs"][pin]
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            inputs = {item: netlist.pin_bits[(name, item)] for item in names if (name, item) in netlist.pin_bits}
            missing = [item for item in inputs.values() if (tag, item) not in self.terms]
            if missing:
                stack.extend(missing)
                continue
            term = smt_function(function)
            for item, input_net in inputs.items():
                term = term.replace("{" + item + "}", self.terms[(tag, input_net)])
            lines.append(f"(define-fun {symbol} () Bool {term})")
            self.terms[key] = symbol
            stack.pop()
        return self.terms[(tag, net)]

    def equal(self, pairs):
        """For each ((tag, net), (tag, net)), whether the solver proves the two nets equal."""
        if not pairs:
            return []
        self.terms = {}
        lines = ["(set-logic QF_UF)", f"(set-option :timeout {self.timeout_ms})"]
        leaves = set()
        checks = []
        for (left_tag, left_net), (right_tag, right_net) in pairs:
            left = self.define(left_tag, left_net, lines, leaves)
            right = self.define(right_tag, right_net, lines, leaves)
            checks.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        script = "\n".join(lines + checks) + "\n"
        result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise SystemExit(f"the solver answered {len(answers)} of {len(pairs)} checks: {result.stderr[-400:]}")
        return [answer == "unsat" for answer in answers]


def logic_levels(netlist, cells):
    """Cells between each net and the registers, macros and ports before it, buffers included."""
    levels = {}

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                levels[current] = 0
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] not in levels:
                    stack.append(driver[1])
                    continue
                levels[current] = levels[driver[1]]
                stack.pop()
                continue
            name, pin = driver
            master, _ = netlist.instances[name]
            cell = cells[master]
            if cell["kind"] != "comb" or cell["outputs"].get(pin) is None:
                levels[current] = 0
                stack.pop()
                continue
            inputs = [netlist.pin_bits[(name, input_pin)] for input_pin in cell["inputs"] if (name, input_pin) in netlist.pin_bits]
            missing = [item for item in inputs if item not in levels]
            if missing:
                stack.extend(missing)
                continue
            levels[current] = 1 + max([levels[item] for item in inputs] or [0])
            stack.pop()
        return levels[net]
    return level


# Patch

SEQUENTIAL = ("ff", "latch", "icg")


def sinks(netlist, cells):
    """Inputs of registers, clock gates and macros, and output ports."""
    result = {}
    for (name, pin), net in netlist.pin_bits.items():
        master, _ = netlist.instances[name]
        cell = cells[master]
        if (cell["kind"] in SEQUENTIAL or not master.startswith("sg13g2_")) and pin.split("[")[0] in cell["inputs"]:
            result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            for net in netlist.port_bits(port):
                result[("port", net)] = net
    return result


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate|dlyb|antenna)", master) is not None


def tcl_value(value):
    """Nested dicts and lists as a Tcl value, every word in braces so that names keep their backslashes."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--zero", action="append", default=[], help="input port held at 0, as scan_en")
    parser.add_argument("--skip-port", action="append", default=[], help="output port that layout rewires, as scan_out")
    parser.add_argument("--changed", help="file of register inputs (INSTANCE/PIN) to patch even where the words agree")
    parser.add_argument("--level-margin", type=int, default=None,
                        help="take no routed net with more logic levels behind it than the new net has, plus this")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--proof-timeout", type=int, default=20000, help="milliseconds for each proof")
    parser.add_argument("--fanout-buffer", default="sg13g2_buf_2")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as a Tcl dict, for the layout script")
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    new = Netlist(arguments.new, cells)
    routed = Netlist(arguments.routed, cells)
    constants = {}
    for port in arguments.zero:
        for netlist in (new, routed):
            if port in netlist.ports:
                for net in netlist.port_bits(port):
                    constants[net] = 0
    new_simulation = Simulation(new, cells, constants)
    routed_simulation = Simulation(routed, cells, constants)

    # Changed inputs
    new_sinks = sinks(new, cells)
    routed_sinks = sinks(routed, cells)
    changed = []
    alike = []
    added_registers = []
    skipped = {net for port in arguments.skip_port for net in new.port_bits(port)}
    forced = set()
    if arguments.changed:
        for line in open(arguments.changed):
            line = line.split("#")[0].strip()
            if line:
                name, pin = line.rsplit("/", 1)
                forced.add((re.sub(r"(?<!\\)([\[\]])", r"\\\1", name), pin))
    for item in forced:
        if item not in new_sinks or item not in routed_sinks:
            raise SystemExit(f"{item[0]}/{item[1]} is not a register input of both netlists")
    for key, net in sorted(new_sinks.items()):
        name, pin = key
        if name == "port" and pin in skipped:
            continue
        if key in forced:
            changed.append(key)
            continue
        if key not in routed_sinks:
            if name != "port" and name not in routed.instances:
                if name not in added_registers:
                    added_registers.append(name)
                changed.append(key)
                continue
            raise SystemExit(f"{name}/{pin} is in the new netlist only")
        if new_simulation.word(net) != routed_simulation.word(routed_sinks[key]):
            changed.append(key)
        else:
            alike.append(key)

    # Inputs whose words agree are proved equal, since a difference can hide where random words
    # never go: a read of ID at address 0, or a carry through 20 bits. What is not proved changes.
    prover = Prover({"new": new, "routed": routed}, cells, constants, arguments.proof_timeout)
    answers = prover.equal([(("new", new_sinks[key]), ("routed", routed_sinks[key])) for key in alike])
    unproved = [key for key, answer in zip(alike, answers) if not answer]
    print(f"inputs that the words tell apart: {len(changed)}, proved alike: {len(alike) - len(unproved)}, "
          f"not proved: {len(unproved)} ({' '.join(f'{name}/{pin}' for name, pin in unproved[:8])})")
    changed = sorted(changed + unproved)
    for key in routed_sinks:
        name = key[0]
        if name != "port" and name not in new.instances and cells[routed.instances[name][0]]["kind"] in SEQUENTIAL \
                and not re.match(r"sg13g2_(dlygate|buf)", routed.instances[name][0]):
            raise SystemExit(f"register {name} is in the routed netlist only")

    # Nets between a changed input and the cell that drives it alone, through buffers. Such a cell
    # may be rewired, and its nets then carry the new function, so none of them stands for a new net.
    volatile = set()
    for key in changed:
        if key[0] == "port" or key not in routed_sinks:
            continue
        net = routed_sinks[key]
        while len(routed.loads.get(net, [])) == 1:
            volatile.add(net)
            driver = routed.driver.get(net)
            if driver is None or driver[0] in ("port", "assign") or not is_buffer(routed.instances[driver[0]][0]):
                break
            net = routed.pin_bits[(driver[0], "A")]

    # Routed nets by word, buffers and delay cells last. Clock nets never stand for a new net, nor
    # do input ports, which reach the logic through their port buffers.
    clock_nets = {net for (name, pin), net in routed.pin_bits.items() if pin in ("CLK", "GATE_CLK", "CLK_N")}
    routed_level = logic_levels(routed, cells)
    new_level = logic_levels(new, cells)
    by_word = {}
    for net in routed.driver:
        driver = routed.driver[net]
        if net in clock_nets or net in volatile or net.startswith("1'b") or driver[0] == "port":
            continue
        word = routed_simulation.word(net)
        rank = 1 if driver[0] not in ("port", "assign") and is_buffer(routed.instances[driver[0]][0]) else 0
        by_word.setdefault(word, []).append((routed_level(net), rank, net))
    for candidates in by_word.values():
        candidates.sort()

    def routed_twin(net, word, banned):
        """The routed net for a new one: the fewest levels, then no buffer, then by name."""
        candidates = [item for item in by_word.get(word, []) if (net, item[2]) not in banned]
        if not candidates:
            return None
        if arguments.level_margin is not None:
            candidates = [item for item in candidates if item[0] <= new_level(net) + arguments.level_margin]
            if not candidates:
                return None
        return candidates[0][2]

    # A word that is nearly constant says little, since two different decodes of a wide address
    # can both be 0 in every random pattern. Such nets are built anew from the new netlist.
    def informative(word):
        ones = bin(word).count("1")
        return WIDTH // 256 <= ones <= WIDTH - WIDTH // 256

    def build_patch(banned, banned_moves):
        # Cones of the changed inputs, down to nets that the routed netlist has
        mapped = {}
        patch_cells = {}
        new_nets = []

        def map_net(net):
            if net in mapped:
                return mapped[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapped:
                    stack.pop()
                    continue
                word = new_simulation.word(current)
                driver = new.driver.get(current)
                if current.startswith("1'b") or driver is not None and driver[0] not in ("port", "assign") \
                        and new.instances[driver[0]][0].startswith("sg13g2_tie"):
                    mapped[current] = {"const": 1 if word else 0}
                    stack.pop()
                    continue
                twin = routed_twin(current, word, banned) if informative(word) else None
                if twin is not None:
                    mapped[current] = {"routed": twin}
                    stack.pop()
                    continue
                driver = new.driver.get(current)
                if driver is None or driver[0] == "port":
                    raise SystemExit(f"net {current} has no routed twin and no driving cell")
                if driver[0] == "assign":
                    source = driver[1]
                    if source not in mapped:
                        stack.append(source)
                        continue
                    mapped[current] = mapped[source]
                    stack.pop()
                    continue
                name, pin = driver
                master, _ = new.instances[name]
                if cells[master]["kind"] in SEQUENTIAL and name in added_registers:
                    net_name = f"{arguments.prefix}n{len(new_nets)}"
                    new_nets.append(net_name)
                    mapped[current] = {"new": net_name}
                    stack.pop()
                    continue
                if cells[master]["kind"] != "comb":
                    raise SystemExit(f"net {current} from {master} {name} has no routed twin")
                inputs = [new.pin_bits[(name, input_pin)] for input_pin in cells[master]["inputs"] if (name, input_pin) in new.pin_bits]
                missing = [item for item in inputs if item not in mapped]
                if missing:
                    stack.extend(missing)
                    continue
                if name not in patch_cells:
                    patch_cells[name] = {"name": f"{arguments.prefix}{len(patch_cells)}", "master": master, "pins": {}}
                for input_pin in cells[master]["inputs"]:
                    if (name, input_pin) in new.pin_bits:
                        patch_cells[name]["pins"][input_pin] = mapped[new.pin_bits[(name, input_pin)]]
                for output_pin in cells[master]["outputs"]:
                    output_net = new.pin_bits.get((name, output_pin))
                    if output_net is not None and output_net not in mapped:
                        net_name = f"{arguments.prefix}n{len(new_nets)}"
                        new_nets.append(net_name)
                        mapped[output_net] = {"new": net_name}
                        patch_cells[name]["pins"][output_pin] = {"new": net_name}
                stack.pop()
            return mapped[net]

        # A changed input whose new driver is a cell of the same kind as its routed driver, and whose routed
        # driver feeds nothing else, keeps that cell: only the pins whose nets differ are moved.
        def routed_driver_cell(net):
            driver = routed.driver.get(net)
            while driver is not None and driver[0] not in ("port", "assign") and is_buffer(routed.instances[driver[0]][0]):
                if len(routed.loads.get(net, [])) != 1:
                    return None
                net = routed.pin_bits[(driver[0], "A")]
                driver = routed.driver.get(net)
            if driver is None or driver[0] in ("port", "assign") or len(routed.loads.get(net, [])) != 1:
                return None
            return driver

        def kind_of(master):
            return re.sub(r"_\d+$", "", master)

        rewire = []
        rewired_sinks = set()
        for key in changed:
            name, pin = key
            if name == "port" or name in added_registers:
                continue
            new_driver = new.driver.get(new_sinks[key])
            old_driver = routed_driver_cell(routed_sinks[key])
            if new_driver is None or new_driver[0] in ("port", "assign") or old_driver is None:
                continue
            new_master = new.instances[new_driver[0]][0]
            old_master = routed.instances[old_driver[0]][0]
            if kind_of(new_master) != kind_of(old_master) or cells[new_master]["kind"] != "comb" or new_driver[1] != old_driver[1]:
                continue
            pins = [input_pin for input_pin in cells[new_master]["inputs"] if (new_driver[0], input_pin) in new.pin_bits]
            targets = {input_pin: map_net(new.pin_bits[(new_driver[0], input_pin)]) for input_pin in pins}
            for input_pin in pins:
                current = routed.pin_bits.get((old_driver[0], input_pin))
                if targets[input_pin] != {"routed": current}:
                    rewire.append({"inst": old_driver[0], "pin": input_pin, "net": targets[input_pin], "old": current})
            rewired_sinks.add(key)

        reconnect = []
        for key in changed:
            name, pin = key
            if key in rewired_sinks:
                continue
            target = map_net(new_sinks[key])
            if name in added_registers:
                continue
            if name == "port":
                reconnect.append({"port": pin, "net": target})
            else:
                reconnect.append({"inst": name, "pin": pin, "net": target, "old": routed_sinks[key]})

        registers = []
        for name in added_registers:
            master, _ = new.instances[name]
            pins = {}
            for pin in cells[master]["inputs"] + list(cells[master]["outputs"]):
                if (name, pin) in new.pin_bits:
                    pins[pin] = map_net(new.pin_bits[(name, pin)]) if pin in cells[master]["inputs"] else mapped.get(new.pin_bits[(name, pin)])
            like = None
            prefix = name.split("[")[0]
            for other, (other_master, _) in sorted(routed.instances.items()):
                if other.split("[")[0] != prefix or cells[other_master]["kind"] != "ff":
                    continue
                if all(routed_simulation.word(routed.pin_bits[(other, pin)]) == new_simulation.word(new.pin_bits[(name, pin)])
                       for pin in ("CLK", "RESET_B") if (name, pin) in new.pin_bits):
                    like = other
                    break
            if like is None:
                raise SystemExit(f"no routed register like {name} shares its clock and reset")
            registers.append({"name": name, "master": master, "pins": pins, "like": like})

        # Fan-out. A routed net keeps its own live loads and takes the patch's pins on it. Where that
        # passes the limit, pins move to another routed net with the same word and room to spare.
        references = []
        for cell in patch_cells.values():
            for pin, reference in cell["pins"].items():
                if reference and "routed" in reference and pin in cells[cell["master"]]["inputs"]:
                    cell["pins"][pin] = dict(reference)
                    references.append(cell["pins"][pin])
        for item in rewire + reconnect:
            if "routed" in item["net"]:
                item["net"] = dict(item["net"])
                references.append(item["net"])
        for register in registers:
            for pin, reference in register["pins"].items():
                if reference and "routed" in reference and pin not in ("CLK", "RESET_B"):
                    register["pins"][pin] = dict(reference)
                    references.append(register["pins"][pin])
        leaving = {}
        for item in rewire + reconnect:
            if "old" in item and item["old"]:
                leaving[item["old"]] = leaving.get(item["old"], 0) + 1
        load_count = {}
        for reference in references:
            load_count[reference["routed"]] = load_count.get(reference["routed"], 0) + 1

        def loads_of(net):
            return len(routed.loads.get(net, [])) - leaving.get(net, 0) + load_count.get(net, 0)

        crowded = []
        moves = []
        for reference in references:
            net = reference["routed"]
            if loads_of(net) <= arguments.max_fanout:
                continue
            word = routed_simulation.word(net)
            for _, _, twin in by_word.get(word, []):
                if twin != net and (net, twin) not in banned_moves and loads_of(twin) < arguments.max_fanout:
                    reference["routed"] = twin
                    moves.append((net, twin))
                    load_count[net] -= 1
                    load_count[twin] = load_count.get(twin, 0) + 1
                    break
            else:
                crowded.append(net)

        # A net that has no such twin gives the patch's pins to buffers of its own, up to the limit each.
        for net in sorted(set(crowded)):
            moving = [reference for reference in references if reference.get("routed") == net]
            # A net already at the limit gets a copy of its driving cell, on the same inputs, rather
            # than one load more.
            own = loads_of(net) - len(moving)
            driver = routed.driver.get(net)
            clone = None
            if own >= arguments.max_fanout and driver is not None and driver[0] not in ("port", "assign"):
                master = routed.instances[driver[0]][0]
                inputs = {pin: routed.pin_bits[(driver[0], pin)] for pin in cells[master]["inputs"]
                          if (driver[0], pin) in routed.pin_bits}
                if cells[master]["kind"] == "comb" and all(loads_of(item) < arguments.max_fanout for item in inputs.values()):
                    clone = (master, driver[1], inputs)
            for start in range(0, len(moving), arguments.max_fanout):
                buffer_net = f"{arguments.prefix}n{len(new_nets)}"
                new_nets.append(buffer_net)
                name = f"{arguments.prefix}fanout_{len(patch_cells)}"
                if clone is not None:
                    master, output, inputs = clone
                    pins = {pin: {"routed": item} for pin, item in inputs.items()}
                    pins[output] = {"new": buffer_net}
                    for item in inputs.values():
                        load_count[item] = load_count.get(item, 0) + 1
                else:
                    master = arguments.fanout_buffer
                    pins = {"A": {"routed": net}, "X": {"new": buffer_net}}
                patch_cells[name] = {"name": name, "master": master, "pins": pins}
                for reference in moving[start:start + arguments.max_fanout]:
                    del reference["routed"]
                    reference["new"] = buffer_net

        return (mapped, patch_cells, new_nets, rewire, rewired_sinks, reconnect, registers, references, crowded, moves)

    # Every routed net that stands for a new one is proved equal to it, and so is every copy of a
    # routed net that takes some of its loads. A pair that the solver does not prove is banned, and the
    # patch is built again until all of its pairs stand.
    proved = set()
    banned = set()
    banned_moves = set()
    for attempt in range(1, 11):
        (mapped, patch_cells, new_nets, rewire, rewired_sinks, reconnect, registers, references, crowded,
         moves) = build_patch(banned, banned_moves)
        pairs = []
        for new_net, reference in mapped.items():
            if "routed" not in reference:
                continue
            leaf = prover.leaf(new, new_net)
            if leaf is not None and leaf == prover.leaf(routed, reference["routed"]):
                continue
            pairs.append((("new", new_net), ("routed", reference["routed"])))
        pairs += [(("routed", net), ("routed", twin)) for net, twin in moves]
        pairs = [pair for pair in dict.fromkeys(pairs) if pair not in proved]
        answers = prover.equal(pairs)
        failed = [pair for pair, answer in zip(pairs, answers) if not answer]
        proved.update(pair for pair, answer in zip(pairs, answers) if answer)
        print(f"proof round {attempt}: {len(pairs)} pairs, {len(failed)} not proved")
        if not failed:
            break
        for left, right in failed:
            if left[0] == "new":
                banned.add((left[1], right[1]))
            else:
                banned_moves.add((left[1], right[1]))
    else:
        raise SystemExit("pairs still unproved after 10 rounds")

    # Dead routed cells: nothing alive reads any of their outputs
    cut = {(item["inst"], item["pin"]) for item in reconnect if "inst" in item}
    cut |= {("port", item["port"]) for item in reconnect if "port" in item}
    moved = {(item["inst"], item["pin"]): item["net"] for item in rewire}
    alive_nets = set()
    frontier = []
    for (name, pin), net in routed.pin_bits.items():
        master, _ = routed.instances[name]
        cell = cells[master]
        if pin.split("[")[0] not in cell["inputs"] or (name, pin) in cut:
            continue
        if cell["kind"] in SEQUENTIAL or not master.startswith("sg13g2_"):
            frontier.append(net)
    for port, direction in routed.ports.items():
        if direction == "output":
            for net in routed.port_bits(port):
                if ("port", net) not in cut:
                    frontier.append(net)
    for item in list(patch_cells.values()) + registers + reconnect + rewire:
        references = item["pins"].values() if "pins" in item else [item["net"]]
        for reference in references:
            if reference and "routed" in reference:
                frontier.append(reference["routed"])
    while frontier:
        net = frontier.pop()
        if net in alive_nets:
            continue
        alive_nets.add(net)
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            frontier.append(driver[1])
            continue
        name, _ = driver
        master, connections = routed.instances[name]
        if cells[master]["kind"] == "comb":
            for input_pin in cells[master]["inputs"]:
                if (name, input_pin) in moved:
                    if "routed" in moved[(name, input_pin)]:
                        frontier.append(moved[(name, input_pin)]["routed"])
                elif (name, input_pin) in routed.pin_bits:
                    frontier.append(routed.pin_bits[(name, input_pin)])
    dead = []
    for name, (master, connections) in routed.instances.items():
        cell = cells[master]
        if cell["kind"] != "comb" or not master.startswith("sg13g2_") or not cell["outputs"]:
            continue
        outputs = [routed.pin_bits[(name, pin)] for pin in cell["outputs"] if (name, pin) in routed.pin_bits]
        if outputs and not any(net in alive_nets for net in outputs):
            dead.append(name)
    # Antenna diodes on nets that lose every driver go with them
    dead_nets = {routed.pin_bits[(name, pin)] for name in dead for pin in cells[routed.instances[name][0]]["outputs"]
                 if (name, pin) in routed.pin_bits}
    diodes = [name for name, (master, _) in routed.instances.items()
              if master.startswith("sg13g2_antenna") and any(net in dead_nets for net in _.get("A", []))]

    patch = {
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "registers": registers,
        "cells": list(patch_cells.values()),
        "nets": new_nets,
        "reconnect": reconnect,
        "rewire": rewire,
        "remove": sorted(dead + diodes),
        "dead_nets": sorted(dead_nets),
        "crowded": sorted(set(crowded)),
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Written by eco/cone_patch.py\n")
            handle.write(f"set patch {tcl_value(patch)}\n")
    masters = {}
    for item in patch_cells.values():
        masters[item["master"]] = masters.get(item["master"], 0) + 1
    print(f"changed inputs {len(changed)}, new registers {len(registers)}, patch cells {len(patch_cells)}, "
          f"new nets {len(new_nets)}, reconnected pins {len(reconnect)}, rewired pins {len(rewire)} on {len(rewired_sinks)} "
          f"kept drivers, dead cells {len(dead)}, diodes {len(diodes)}")
    print("patch cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print(f"routed nets past the fan-out limit: {len(set(crowded))}: " + " ".join(sorted(set(crowded))))
    print("changed registers: " + " ".join(sorted({name.split('[')[0] for name, _ in changed})))


if __name__ == "__main__":
    sys.exit(main())
