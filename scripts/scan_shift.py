#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain of the scan description."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PASS_LINE = "SCAN SHIFT PASS"


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(1)


def read_description(path):
    chains = {}
    flops = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 8:
                chain = int(words[1])
                chains[chain] = {
                    "group": int(words[2]),
                    "clock": words[3],
                    "scan_in": words[4],
                    "scan_out": words[5],
                    "length": int(words[6]),
                    "output_inverted": int(words[7]),
                }
            elif words[0] == "flop" and len(words) == 5:
                flops.setdefault(int(words[1]), []).append((int(words[2]), words[3], int(words[4])))
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        fail(f"{path}: no chain")
    for chain, info in chains.items():
        members = sorted(flops.get(chain, []))
        if [position for position, _, _ in members] != list(range(info["length"])):
            fail(f"chain {chain}: flop positions do not run 0 to {info['length'] - 1}")
        info["flops"] = members
    return chains


def module_headers(path):
    """Module names, port order and directions of a cell model file."""
    text = open(path).read()
    headers = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, ports, body = match.group(1), match.group(3) or "", match.group(4)
        order = [port.strip() for port in ports.split(",") if port.strip()]
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        headers[name] = (order, directions)
    return headers


def lef_stub(lef_paths, name):
    """An empty module for a macro, from its LEF pins."""
    for path in lef_paths:
        text = open(path).read()
        match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
        if not match:
            continue
        buses = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
            body = pin.group(2)
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            direction = direction.group(1).lower() if direction else "input"
            bit = re.match(r"(\w+)\[(\d+)\]$", pin.group(1))
            base, index = (bit.group(1), int(bit.group(2))) if bit else (pin.group(1), None)
            low, high, _ = buses.get(base, (index, index, direction))
            if index is not None:
                low, high = min(low, index), max(high, index)
            buses[base] = (low, high, direction)
        lines = [f"module {name} ({', '.join(buses)});"]
        for base, (low, high, direction) in buses.items():
            width = f" [{high}:{low}]" if high is not None else ""
            lines.append(f"  {direction}{width} {base};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"
    return None


def netlist_top(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
        for name in declaration.group(5).split(","):
            ports[name.strip()] = (declaration.group(1), width)
    cell_types = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M))
    cell_types -= {"input", "output", "inout", "wire", "assign", "reg"}
    return ports, cell_types


def escaped(name):
    return "\\" + name + " "


def write_testbench(path, top, ports, chains, seed, stagger_ns):
    rng = random.Random(seed)
    longest = max(info["length"] for info in chains.values())
    shifts = 2 * longest + 4
    patterns = {chain: [rng.randint(0, 1) for _ in range(shifts)] for chain in chains}
    groups = sorted({info["group"] for info in chains.values()})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f" [{width - 1}:0]" if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind}{vector} {escaped(name)};")
        connections.append(f"    .{escaped(name)}({escaped(name)})")
    for required in ["scan_en", "test_mode", "scan_in", "scan_out"] + [f"shift_clk{g}" for g in groups]:
        if required not in ports:
            fail(f"the netlist has no port {required}")
    lines.append("  integer errors;")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  reg [{shifts - 1}:0] pattern{chain} = {shifts}'b{bits};")

    # Start state
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            lines.append(f"    {escaped(name)} = {width}'d0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    lines.append("  end")

    # One shift process a group, staggered like the tester's clocks
    for group in groups:
        members = [chain for chain in sorted(chains) if chains[chain]["group"] == group]
        clock = chains[members[0]]["clock"]
        lines.append(f"  initial begin : shift_group{group}")
        lines.append("    integer shift;")
        lines.append(f"    #({10.0 + group * stagger_ns:.3f});")
        lines.append(f"    for (shift = 1; shift <= {shifts}; shift = shift + 1) begin")
        for chain in members:
            lines.append(f"      {chains[chain]['scan_in']} = pattern{chain}[shift - 1];")
        lines.append(f"      #1.0 {clock} = 1'b1;")
        lines.append(f"      #2.5 {clock} = 1'b0;")
        lines.append("      #1.0;")
        for chain in members:
            info = chains[chain]
            length = info["length"]
            lines.append(f"      if (shift >= {length} && {info['scan_out']} !== "
                         f"(pattern{chain}[shift - {length}] ^ 1'b{info['output_inverted']})) begin")
            lines.append("        errors = errors + 1;")
            lines.append(f"        if (errors < 20) $display(\"chain {chain}: scan_out wrong after shift %0d\", shift);")
            lines.append("      end")
        lines.append("      #0.5;")
        lines.append("    end")
        lines.append("  end")

    # Every flop against the description once the shifting ends
    finish = 10.0 + (shifts + 2) * 5.0 + len(groups) * stagger_ns
    lines.append("  initial begin : final_state")
    lines.append(f"    #({finish:.3f});")
    for chain in sorted(chains):
        for position, flop, inverted in chains[chain]["flops"]:
            bit_index = shifts - 1 - position
            expected = f"~(pattern{chain}[{bit_index}] ^ 1'b{inverted})"
            lines.append(f"    if (dut.{escaped(flop)}.QN !== {expected}) begin")
            lines.append("      errors = errors + 1;")
            lines.append(f"      if (errors < 40) $display(\"chain {chain} position {position}: %s holds a wrong bit\", "
                         f"\"{flop}\");")
            lines.append("    end")
    checked = sum(info["length"] for info in chains.values())
    lines.append(f"    $display(\"scan_shift: {len(chains)} chains, {checked} flops, {shifts} shifts, %0d errors\", errors);")
    lines.append(f"    if (errors == 0) $display(\"{PASS_LINE}\");")
    lines.append("    else $error(\"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--top", default="flc")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--lef", action="append", default=[], help="LEF for empty macro models")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stagger-ns", type=float, default=1.25)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {filelist}, {top} and {workdir} (default $SCAN_SIMULATOR)")
    arguments = parser.parse_args()

    if not arguments.simulator:
        fail("no simulator command (--simulator or SCAN_SIMULATOR)")
    for path in [arguments.netlist, arguments.chains] + arguments.model + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    arguments.workdir = os.path.abspath(arguments.workdir)
    os.makedirs(arguments.workdir, exist_ok=True)

    chains = read_description(arguments.chains)
    ports, cell_types = netlist_top(arguments.netlist, arguments.top)

    # Cell models
    # The kit ships models for RVT cells only. Other flavours get a wrapper
    # around the RVT model, so that the kit's files are still read in place.
    model_paths = [os.path.join(CELL_MODELS, name) for name in KIT_MODEL_FILES]
    for path in model_paths:
        if not os.path.isfile(path):
            fail(f"missing cell models {path}")
    defined = {}
    for path in model_paths + arguments.model:
        defined.update(module_headers(path))
    extra = []
    for cell in sorted(cell_types - set(defined)):
        flavour = re.match(r"(.*_ASAP7_75t_)(L|SL)$", cell)
        twin = flavour.group(1) + "R" if flavour else None
        if twin in defined:
            order, directions = defined[twin]
            lines = [f"module {cell} ({', '.join(order)});"]
            lines += [f"  {directions[port]} {port};" for port in order]
            lines.append(f"  {twin} u_rvt ({', '.join(f'.{port}({port})' for port in order)});")
            lines.append("endmodule")
            extra.append("\n".join(lines) + "\n")
            continue
        stub = lef_stub(arguments.lef, cell)
        if stub is None:
            fail(f"no model for cell {cell}")
        extra.append(stub)
    extra_path = os.path.join(arguments.workdir, "scan_shift_cells.v")
    with open(extra_path, "w") as stream:
        stream.write("// Flavour wrappers and empty macros for the scan shift simulation\n")
        stream.writelines(extra)

    testbench = os.path.join(arguments.workdir, "scan_shift_tb.v")
    shifts = write_testbench(testbench, arguments.top, ports, chains, arguments.seed, arguments.stagger_ns)
    filelist = os.path.join(arguments.workdir, "scan_shift.f")
    with open(filelist, "w") as stream:
        for path in model_paths + arguments.model + [extra_path, os.path.abspath(arguments.netlist), testbench]:
            stream.write(os.path.abspath(path) + "\n")

    command = arguments.simulator.format(filelist=filelist, top="scan_shift_tb", workdir=arguments.workdir)
    print(f"scan_shift: {len(chains)} chains, {shifts} shifts, seed {arguments.seed}")
    result = subprocess.run(shlex.split(command), cwd=arguments.workdir, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.workdir, "scan_shift.log"), "w") as stream:
        stream.write(output)
    for line in output.splitlines():
        if line.startswith("scan_shift:") or "chain " in line:
            print(line)
    if result.returncode != 0 or PASS_LINE not in output:
        fail(f"simulator exit {result.returncode}, log in {arguments.workdir}/scan_shift.log")
    print("PASS")


if __name__ == "__main__":
    main()
