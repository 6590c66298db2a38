#!/usr/bin/env python3
"""Functional patch with new registers, for a layout built from the first netlist.

Release 1.2's patch search. It matches nets by simulated function as
scripts/eco_cones.py does, and reuses its netlist reader and simulation, but
also takes registers that only the ECO netlist has and output ports whose
function changed. A new register is added with its ECO name, so that the
proof pairs it, and its data and clock inputs are copied from the ECO netlist
like any other cone. A flop that only the release netlist has (one that the
patched RTL no longer reads) is listed for removal.

    eco2_cones.py --release REL.v --eco ECO.v --layout FINAL.v --lef L.lef ... --liberty C.lib ... --out patch.json

patch.json and the Tcl lists hold the cells to add (new registers among them),
the flops to remove, the register and macro pins to move and the output ports
to drive anew.
"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import TIE, Netlist, Signatures, endpoints, escape, fail, function_of, read_lef_pins, \
    read_liberty_functions, read_witnesses, reference, register_name  # noqa: E402


def write_patched(path, out, netlist, cells, moves, port_moves, nets_of, removed=(), names=None):
    """The release netlist with the new cells, the changed pins moved and the changed ports driven anew.
    A port's old driver keeps its cell, on a net of its own, and the sweep of the layout takes it out."""
    text = open(path).read()
    # The header ends at the first instance, whether its pins start on its own line (synthesis) or not
    # (a netlist that this script or eco_cones.py wrote).
    first = None
    for match in re.finditer(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            first = match
            break
    if first is None:
        fail(f"{path}: no instance found")
    header = text[:first.start()]
    moved = {(move["cell"], move["pin"]): nets_of(move["from"]) for move in moves}
    renamed = {move["port"]: f"eco2_old_{re.sub(r'[^A-Za-z0-9_]', '_', move['port'])}" for move in port_moves}
    lines = [header.rstrip("\n")]
    for cell in cells:
        lines.append(f"  wire {escape(cell['net'])};")
    for wire in renamed.values():
        lines.append(f"  wire {wire};")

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

    entries = []
    for name, (master, connections) in netlist.cells.items():
        if name in removed:
            continue
        outputs = {pin for pin, net in connections.items() if netlist.driver.get(net) == (name, pin)}
        connections = dict(connections)
        for pin in connections:
            if (name, pin) in moved:
                connections[pin] = moved[(name, pin)]
            elif connections[pin] in renamed and netlist.driver.get(connections[pin]) == (name, pin):
                connections[pin] = renamed[connections[pin]]
        entries.append((name, master, connections, outputs))
    for cell in cells:
        connections = {pin: nets_of(source) for pin, source in cell["inputs"].items()}
        connections[cell["output"]] = cell["net"]
        entries.append((cell["name"], cell["master"], connections, {cell["output"]}))

    # Logic that fed only a removed register drives nothing now, and some of it still reads the removed
    # register's output. It is swept here, as the layout stage sweeps it, so that no net is left without
    # a source. Registers, macros and cells without outputs stay.
    kept = set(netlist.registers.values())
    used_outside = set(netlist.assigns.values()) | set(netlist.assigns) | set(renamed.values())
    used_outside |= {nets_of(move["from"]) for move in port_moves}
    used_outside |= {port for port, kind in netlist.ports.items() if kind != "input"}
    swept = 0
    while True:
        loads = defaultdict(int)
        for name, master, connections, outputs in entries:
            for pin, net in connections.items():
                if pin not in outputs:
                    loads[net] += 1
        live = []
        for entry in entries:
            name, master, connections, outputs = entry
            dead = (outputs and name not in kept and not master.startswith("fakeram")
                    and all(loads[connections[pin]] == 0 and connections[pin] not in used_outside
                            for pin in outputs))
            if dead:
                swept += 1
            else:
                live.append(entry)
        if len(live) == len(entries):
            break
        entries = live
    for name, master, connections, outputs in entries:
        lines.append(instance(master, (names or {}).get(name, name), connections))
    if swept:
        print(f"eco2_cones: {swept} cells that drive nothing left out of the patched netlist")
    for left, right in netlist.assigns.items():
        if left in renamed:
            continue
        lines.append(f"  assign {escape(left)} = {escape(right)};")
    for move in port_moves:
        lines.append(f"  assign {escape(move['port'])} = {reference(nets_of(move['from']))};")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist that the routed layout implements")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--witness", action="append", default=[], help="JSON list of input values, one dict a difference")
    parser.add_argument("--distrust", action="append", default=[],
                        help="JSON list of ECO cells that the proof suspected; their nets are copied, never matched")
    parser.add_argument("--patched", help="write the release netlist with the patch applied, for the proof")
    parser.add_argument("--tcl", help="write the patch as Tcl lists for the layout script")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    release = Netlist(arguments.release, directions)
    eco = Netlist(arguments.eco, directions)
    layout = Netlist(arguments.layout, directions)
    print(f"eco2_cones: release {len(release.cells)} cells, ECO {len(eco.cells)} cells, layout {len(layout.cells)} cells")

    overrides, witnesses = read_witnesses(arguments.witness, release)
    if witnesses:
        print(f"eco2_cones: {witnesses} patterns from earlier differences")
    signatures = Signatures(directions, read_liberty_functions(arguments.liberty), overrides=overrides)
    release_memo = {}
    eco_memo = {}
    release_points = endpoints(release, directions)
    eco_points = endpoints(eco, directions)

    # New and removed registers
    new_registers = sorted(set(eco.registers) - set(release.registers))
    gone = sorted(set(release.registers) - set(eco.registers))
    for register in gone:
        full = release.registers[register]
        if not release.cells[full][0].startswith("DFF") or full not in layout.cells:
            fail(f"register {register} of the release is not in the ECO netlist, and only a flop of the layout may go")
    for register, pin in sorted(set(eco_points) - set(release_points)):
        if register not in new_registers:
            fail(f"endpoint {register}/{pin} is new on a register that the release has")
    for register, pin in sorted(set(release_points) - set(eco_points)):
        if register not in gone:
            fail(f"endpoint {register}/{pin} is not in the ECO netlist")
        del release_points[(register, pin)]
    for register in new_registers:
        master = eco.cells[eco.registers[register]][0]
        if not master.startswith("DFF"):
            fail(f"new register {register} is a {master}; only flops are added")

    # A register whose synthesized kind changed (its reset value, say) keeps its cell and takes the ECO's
    # name, so that the proof and sign-off pair it by name.
    renamed = {release.registers[register]: eco.registers[register] for register in sorted(set(release.registers) & set(eco.registers))
               if release.registers[register] != eco.registers[register]}

    # Release nets that a removed register reaches through logic. An endpoint that reads one changes, and
    # none of them is reused by the patch, or the layout would keep logic that reads a flop it removes.
    def reach(netlist, registers):
        aliases = defaultdict(list)
        for left, right in netlist.assigns.items():
            aliases[right].append(left)
        driven = defaultdict(list)
        for net, (name, pin) in netlist.driver.items():
            if name:
                driven[name].append(net)
        found = set()
        pending = [net for register in registers for net in driven[netlist.registers[register]]]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            pending.extend(aliases[net])
            for name, _ in netlist.loads.get(net, []):
                if not netlist.sequential(netlist.cells[name][0]):
                    pending.extend(driven[name])
        return found

    tainted = reach(release, gone)

    # An endpoint that a new register reaches through logic changes too, even where random patterns
    # rarely show it (a register read behind an address decode, say).
    fresh = reach(eco, new_registers)

    changed = []
    for point in sorted(release_points):
        if release_points[point] in tainted or release.resolve(release_points[point]) in tainted \
                or eco_points[point] in fresh or eco.resolve(eco_points[point]) in fresh \
                or signatures.of(release, release_memo, release_points[point]) != signatures.of(eco, eco_memo, eco_points[point]):
            changed.append(point)
    print(f"eco2_cones: {len(changed)} of {len(release_points)} endpoints changed, {len(new_registers)} registers added, "
          f"{len(gone)} removed, {len(renamed)} renamed")

    # Release nets by signature that the layout still has, through their driver there
    existing = {}
    layout_memo = {}
    flipped = 0
    for net, value in release_memo.items():
        if value is None or value in existing or value in (0, signatures.mask):
            continue
        net = release.resolve(net)
        if net not in release.driver or net in tainted:
            continue
        name, pin = release.driver[net]
        if name == "":
            existing[value] = {"port": pin}
        elif name in layout.cells:
            function = function_of(release.cells[name][0])
            if function in TIE:
                continue
            if function_of(layout.cells[name][0]) == function and pin in layout.cells[name][1] \
                    and signatures.of(layout, layout_memo, layout.cells[name][1][pin]) == value:
                existing[value] = {"cell": name, "pin": pin}
            else:
                flipped += 1
    print(f"eco2_cones: {len(existing)} release nets reused; {flipped} not, whose cell differs in the layout")

    cells = []
    made = {}
    counts = defaultdict(int)

    # New registers first, so that a cone through one of them ends at its output
    register_cells = {}
    for index, register in enumerate(new_registers):
        full = eco.registers[register]
        master, connections = eco.cells[full]
        outputs = [pin for pin in connections if directions[master].get(pin) == "OUTPUT"]
        if len(outputs) != 1:
            fail(f"new register {register} has outputs {outputs}")
        net = f"{arguments.prefix}register_{index}_{outputs[0]}"
        made[signatures.of(eco, eco_memo, connections[outputs[0]])] = {"new": net}
        cell = {"name": full, "master": master, "output": outputs[0], "net": net, "inputs": {}, "register": True}
        register_cells[register] = cell
        cells.append(cell)

    def constant(bit):
        value = signatures.mask if bit == "1" else 0
        if value not in made:
            new_name = f"{arguments.prefix}tie{bit}"
            master = "TIEHIx1_ASAP7_75t_R" if bit == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if bit == "1" else "L"
            made[value] = {"new": f"{new_name}_{pin}"}
            cells.append({"name": new_name, "master": master, "output": pin, "net": f"{new_name}_{pin}", "inputs": {}})
        return made[value]

    # Nets around the cells that the proof suspected are copied from the ECO netlist, so that a release net
    # or a copy that simulation could not tell apart from them is not taken in their place.
    distrusted = set()
    for path in arguments.distrust:
        for name in json.load(open(path)):
            if name in eco.cells:
                distrusted |= {eco.resolve(net) for net in eco.cells[name][1].values()}
    if distrusted:
        print(f"eco2_cones: {len(distrusted)} ECO nets around suspected cells are copied, never matched")
    copied = {}

    def source(net):
        net = eco.resolve(net)
        value = eco_memo[net] if net in eco_memo else signatures.of(eco, eco_memo, net)
        careful = net in distrusted
        if careful and net in copied:
            return copied[net]
        if not careful and value in existing:
            return existing[value]
        if not careful and value in made:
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
            # A net around a suspected cell that a new register drives is that register's output, which
            # the signature lookup above skips for such nets.
            if register_name(name) in register_cells:
                return {"new": register_cells[register_name(name)]["net"]}
            full = release.registers.get(register_name(name))
            if full is None or full not in layout.cells:
                fail(f"register {register_name(name)} is not in the layout")
            return {"cell": full, "pin": pin}
        if function == "BUF":
            found = source(connections["A"])
            if careful:
                copied[net] = found
            else:
                made[value] = found
            return found
        inputs = {p: source(n) for p, n in connections.items() if directions[master].get(p) == "INPUT"}
        if not careful and value in made:
            return made[value]
        new_name = f"{arguments.prefix}{counts['all']}"
        counts["all"] += 1
        new_net = f"{new_name}_{pin}"
        if careful:
            copied[net] = {"new": new_net}
        else:
            made[value] = {"new": new_net}
        cells.append({"name": new_name, "master": master, "output": pin, "net": new_net, "inputs": inputs})
        counts[function] += 1
        return {"new": new_net}

    for register in new_registers:
        full = eco.registers[register]
        master, connections = eco.cells[full]
        cell = register_cells[register]
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                cell["inputs"][pin] = source(net)
        clock = cell["inputs"].get("CLK", {})
        if "new" in clock:
            fail(f"new register {register} takes its clock from new logic")

    moves = []
    port_moves = []
    for register, pin in changed:
        if register == "":
            port_moves.append({"port": pin, "from": source(eco_points[(register, pin)])})
            continue
        full = release.registers[register]
        if full not in layout.cells:
            fail(f"endpoint {full} is not in the layout")
        moves.append({"cell": full, "pin": pin, "from": source(eco_points[(register, pin)])})

    by_unit = defaultdict(int)
    for register, pin in changed:
        by_unit[register.split(".")[0] if register else "ports"] += 1
    new_by_unit = defaultdict(int)
    for register in new_registers:
        new_by_unit[register.split(".")[0]] += 1
    print("eco2_cones: changed endpoints by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
    print("eco2_cones: registers added by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(new_by_unit.items())))
    print(f"eco2_cones: {len(cells)} cells to add, {len(new_registers)} of them registers: "
          + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()) if k != "all"))
    with open(arguments.out, "w") as handle:
        json.dump({"changed": [f"{r}/{p}" for r, p in changed], "registers": new_registers, "removed": gone, "renamed": renamed, "cells": cells,
                   "moves": moves, "ports": port_moves}, handle, indent=1)
    print(f"eco2_cones: wrote {arguments.out}")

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
            handle.write("# Functional patch written by scripts/eco2_cones.py\n")
            handle.write("set eco_cells {\n")
            for cell in cells:
                inputs = " ".join(f"{{{pin} {ref(source)}}}" for pin, source in cell["inputs"].items())
                handle.write(f"    {{{item(cell['name'])} {cell['master']} {cell['output']} {item(cell['net'])} {{{inputs}}}}}\n")
            handle.write("}\nset eco_registers {\n")
            for register in new_registers:
                handle.write(f"    {item(eco.registers[register])}\n")
            handle.write("}\nset eco_renamed_registers {\n")
            for old_name, new_name in renamed.items():
                handle.write(f"    {{{item(old_name)} {item(new_name)}}}\n")
            handle.write("}\nset eco_removed_registers {\n")
            for register in gone:
                handle.write(f"    {item(release.registers[register])}\n")
            handle.write("}\nset eco_moves {\n")
            for move in moves:
                handle.write(f"    {{{item(move['cell'])} {move['pin']} {ref(move['from'])}}}\n")
            handle.write("}\nset eco_port_moves {\n")
            for move in port_moves:
                handle.write(f"    {{{item(move['port'])} {ref(move['from'])}}}\n")
            handle.write("}\n")
        print(f"eco2_cones: wrote {arguments.tcl}")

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
        write_patched(arguments.release, arguments.patched, release, cells, moves, port_moves, nets_of,
                      {release.registers[register] for register in gone}, renamed)
        print(f"eco2_cones: wrote {arguments.patched}")


if __name__ == "__main__":
    main()
