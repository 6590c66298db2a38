#!/usr/bin/env python3
"""Functional patch from two synthesized netlists, for a layout built from the first.

Every net of both netlists gets a signature from a bit-parallel simulation of
its cells' Liberty functions over the same random values of the register
outputs, ports, macro outputs and constants. Synthesis restructures logic far
from a change, so the nets are matched by function, not by structure. An
endpoint (an input of a register, clock gate or macro, or an output port)
whose signature differs between the release and the ECO netlist has changed.
Its new cone is copied from the ECO netlist down to the first nets whose
function the release netlist has too, on a cell that the routed layout still
drives. A match by simulation can be wrong where two functions differ only on
rare inputs, so the patched netlist must be proved equal to the ECO netlist
afterwards; half of the patterns are biased towards 0 or 1 so that wide
compares hit their equal case.

    eco_cones.py --release REL.v --eco ECO.v --layout FINAL.v --lef L.lef ... --liberty C.lib ... --out patch.json

patch.json lists the cells to add, the nets that they make, and the endpoint
pins to move onto the new nets. The layout script applies it.
"""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DFFL|ASYNC)")
TIE = {"TIELOx1": 0, "TIEHIx1": 1}


def fail(message):
    sys.exit(f"eco_cones: FAIL {message}")


def function_of(master):
    """AND2x2_ASAP7_75t_L -> AND2, BUFx24_ASAP7_75t_R -> BUF"""
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)
    return re.sub(r"x(p?\d+)(f)?$", "", base)


def register_name(name):
    """Register names lose the synthesis suffix that names the flop kind."""
    return name.split("$", 1)[0]


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    """Flat gate-level netlist, one module, as the synthesis and the layout tool write it."""

    def __init__(self, path, directions):
        text = open(path).read()
        match = re.search(r"^module\s+flc\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"{path}: no module flc")
        body = match.group(1)
        self.ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.cells = {}
        self.assigns = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.assigns[self.net(left)] = self.net(right)
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in instance.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", pins, re.S):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = self.net(bit)
                elif net:
                    connections[pin] = self.net(net)
            if master not in directions:
                fail(f"{path}: no LEF for cell {master} ({name})")
            self.cells[name] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: cell {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if self.sequential(master):
                self.registers[register_name(name)] = name

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
            text = re.sub(r"\s+\[", "[", text)
        if re.fullmatch(r"1'b[01]|1'h[01]", text):
            return "CONST" + text[-1]
        return text

    @staticmethod
    def sequential(master):
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def resolve(self, net):
        seen = 0
        while net in self.assigns:
            net = self.assigns[net]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {net}")
        return net


def read_liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            following = text[match.end():]
            stop = re.search(r"\bcell\s*\(", following)
            body = following[:stop.start()] if stop else following
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                functions.setdefault(cell, {})[pin] = function
    return functions


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), text, "eval")


class Signatures:
    """Simulated value of every net over one set of random patterns, as one integer of WIDTH bits."""

    WIDTH = 4096

    def __init__(self, directions, functions, seed=1, overrides=None):
        self.overrides = overrides or {}
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.mask = (1 << self.WIDTH) - 1
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            uniform = self.random.getrandbits(self.WIDTH // 2)
            quarter = self.WIDTH // 4
            low = self.random.getrandbits(quarter) & self.random.getrandbits(quarter) & self.random.getrandbits(quarter) & self.random.getrandbits(quarter)
            high = ~(self.random.getrandbits(quarter) & self.random.getrandbits(quarter) & self.random.getrandbits(quarter) & self.random.getrandbits(quarter)) & ((1 << quarter) - 1)
            value = uniform | (low << (self.WIDTH // 2)) | (high << (3 * quarter))
            for bit, level in self.overrides.get(key, ()):
                value = value | (1 << bit) if level else value & ~(1 << bit)
            self.leaves[key] = value
        return self.leaves[key]

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f"no Liberty function for {master}/{pin}")
            self.compiled[key] = compile_function(function)
        scope = dict(values)
        scope["MASK"] = self.mask
        return eval(self.compiled[key], {}, scope) & self.mask

    def of(self, netlist, memo, net):
        net = netlist.resolve(net)
        if net in memo:
            if memo[net] is None:
                fail(f"combinational loop through {net}")
            return memo[net]
        memo[net] = None
        if net.startswith("CONST"):
            value = self.mask if net[-1] == "1" else 0
        elif net not in netlist.driver:
            value = self.leaf(("undriven", net))
        else:
            name, pin = netlist.driver[net]
            if name == "":
                value = self.leaf(("port", pin))
            else:
                master, connections = netlist.cells[name]
                function = function_of(master)
                if function in TIE:
                    value = self.mask if TIE[function] else 0
                elif netlist.sequential(master):
                    value = self.leaf(("register", register_name(name), pin))
                else:
                    inputs = {p: self.of(netlist, memo, n) for p, n in connections.items()
                              if self.directions[master].get(p) == "INPUT"}
                    value = self.evaluate(master, pin, inputs)
        memo[net] = value
        return value


def endpoints(netlist, directions):
    """Inputs of registers, clock gates and macros (clocks aside), and output ports."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.sequential(master):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT" and pin not in ("CLK", "clk"):
                points[(register_name(name), pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("", port)] = port
    return points


def read_witnesses(paths, netlist):
    """Input values under which the two netlists were seen to differ, as overrides of the first patterns.
    A register's value is that of its QN output, the only one that these flops have. A difference names
    only the inputs of its own cone, so each one fills several patterns, with the other inputs random in
    each, to show the endpoints that differ under the same condition."""
    by_type = defaultdict(list)
    for name, (master, _) in netlist.cells.items():
        if master.startswith("fakeram"):
            by_type[master].append(name)
    witnesses = []
    for path in paths:
        witnesses += json.load(open(path))
    room = 3 * Signatures.WIDTH // 4
    witnesses = witnesses[-room:]
    copies = max(1, min(16, room // max(1, len(witnesses))))
    overrides = defaultdict(list)
    for index, witness in enumerate(witnesses):
        for leaf, level in witness.items():
            if leaf.startswith("$box.cell:"):
                master, pin = leaf[len("$box.cell:"):].split(".", 1)
                keys = [("register", name, pin) for name in by_type.get(master, [])]
            elif leaf.endswith(":q"):
                keys = [("register", register_name(leaf[:-2]), "QN")]
            elif leaf in netlist.ports:
                keys = [("port", leaf)]
            else:
                instance, _, pin = leaf.rpartition(".")
                keys = [("register", instance, pin)]
            for key in keys:
                for copy in range(copies):
                    overrides[key].append((index * copies + copy, level))
    return overrides, len(witnesses) * copies


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def reference(net):
    return "1'b" + net[-1] if net.startswith("CONST") else escape(net)


def write_patched(path, out, netlist, cells, moves, nets_of):
    """The release netlist with the new cells, and the changed endpoints moved onto the new nets."""
    text = open(path).read()
    first = re.search(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$", text, re.M)
    header = text[:first.start()] if first else ""
    moved = {(move["cell"], move["pin"]): nets_of(move["from"]) for move in moves}
    lines = [header.rstrip("\n")]
    for cell in cells:
        lines.append(f"  wire {escape(cell['net'])};")

    def instance(master, name, connections):
        buses = defaultdict(dict)
        pins = []
        for pin, net in connections.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match and master.startswith("fakeram"):
                buses[match.group(1)][int(match.group(2))] = net
            else:
                pins.append(f".{pin}({reference(net)})")
        for bus, bits in buses.items():
            items = [reference(bits[index]) for index in sorted(bits, reverse=True)]
            pins.append(f".{bus}({{ {', '.join(items)} }})")
        return f"  {master} {escape(name)} ({', '.join(pins)});"

    for name, (master, connections) in netlist.cells.items():
        connections = dict(connections)
        for pin in connections:
            if (name, pin) in moved:
                connections[pin] = moved[(name, pin)]
        lines.append(instance(master, name, connections))
    for cell in cells:
        connections = {pin: nets_of(source) for pin, source in cell["inputs"].items()}
        connections[cell["output"]] = cell["net"]
        lines.append(instance(cell["master"], cell["name"], connections))
    for left, right in netlist.assigns.items():
        lines.append(f"  assign {escape(left)} = {escape(right)};")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--witness", action="append", default=[], help="JSON list of input values, one dict a difference")
    parser.add_argument("--patched", help="write the release netlist with the patch applied, for the proof")
    parser.add_argument("--tcl", help="write the patch as Tcl lists for the layout script")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    release = Netlist(arguments.release, directions)
    eco = Netlist(arguments.eco, directions)
    layout = Netlist(arguments.layout, directions)
    print(f"eco_cones: release {len(release.cells)} cells, ECO {len(eco.cells)} cells, layout {len(layout.cells)} cells")

    overrides, witnesses = read_witnesses(arguments.witness, release)
    if witnesses:
        print(f"eco_cones: {witnesses} patterns from earlier differences")
    signatures = Signatures(directions, read_liberty_functions(arguments.liberty), overrides=overrides)
    release_memo = {}
    eco_memo = {}
    release_points = endpoints(release, directions)
    eco_points = endpoints(eco, directions)
    added = sorted(set(eco_points) - set(release_points))
    removed = sorted(set(release_points) - set(eco_points))
    if added or removed:
        fail(f"endpoints differ: added {added[:10]}, removed {removed[:10]}")

    changed = []
    for point in sorted(release_points):
        if signatures.of(release, release_memo, release_points[point]) != signatures.of(eco, eco_memo, eco_points[point]):
            changed.append(point)
    print(f"eco_cones: {len(changed)} of {len(release_points)} endpoints changed")

    # Release nets by signature that the layout still has, through their driver there
    existing = {}
    layout_memo = {}
    flipped = 0
    for net, value in release_memo.items():
        if value is None or value in existing or value in (0, signatures.mask):
            continue
        net = release.resolve(net)
        if net not in release.driver:
            continue
        name, pin = release.driver[net]
        if name == "":
            existing[value] = {"port": pin}
        elif name in layout.cells:
            function = function_of(release.cells[name][0])
            if function in TIE:
                continue
            # The layout's repair can keep a cell's name and flip its net's polarity (an inverter put
            # before it and its loads moved), so the cell's output must have the same function in the layout.
            if function_of(layout.cells[name][0]) == function and pin in layout.cells[name][1] \
                    and signatures.of(layout, layout_memo, layout.cells[name][1][pin]) == value:
                existing[value] = {"cell": name, "pin": pin}
            else:
                flipped += 1
    print(f"eco_cones: {len(existing)} release nets reused; {flipped} not, whose cell differs in the layout")

    # Copy the new cones
    cells = []
    made = {}
    counts = defaultdict(int)

    def source(net):
        net = eco.resolve(net)
        value = eco_memo[net] if net in eco_memo else signatures.of(eco, eco_memo, net)
        if value in existing:
            return existing[value]
        if value in made:
            return made[value]
        if net.startswith("CONST"):
            return constant(net[-1])
        if net not in eco.driver:
            fail(f"ECO net {net} has no driver")
        name, pin = eco.driver[net]
        if name == "":
            return {"port": pin}
        master, connections = eco.cells[name]
        function = function_of(master)
        if function in TIE:
            return constant(str(TIE[function]))
        if eco.sequential(master):
            full = release.registers.get(register_name(name))
            if full is None or full not in layout.cells:
                fail(f"register {register_name(name)} is not in the layout")
            return {"cell": full, "pin": pin}
        if function == "BUF":
            made[value] = source(connections["A"])
            return made[value]
        # A net may have the value of one of its own inputs, so the inputs come first.
        inputs = {p: source(n) for p, n in connections.items() if directions[master].get(p) == "INPUT"}
        if value in made:
            return made[value]
        new_name = f"{arguments.prefix}{counts['all']}"
        counts["all"] += 1
        new_net = f"{new_name}_{pin}"
        made[value] = {"new": new_net}
        cells.append({"name": new_name, "master": master, "output": pin, "net": new_net, "inputs": inputs})
        counts[function] += 1
        return made[value]


    def constant(bit):
        value = signatures.mask if bit == "1" else 0
        if value not in made:
            new_name = f"{arguments.prefix}tie{bit}"
            master = "TIEHIx1_ASAP7_75t_R" if bit == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if bit == "1" else "L"
            made[value] = {"new": f"{new_name}_{pin}"}
            cells.append({"name": new_name, "master": master, "output": pin, "net": f"{new_name}_{pin}", "inputs": {}})
        return made[value]

    moves = []
    for register, pin in changed:
        if register == "":
            fail(f"output port {pin} changed; the patch moves register, clock gate and macro inputs only")
        full = release.registers[register]
        if full not in layout.cells:
            fail(f"endpoint {full} is not in the layout")
        moves.append({"cell": full, "pin": pin, "from": source(eco_points[(register, pin)])})

    by_unit = defaultdict(int)
    for register, pin in changed:
        by_unit[register.split(".")[0]] += 1
    print("eco_cones: changed endpoints by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
    print(f"eco_cones: {len(cells)} cells to add: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()) if k != "all"))
    with open(arguments.out, "w") as handle:
        json.dump({"changed": [f"{r}/{p}" for r, p in changed], "cells": cells, "moves": moves}, handle, indent=1)
    print(f"eco_cones: wrote {arguments.out}")

    if arguments.tcl:
        def item(text):
            return "{" + text + "}"

        def ref(source):
            if "new" in source:
                return f"new {item(source['new'])}"
            if "port" in source:
                return f"port {item(source['port'])}"
            return f"cell {item(source['cell'])} {source['pin']}"

        with open(arguments.tcl, "w") as handle:
            handle.write("# Functional patch written by scripts/eco_cones.py\n")
            handle.write("set eco_cells {\n")
            for cell in cells:
                inputs = " ".join(f"{{{pin} {ref(source)}}}" for pin, source in cell["inputs"].items())
                handle.write(f"    {{{item(cell['name'])} {cell['master']} {cell['output']} {item(cell['net'])} {{{inputs}}}}}\n")
            handle.write("}\nset eco_moves {\n")
            for move in moves:
                handle.write(f"    {{{item(move['cell'])} {move['pin']} {ref(move['from'])}}}\n")
            handle.write("}\n")
        print(f"eco_cones: wrote {arguments.tcl}")

    if arguments.patched:
        def nets_of(source):
            if "new" in source:
                return source["new"]
            if "port" in source:
                return source["port"]
            name = source["cell"]
            if name not in release.cells:
                name = release.registers[register_name(name)]
            return release.cells[name][1][source["pin"]]
        write_patched(arguments.release, arguments.patched, release, cells, moves, nets_of)
        print(f"eco_cones: wrote {arguments.patched}")


if __name__ == "__main__":
    main()
