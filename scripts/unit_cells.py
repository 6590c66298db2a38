# Cell count of each RTL unit in a flat netlist

import argparse
import collections
import re
import sys

# Output pins of the kit's cells and of the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def unit_of_name(name):
    name = name.lstrip("\\")
    if name.startswith("u_inflight.g_entry["):
        return "u_inflight entries"
    if name.startswith("u_"):
        return re.split(r"[./\[]", name, maxsplit=1)[0]
    if name.startswith(("clkbuf_", "clkload", "scan_clock_mux", "scan_enable_invert", "shift_delay")):
        return "clock tree and scan clocking"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--passes", type=int, default=200)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        sys.exit(f"unit_cells: {args.netlist}: no module")

    masters = {}
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    physical = 0
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        masters[name] = master
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            for bit in re.split(r"\s*,\s*", net.strip("{} ")):
                if pin in OUTPUT_PINS:
                    outputs[name].append(bit)
                else:
                    loads[bit].append(name)
    if not masters:
        sys.exit(f"unit_cells: {args.netlist}: no cell instances read")

    # Each named cell keeps its unit, and every other cell takes the unit that most of its loads have
    unit = {name: unit_of_name(name) for name in masters}
    for _ in range(args.passes):
        changed = False
        for name in masters:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[load] for net in outputs[name] for load in loads[net]
                                        if unit.get(load) is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name in masters:
        if unit[name] is None:
            unit[name] = "ports only"

    counts = collections.Counter(unit.values())
    total = sum(counts.values())
    print(f"{'unit':32s} {'cells':>8s} {'share':>7s}")
    for name, count in counts.most_common():
        print(f"{name:32s} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'placed cells without fill and taps':32s} {total:8d}")
    print(f"{'fill, taps and end caps':32s} {physical:8d}")


if __name__ == "__main__":
    main()
