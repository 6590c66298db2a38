# Writes the hand-off scan description: chains traced in the final netlist, with the test modes' pin settings

import argparse
import re
import sys

scan_cell = re.compile(r"^SDF")
buffer_cell = re.compile(r"^(BUF|HB)")
inverter_cell = re.compile(r"^INV")


class DescriptionError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    loads = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                raise DescriptionError(f"assign statements are not traced: {statement[:60]}")
            continue
        if head in ("input", "output", "inout"):
            declared = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not declared:
                raise DescriptionError(f"unparsed port declaration: {statement[:60]}")
            direction, high, low, name = declared.groups()
            if high is None:
                ports[plain(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{plain(name)}[{bit}]"] = direction
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise DescriptionError(f"unparsed statement: {statement[:60]}")
        cell, name, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", body):
            if net:
                pins[pin] = plain(net)
                loads.setdefault(plain(net), []).append((plain(name), pin))
        instances[plain(name)] = (cell, pins)
    return ports, instances, loads


def read_chains(path):
    chains = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 8:
                chain, group, clock, scan_in, scan_out, length, inverted = words[1:]
                chains[int(chain)] = dict(group=int(group), clock=clock, scan_in=scan_in, scan_out=scan_out,
                                          length=int(length), inverted=int(inverted))
            elif words[0] == "flop" and len(words) == 5:
                flops.setdefault(int(words[1]), []).append((int(words[2]), words[3], int(words[4])))
            else:
                raise DescriptionError(f"{path}:{number}: line not understood")
    return chains, {chain: sorted(listed) for chain, listed in flops.items()}


def read_mode(path):
    pins = {}
    clocks = []
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("set_case_analysis"):
            setting = re.match(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]$", line)
            if not setting:
                raise DescriptionError(f"{path}: unparsed line: {line}")
            for port in setting.group(2).split():
                pins[port] = int(setting.group(1))
        elif line.startswith("create_clock"):
            clock = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)(?:\s+-waveform\s+\{([\d.\s]+)\})?"
                             r"\s+\[get_ports\s+(\S+)\]$", line)
            if not clock:
                raise DescriptionError(f"{path}: unparsed line: {line}")
            name, period, waveform, port = clock.groups()
            rise, fall = (float(value) for value in waveform.split()) if waveform else (0.0, float(period) / 2)
            clocks.append((name, port, float(period), rise, fall))
    if not pins or not clocks:
        raise DescriptionError(f"{path}: no case analysis or no clock")
    return pins, clocks


def scan_targets(net, parity, instances, loads, ports):
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if scan_cell.match(cell) and pin == "SI":
            found.append(("flop", name, parity))
        elif (buffer_cell.match(cell) or inverter_cell.match(cell)) and pin == "A" and "Y" in pins:
            step = 1 if inverter_cell.match(cell) else 0
            found += scan_targets(pins["Y"], (parity + step) % 2, instances, loads, ports)
    if ports.get(net) == "output" and net.startswith("scan_out"):
        found.append(("port", net, parity))
    return found


def trace(chain, info, ports, instances, loads):
    if ports.get(info["scan_in"]) != "input":
        raise DescriptionError(f"chain {chain}: {info['scan_in']} is no input port")
    order = []
    net, parity = info["scan_in"], 0
    while True:
        targets = scan_targets(net, parity, instances, loads, ports)
        if len(targets) != 1:
            raise DescriptionError(f"chain {chain} after {len(order)} flops reaches {targets[:4]}, not one scan input")
        kind, name, parity = targets[0]
        if kind == "port":
            return order, name, parity
        if len(order) > 100000:
            raise DescriptionError(f"chain {chain} loops")
        order.append((name, parity))
        net = instances[name][1].get("QN")
        if net is None:
            raise DescriptionError(f"chain {chain}: {name} drives nothing from QN")
        parity = (parity + 1) % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching's chain list")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of a test mode, named MODE.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        ports, instances, loads = read_netlist(arguments.netlist)
        chains, listed = read_chains(arguments.chains)
        modes = {re.sub(r"\.sdc$", "", path.split("/")[-1]): read_mode(path) for path in arguments.sdc}
        traced = {chain: trace(chain, info, ports, instances, loads) for chain, info in sorted(chains.items())}
    except (OSError, ValueError, DescriptionError) as error:
        sys.exit(f"scan_description: {error}")

    # The traced chains against the stitching's list
    problems = []
    chained = {}
    for chain, info in sorted(chains.items()):
        order, scan_out, inverted = traced[chain]
        expected = [(name, flag) for _, name, flag in listed.get(chain, [])]
        if order != expected:
            first = next((index for index, pair in enumerate(zip(order, expected)) if pair[0] != pair[1]),
                         min(len(order), len(expected)))
            problems.append(f"chain {chain}: traced and listed orders part at position {first} "
                            f"({len(order)} traced, {len(expected)} listed)")
        if (scan_out, inverted, len(order)) != (info["scan_out"], info["inverted"], info["length"]):
            problems.append(f"chain {chain}: traced to {scan_out} with inversion {inverted} after {len(order)} flops, "
                            f"listed {info['scan_out']}, {info['inverted']} and {info['length']}")
        for name, _ in order:
            if name in chained:
                problems.append(f"{name} is on chains {chained[name]} and {chain}")
            chained[name] = chain
    unchained = sorted(name for name, (cell, _) in instances.items() if scan_cell.match(cell) and name not in chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")
    if problems:
        for problem in problems[:20]:
            print(f"scan_description: {problem}")
        sys.exit(f"scan_description: {len(problems)} problems")

    lines = [
        "# Scan description of flc, written by scripts/scan_description.py from the final netlist",
        f"# ({arguments.netlist}), each chain traced from its scan_in port through SI and QN to its scan_out",
        "# port, and equal to the stitching's list.",
        "#",
        "# Every scan flop is an SDFH with only QN, so each stage inverts. A flop is inverted where it holds",
        "# the complement of the bit shifted in at scan_in, and a chain's output is inverted where its length",
        "# is odd. Chains 8g to 8g+7 shift on shift_clk<g>, on its rising edge.",
        "#",
        "# mode MODE, then its held pins and running clocks, from constraints/MODE.sdc:",
        "#   pin PORT VALUE",
        "#   clock NAME PORT PERIOD_PS RISE_PS FALL_PS",
        "# chain CHAIN SCAN_IN SCAN_OUT CLOCK LENGTH OUTPUT_INVERTED",
        "#   flop POSITION INSTANCE INVERTED (position 0 is next to scan_in)",
        "",
    ]
    for mode, (pins, clocks) in modes.items():
        lines.append(f"mode {mode}")
        lines += [f"pin {port} {value}" for port, value in sorted(pins.items())]
        lines += [f"clock {name} {port} {period:g} {rise:g} {fall:g}" for name, port, period, rise, fall in clocks]
        lines.append("")
    for chain, info in sorted(chains.items()):
        order, _, _ = traced[chain]
        lines.append(f"chain {chain} {info['scan_in']} {info['scan_out']} {info['clock']} {len(order)} {info['inverted']}")
        lines += [f"flop {position} {name} {inverted}" for position, (name, inverted) in enumerate(order)]
        lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))

    rows = [("Scan in", "Scan out", "Shift clock", "Length")]
    rows += [(f"``{info['scan_in']}``", f"``{info['scan_out']}``", f"``{info['clock']}``", str(info["length"]))
             for _, info in sorted(chains.items())]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [".. Generated by scripts/scan_description.py from the final netlist; do not edit", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")

    lengths = [len(traced[chain][0]) for chain in chains]
    print(f"scan_description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(chained)} flops, modes {', '.join(modes)}")


if __name__ == "__main__":
    main()
