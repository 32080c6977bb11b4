#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# NETLIST
# Yosys writes a flat netlist of cell instances with named connections. A bit
# is (name, index), with index None for a scalar. Escaped names keep their
# brackets, so \a[3] is the scalar "a[3]" and a[3] is bit 3 of the vector a.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]:{},]")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def literal_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [("1'b1" if number >> bit & 1 else "1'b0", None) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, top, directions):
        self.directions = directions
        self.widths = {}
        self.ports = {}
        self.cells = {}
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read(), flags=re.S)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                module = statement.split()[1].split("(")[0]
            elif keyword == "endmodule":
                module = None
            elif module != top:
                continue
            elif keyword in ("input", "output", "inout", "wire", "reg"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                sys.exit(f"eco_cones: {path}: assign statements are not handled: {statement}")
            else:
                self.instance(statement)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if self.direction(master, pin) == "OUTPUT":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def declare(self, keyword, statement):
        tokens = TOKEN.findall(statement)[1:]
        msb = lsb = None
        if tokens and tokens[0] == "[":
            msb, lsb = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = identifier(token)
            self.widths[name] = (msb, lsb)
            if keyword in ("input", "output"):
                self.ports[name] = keyword

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self, text):
        tokens = TOKEN.findall(text)
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            if "'" in token:
                bits.extend(literal_bits(token))
                continue
            name = identifier(token)
            if position < len(tokens) and tokens[position] == "[":
                msb = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    lsb = int(tokens[position + 3])
                    position += 5
                else:
                    lsb = msb
                    position += 3
                step = -1 if msb >= lsb else 1
                bits.extend((name, index) for index in range(msb, lsb + step, step))
            else:
                bits.extend(self.bits(name))
        return bits

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: cannot read statement: {statement[:200]}")
        master, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for pin, text in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            bits = self.expression(text)
            if len(bits) == 1:
                pins[pin] = bits
            else:
                # A bus pin: the first bit of the expression is the highest.
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = [bit]
        self.cells[name] = (master, pins)

    def direction(self, master, pin):
        if master not in self.directions:
            sys.exit(f"eco_cones: no LEF for {master}")
        pins = self.directions[master]["pins"]
        if pin not in pins:
            sys.exit(f"eco_cones: {master} has no pin {pin}")
        return pins[pin]

    def is_leaf_cell(self, master):
        info = self.directions[master]
        return info["block"] or "CLK" in info["pins"]


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"pins": {}, "block": False}
            elif master and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                masters[master]["block"] = True
            elif master and words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = "INPUT"
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
            elif master and words[0] == "END":
                if len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == master:
                    master = None
    return masters


# CONE SIGNATURES
# A signature names a bit's logic up to its leaves: register and macro outputs
# by instance and pin, ports by name, constants by value. Gates count by their
# function alone, so drive strength and flavour do not matter, and buffers
# are passed through.
FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?f?)?_ASAP7_75t_(R|L|SL|SRAM)$")


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def fanin(netlist, bit):
    if bit[0].startswith("1'b") or bit not in netlist.drivers:
        return []
    name, pin = netlist.drivers[bit]
    master, pins = netlist.cells[name]
    if netlist.is_leaf_cell(master):
        return []
    return [pins[input_pin][0] for input_pin in sorted(pins) if netlist.direction(master, input_pin) != "OUTPUT"]


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = fanin(self.netlist, current)
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compose(current, inputs)
            stack.pop()
        return self.memo[bit]

    def compose(self, bit, inputs):
        netlist = self.netlist
        if bit[0].startswith("1'b"):
            return bit[0]
        if bit not in netlist.drivers:
            if netlist.ports.get(bit[0]) == "input":
                return "port " + bit_name(bit)
            return "undriven " + bit_name(bit)
        name, pin = netlist.drivers[bit]
        master, pins = netlist.cells[name]
        if netlist.is_leaf_cell(master):
            return f"leaf {name}/{pin}"
        kind = function(master)
        if kind == "BUF":
            return self.memo[inputs[0]]
        input_pins = [input_pin for input_pin in sorted(pins) if netlist.direction(master, input_pin) != "OUTPUT"]
        text = f"{kind}.{pin}(" + ",".join(f"{p}={self.memo[b]}" for p, b in zip(input_pins, inputs)) + ")"
        return hashlib.sha1(text.encode()).hexdigest()


# SIMULATION
# Yosys's mapping can restructure cones that the patch does not touch, so a
# cone that differs in structure is simulated on random values of its leaves.
# Both netlists give a leaf of one name the same values.
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def of(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = fanin(self.netlist, current)
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.evaluate(current, inputs)
            stack.pop()
        return self.memo[bit]

    def evaluate(self, bit, inputs):
        netlist = self.netlist
        if bit[0].startswith("1'b"):
            return MASK if bit[0] == "1'b1" else 0
        if bit not in netlist.drivers:
            return leaf_value("port " + bit_name(bit))
        name, pin = netlist.drivers[bit]
        master, pins = netlist.cells[name]
        if netlist.is_leaf_cell(master):
            return leaf_value(f"leaf {name}/{pin}")
        if (master, pin) not in self.functions:
            sys.exit(f"eco_cones: no function for {master}/{pin}")
        input_pins = [input_pin for input_pin in sorted(pins) if netlist.direction(master, input_pin) != "OUTPUT"]
        values = dict(zip(input_pins, (self.memo[item] for item in inputs)))
        return eval(self.functions[(master, pin)], {}, values) & MASK


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


# ENDPOINTS
# Every input of a register or macro but its clock, and every output port.
def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf_cell(master):
            continue
        for pin, bits in pins.items():
            if pin.lower() not in ("clk", "clock") and netlist.direction(master, pin) != "OUTPUT":
                points[f"{name}/{pin}"] = bits[0]
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(port):
                points["port " + bit_name(bit)] = bit
    return points


# CONE
# The gates between a register input and its leaves, in the patched netlist.
def cone(netlist, bit):
    gates = []
    leaves = set()
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current[0].startswith("1'b"):
            sys.exit(f"eco_cones: a constant {current[0]} in a cone needs a tie cell")
        if current not in netlist.drivers:
            leaves.add(current)
            continue
        name, pin = netlist.drivers[current]
        master, pins = netlist.cells[name]
        if netlist.is_leaf_cell(master):
            leaves.add(current)
            continue
        if name not in gates:
            gates.append(name)
        for input_pin, bits in pins.items():
            if netlist.direction(master, input_pin) != "OUTPUT":
                stack.append(bits[0])
    return gates, leaves


# TCL OUTPUT
# Instance names take the database's form, with escaped brackets. Nets and
# cells of the copied cones are named after the patched netlist's, behind the
# ECO's prefix, which the route stage reads to tell the new nets.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def net_name(prefix, bit):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", "_" + bit_name(bit)).rstrip("_")


def cell_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", "_" + name).rstrip("_")


def leaf_record(netlist, bit):
    if bit not in netlist.drivers:
        return f"port {{{database_name(bit_name(bit))}}}"
    name, pin = netlist.drivers[bit]
    return f"pin {{{database_name(name)}}} {pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", args.prefix):
        sys.exit(f"eco_cones: prefix {args.prefix} is not a plain name")

    directions = read_lefs(args.lef)
    functions = read_functions(args.liberty)
    release = Netlist(args.release, args.top, directions)
    patched = Netlist(args.patched, args.top, directions)

    # COMPARISON
    release_points = endpoints(release)
    patched_points = endpoints(patched)
    release_signatures = Signatures(release)
    patched_signatures = Signatures(patched)
    release_simulation = Simulation(release, functions)
    patched_simulation = Simulation(patched, functions)
    changed = []
    added = []
    restructured = []
    for point, bit in sorted(patched_points.items()):
        if point not in release_points:
            added.append(point)
        elif patched_signatures.of(bit) != release_signatures.of(release_points[point]):
            if patched_simulation.of(bit) == release_simulation.of(release_points[point]):
                restructured.append(point)
            else:
                changed.append(point)
    removed = sorted(set(release_points) - set(patched_points))

    # Only register inputs are patched. A changed port or macro input, or a
    # register that the patch removes, needs a patch of another kind.
    for point in changed + added:
        name = point.split("/")[0]
        if point.startswith("port ") or patched.directions[patched.cells[name][0]]["block"]:
            sys.exit(f"eco_cones: {point} changed, which is not a register input")
    if removed:
        sys.exit(f"eco_cones: endpoints removed: {' '.join(removed)}")

    new_registers = sorted({point.split("/")[0] for point in added})
    for name in new_registers:
        if set(patched.cells[name][1]) - {"CLK", "D", "QN"}:
            sys.exit(f"eco_cones: new register {name} is a {patched.cells[name][0]} with pins other than CLK, D and QN")

    # PATCH
    lines = []
    report = [f"endpoints release {len(release_points)} patched {len(patched_points)}",
              f"changed {len(changed)} new {len(added)} removed {len(removed)}",
              f"restructured but equal on {PATTERNS} random patterns {len(restructured)}", ""]
    registers = []
    cells = {}
    leaves = {}
    for point in changed + added:
        name, pin = point.split("/")
        bit = patched_points[point]
        gates, cone_leaves = cone(patched, bit)
        kind = "new" if point in added else "changed"
        registers.append((name, kind, patched.cells[name][0], pin, bit))
        for gate in gates:
            cells[gate] = patched.cells[gate]
        for leaf in cone_leaves:
            leaves[leaf] = leaf_record(patched, leaf)
        report.append(f"{kind:8s} {point}: {len(gates)} gates, {len(cone_leaves)} leaves")
        for leaf in sorted(cone_leaves):
            report.append(f"           leaf {leaves[leaf]}")

    for leaf, record in leaves.items():
        if record.startswith("pin "):
            name = patched.drivers[leaf][0]
            if name not in release.cells and name not in new_registers:
                sys.exit(f"eco_cones: leaf {name} is in neither the release nor the new registers")

    lines.append("set eco_registers {")
    for name, kind, master, pin, bit in registers:
        clock = bit_name(patched.cells[name][1]["CLK"][0])
        lines.append(f"    {{{{{database_name(name)}}} {kind} {master} {pin} {net_name(args.prefix, bit)} {clock}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_leaves {")
    for leaf, record in sorted(leaves.items(), key=lambda item: net_name(args.prefix, item[0])):
        lines.append(f"    {net_name(args.prefix, leaf)} {{{record}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_cells {")
    for name, (master, pins) in sorted(cells.items()):
        connections = " ".join(f"{pin} {net_name(args.prefix, bits[0])}" for pin, bits in sorted(pins.items()))
        lines.append(f"    {{{cell_name(args.prefix, name)} {master} {{{connections}}}}}")
    lines.append("}")

    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    report += ["", f"cells to copy {len(cells)}, leaves {len(leaves)}, new registers {len(new_registers)}"]
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
