# Reads every hand-off view back once, in fresh sessions, and fails where one is missing, unreadable or disagrees

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

import klayout.db as db

from bump_sources import bump_first, bump_pitch, pad_size

top = "flc"
modes = ["func", "shift", "capture", "bist"]
liberty_modes = {"func": "Functional mode", "shift": "Scan shift mode", "capture": "Capture mode"}
corners = ["SS", "FF"]
slack_tolerance_ps = 2.0
obstruction_layers = [f"M{index}" for index in range(1, 8)]
supply_layer = "M9"
physical_masters = re.compile(r"^(FILLER|TAPCELL|DECAP)")
here = os.path.dirname(os.path.abspath(__file__))


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, problems):
        if problems:
            self.failed.append(name)
            for problem in problems[:10]:
                print(f"check_views: {name}: {problem}")
            if len(problems) > 10:
                print(f"check_views: {name}: {len(problems) - 10} more")
            print(f"check_views: FAIL {name}")
        else:
            self.passed += 1
            print(f"check_views: pass {name}")


def kit_liberty(platform, corner):
    libraries = []
    for vt in ("RVT", "LVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} {corner} library in {platform}")
            libraries.append(found[0])
    macros = [f"{platform}/lib/NLDM/{name}.lib" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
    return libraries + macros


def session(tool, environment, log):
    command = [tool, "-no_splash", "-exit", os.path.join(here, "check_views.tcl")]
    with open(log, "w") as handle:
        completed = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                   stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if completed.returncode != 0 or "CHECK DONE" not in lines:
        error = next((line for line in lines if line.startswith("CHECK ERROR")), f"exit {completed.returncode}")
        raise RuntimeError(f"{' '.join(command)} ({log}): {error}")
    return lines


def stray_warnings(lines):
    # Expected: the kit's own Liberty warnings, the black boxes of the physical-only cells, and the supply
    # pins of the SRAMs, whose Liberty has none.
    srams = {line.split()[1].replace("\\", "") for line in lines if line.startswith("SRAM ")}
    stray = []
    for line in lines:
        if not re.match(r"^(Warning|\[WARNING)", line):
            continue
        if re.search(r"\.lib(\.gz)? line \d+", line):
            continue
        black_box = re.search(r"module (\S+) not found", line)
        if black_box and physical_masters.match(black_box.group(1)):
            continue
        supply = re.search(r"instance \\?(\S+)\s+port (VDD|VSS) not found", line)
        if supply and supply.group(1) in srams:
            continue
        stray.append(line)
    return stray


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M))
    return die, masters


def read_pin_order(folder):
    order = {}
    for path in sorted(glob.glob(f"{folder}/*.txt")):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 5:
                    raise ValueError(f"{path}: line not understood: {line.strip()}")
                order[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    return order


def read_liberty_text(path):
    with open(path) as handle:
        text = handle.read()
    related = {}
    for name, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)^    \}', text, re.M | re.S):
        related[name] = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body))
    return text, related


def sdc_clock_ports(path):
    with open(path) as handle:
        return set(re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]\s*$", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout's DEF")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run with slack")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    views = arguments.views
    os.makedirs(arguments.workdir, exist_ok=True)
    results = Results()

    # Files
    files = ["flc.gds", "flc.lef", "flc.v", "flc.pg.v", "flc.spef", "flc.scan", "flc_scan_chains.rst"]
    files += [f"flc.{mode}.sdc" for mode in modes]
    files += [f"flc_{mode}_{corner.lower()}.lib" for mode in liberty_modes for corner in corners]
    missing = [name for name in files if not os.path.isfile(f"{views}/{name}") or os.path.getsize(f"{views}/{name}") == 0]
    results.check("files", [f"{name} is missing or empty" for name in missing])
    if missing:
        print(f"check_views: {results.passed} passed, {len(results.failed)} failed")
        sys.exit(1)

    die, masters = read_def(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    with open(arguments.signoff) as handle:
        report = json.load(handle)
    figures = report["figures"]
    with open(arguments.def_file, "rb") as handle:
        layout_hash = hashlib.sha256(handle.read()).hexdigest()
    signed = [path for path, digest in report.get("inputs", {}).items() if path.endswith(".def") and digest == layout_hash]
    results.check("signoff report", [] if signed else [f"{arguments.signoff} is of another layout than {arguments.def_file}"])
    liberty = {corner: kit_liberty(arguments.platform, corner) for corner in corners}
    tech_lef = f"{arguments.platform}/lef/asap7_tech_1x_201209.lef"

    # Sessions, four at a time
    jobs = {}
    jobs["netlist"] = (arguments.sta, dict(CHECK_STEP="netlist", CHECK_TOP=top, CHECK_LIBERTY=" ".join(liberty["SS"]),
                                           CHECK_NETLIST=f"{views}/flc.v"))
    jobs["netlist_pg"] = (arguments.sta, dict(CHECK_STEP="netlist", CHECK_TOP=top, CHECK_LIBERTY=" ".join(liberty["SS"]),
                                              CHECK_NETLIST=f"{views}/flc.pg.v"))
    jobs["lef"] = (arguments.openroad, dict(CHECK_STEP="lef", CHECK_TOP=top, CHECK_LEF=f"{tech_lef} {views}/flc.lef"))
    for mode in modes:
        for corner in corners:
            environment = dict(CHECK_STEP="timing", CHECK_TOP=top, CHECK_LIBERTY=" ".join(liberty[corner]),
                               CHECK_NETLIST=f"{views}/flc.v", CHECK_SPEF=f"{views}/flc.spef",
                               CHECK_SDC=f"{views}/flc.{mode}.sdc")
            if mode == "shift":
                environment["CHECK_SCAN_CLOCKS"] = "1"
            jobs[f"timing_{mode}_{corner}"] = (arguments.sta, environment)

    # The Liberty views are linked in a wrapper that connects every port of the netlist by name
    with open(f"{views}/flc.v") as handle:
        header = handle.read(200000)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
    wrapper = f"{arguments.workdir}/flc_view_check.v"
    with open(wrapper, "w") as handle:
        names = [name for _, _, name in declarations]
        handle.write(f"module flc_view_check ({', '.join(names)});\n")
        handle.writelines(f"  {kind} {(bits or '').strip()} {name};\n" for kind, bits, name in declarations)
        handle.write(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    for mode in liberty_modes:
        for corner in corners:
            jobs[f"liberty_{mode}_{corner}"] = (arguments.sta, dict(
                CHECK_STEP="liberty", CHECK_TOP=top, CHECK_VIEW=f"{views}/flc_{mode}_{corner.lower()}.lib",
                CHECK_WRAPPER=wrapper))

    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(session, tool, environment, f"{arguments.workdir}/{name}.log")
                   for name, (tool, environment) in jobs.items()}
        for name, future in futures.items():
            try:
                outputs[name] = future.result()
            except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
                outputs[name] = None
                results.check(f"session {name}", [str(error)])

    # Netlists, with and without supply pins
    ports = {}
    if outputs["netlist"] and outputs["netlist_pg"]:
        problems = []
        found = {}
        for name in ("netlist", "netlist_pg"):
            lines = outputs[name]
            found[name] = {line.split()[1]: line.split()[2] for line in lines if line.startswith("PORT ")}
            problems += [f"{name}: {line}" for line in stray_warnings(lines)]
            count = next((line.split()[1] for line in lines if line.startswith("INSTANCES ")), "?")
            print(f"check_views: {name}: {len(found[name])} ports, {count} instances")
        ports = found["netlist_pg"]
        extra = set(ports) - set(found["netlist"])
        if extra != {"VDD", "VSS"} or any(ports[name] != found["netlist"][name] for name in found["netlist"]):
            problems.append(f"the netlist with supply pins has the ports of the other and {sorted(extra)}, not VDD and VSS")
        used = {name: {line.split()[1]: int(line.split()[2]) for line in outputs[name] if line.startswith("MASTER ")}
                for name in ("netlist", "netlist_pg")}
        logical = [{master: count for master, count in counts.items() if not master.startswith("FILLER")}
                   for counts in used.values()]
        if logical[0] != logical[1]:
            problems.append("the two netlists differ in the cells other than fillers")
        results.check("netlist", problems)
    else:
        results.check("netlist", ["not compared, because a netlist session failed"])
    signals = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}

    # LEF abstract against the die, the netlist, the pin order and the bump pads
    if outputs["lef"] and signals:
        problems = []
        lines = outputs["lef"]
        macro = next((line.split() for line in lines if line.startswith("MACRO ")), [None, top, "0", "0"])
        if abs(float(macro[2]) - width) > 0.0005 or abs(float(macro[3]) - height) > 0.0005:
            problems.append(f"macro size {macro[2]} x {macro[3]}, die {width:g} x {height:g}")
        shapes = {}
        uses = {}
        for line in lines:
            if line.startswith("PIN "):
                _, name, direction, use, layer, *box = line.split()
                shapes.setdefault(name, []).append((layer, *map(float, box)))
                uses[name] = (direction, use)
        for name, direction in signals.items():
            if name not in uses:
                problems.append(f"port {name} has no LEF pin")
            elif uses[name][0].lower() != direction:
                problems.append(f"pin {name} is {uses[name][0]}, the netlist's port is {direction}")
        problems += [f"LEF pin {name} is no port of the netlist" for name in uses if name not in ports]
        order = read_pin_order(arguments.pin_order)
        problems += [f"port {name} is in no pin order" for name in signals if name not in order]
        for name, (edge, layer, x, y) in order.items():
            on_edge = {"west": lambda box: box[1] <= 0.0005, "east": lambda box: box[3] >= width - 0.0005,
                       "south": lambda box: box[2] <= 0.0005, "north": lambda box: box[4] >= height - 0.0005}[edge]
            if not any(box[0] == layer and on_edge(box) and box[1] - 0.0005 <= x <= box[3] + 0.0005
                       and box[2] - 0.0005 <= y <= box[4] + 0.0005 for box in shapes.get(name, [])):
                problems.append(f"pin {name} has no {layer} shape at ({x:g}, {y:g}) on the {edge} edge")
        covered = {line.split()[1] for line in lines if line.startswith("OBS ") and all(
            abs(float(value) - bound) <= 0.0005 for value, bound in zip(line.split()[2:], (0.0, 0.0, width, height)))}
        problems += [f"no obstruction over the die on {layer}" for layer in obstruction_layers if layer not in covered]
        supplies = {"POWER": "VDD", "GROUND": "VSS"}
        for use, net in supplies.items():
            if uses.get(net, (None, None))[1] != use:
                problems.append(f"no {use} pin {net}")
        columns = int((width - bump_first) // bump_pitch) + 1
        rows = int((height - bump_first) // bump_pitch) + 1
        for column in range(columns):
            for row in range(rows):
                x, y = bump_first + column * bump_pitch, bump_first + row * bump_pitch
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                inside = lambda box: (box[0] == supply_layer and box[1] >= x - pad_size / 2 - 0.0005
                                      and box[3] <= x + pad_size / 2 + 0.0005 and box[2] >= y - pad_size / 2 - 0.0005
                                      and box[4] <= y + pad_size / 2 + 0.0005)
                if not any(inside(box) for box in shapes.get(net, [])):
                    problems.append(f"no {supply_layer} pin of {net} under its bump pad at ({x:g}, {y:g})")
        for net in supplies.values():
            stray = [box for box in shapes.get(net, []) if box[0] != supply_layer]
            problems += [f"{net} has a pin shape on {box[0]}" for box in stray]
        counts = {net: len(shapes.get(net, [])) for net in supplies.values()}
        print(f"check_views: lef: {macro[2]} x {macro[3]} um, {len(uses) - 2} signal pins, "
              f"VDD {counts['VDD']} and VSS {counts['VSS']} {supply_layer} pad shapes, obstructions on {', '.join(sorted(covered))}")
        results.check("lef", problems)
    else:
        results.check("lef", ["not compared, because its session or the netlist's failed"])

    # Liberty: header, pins against the netlist, arcs against the mode's clocks
    for mode, phrase in liberty_modes.items():
        clock_ports = sdc_clock_ports(f"{views}/flc.{mode}.sdc")
        for corner in corners:
            name = f"liberty_{mode}_{corner}"
            path = f"{views}/flc_{mode}_{corner.lower()}.lib"
            problems = []
            text, related = read_liberty_text(path)
            head = text[:text.index("library")] if "library" in text else ""
            for needed in (phrase, f"at {corner}", "Left out:"):
                if needed not in head:
                    problems.append(f"the header comment does not say '{needed}'")
            if outputs[name]:
                problems += stray_warnings(outputs[name])
                pins = {line.split()[1]: line.split()[2] for line in outputs[name] if line.startswith("LIBPIN ")}
                for port, direction in signals.items():
                    if pins.get(port) != direction:
                        problems.append(f"port {port} ({direction}) is {pins.get(port, 'missing')} in the Liberty cell")
                problems += [f"Liberty pin {pin} is no port of the netlist" for pin in pins if pin not in signals]
            else:
                problems.append("its session failed")
            if not signals:
                problems.append("no netlist ports to compare with")
            arcs = set().union(*related.values()) if related else set()
            problems += [f"arcs relate to {pin}, which is no clock of flc.{mode}.sdc" for pin in arcs - clock_ports]
            problems += [f"no arc relates to the clock port {pin}" for pin in clock_ports - arcs]
            if mode == "shift":
                for index in range(32):
                    own = {f"shift_clk{index // 8}"}
                    for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
                        if related.get(port) != own:
                            problems.append(f"{port} relates to {sorted(related.get(port, []))}, not {sorted(own)}")
            results.check(name, problems)

    # SDC and SPEF against sign-off's slack
    print(f"check_views: slack against sign-off ({arguments.signoff}), in ps, tolerance {slack_tolerance_ps:g}")
    scan_text = open(f"{views}/flc.scan").read()
    chain_clock = {int(chain): clock for chain, clock in re.findall(r"^chain (\d+) \S+ \S+ (\S+)", scan_text, re.M)}
    flop_chain = {}
    current = None
    for line in scan_text.splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif words[:1] == ["flop"]:
            flop_chain[words[2]] = current
    for mode in modes:
        with open(f"{views}/flc.{mode}.sdc") as handle:
            sdc = handle.read()
        helpers = re.findall(r"^\s*(source\b.*|.*/opt/signoff.*|.*(?:at_mean_arrival|mean_clock_arrival).*)$", sdc, re.M)
        for corner in corners:
            name = f"timing_{mode}_{corner}"
            problems = [f"the SDC calls on a helper: {line.strip()[:80]}" for line in helpers]
            lines = outputs[name]
            if lines:
                text = "\n".join(lines)
                # A driver whose net reaches no other pin (an unread input, an unused adder output) has no wire.
                counts = [re.search(rf"Found (\d+) {kind} drivers", text) for kind in ("unannotated", "partially unannotated")]
                unannotated = [line.split() for line in lines if line.startswith("UNANNOTATED ")]
                if not all(counts) or int(counts[0].group(1)) != len(unannotated):
                    problems.append("the annotation report was not understood")
                else:
                    loaded = [words[1] for words in unannotated if int(words[2]) > 0]
                    problems += [f"{name} drives a loaded net without parasitics" for name in loaded]
                    if int(counts[1].group(1)):
                        problems.append(f"{counts[1].group(1)} partially annotated drivers")
                    if mode == "func" and corner == "SS":
                        print(f"check_views: spef: {len(unannotated) - len(loaded)} drivers without parasitics, "
                              f"all on nets that reach no other pin; {len(loaded)} on loaded nets")
                start, end = lines.index("SDC BEGIN"), lines.index("SDC END")
                problems += [f"reading the SDC: {line}" for line in lines[start:end] if re.match(r"^(Warning|Error)", line)]
                measured = {key: float(line.split()[1]) for line in lines for key in ("SETUP", "HOLD")
                            if line.startswith(key + " ")}
                for key, figure in (("SETUP", "setup"), ("HOLD", "hold")):
                    reference = figures.get(f"{figure}_slack_{mode}_{corner}_ns")
                    if reference is None or key not in measured:
                        problems.append(f"no {figure} slack from {'sign-off' if reference is None else 'the session'}")
                        continue
                    difference = measured[key] - reference * 1000
                    print(f"check_views: {mode:8s} {corner} {figure:5s} {measured[key]:10.3f} sign-off {reference * 1000:10.3f} "
                          f"difference {difference:+.3f}")
                    if abs(difference) > slack_tolerance_ps:
                        problems.append(f"{figure} slack {measured[key]:.3f} ps, sign-off {reference * 1000:.3f} ps")
                if mode == "shift":
                    clocked = {}
                    for line in lines:
                        if line.startswith("CLOCKED "):
                            words = line.split()
                            clocked[words[1].replace("\\", "")] = words[2:]
                    for flop, chain in flop_chain.items():
                        if clocked.get(flop) != [chain_clock[chain]]:
                            problems.append(f"{flop} of chain {chain} is clocked by {clocked.get(flop)} in shift, "
                                            f"not {chain_clock[chain]}")
                    if len(clocked) != len(flop_chain):
                        problems.append(f"{len(clocked)} scan flops in the netlist, {len(flop_chain)} in the description")
            else:
                problems.append("its session failed")
            results.check(name, problems)

    # SPEF header
    with open(f"{views}/flc.spef") as handle:
        spef_head = [next(handle) for _ in range(40)]
    corner_note = [line for line in spef_head if line.startswith("//")]
    results.check("spef", [] if any("corner" in line for line in corner_note) else ["no comment that states the extraction corner"])

    # Scan description against the netlist and its table
    problems = []
    chains = re.findall(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+) ([01])$", scan_text, re.M)
    if len(chains) != 32:
        problems.append(f"{len(chains)} chains, not 32")
    for chain, scan_in, scan_out, clock, length, _ in chains:
        if signals.get(scan_in) != "input" or signals.get(scan_out) != "output":
            problems.append(f"chain {chain}: {scan_in} or {scan_out} is no port of the right direction")
        count = sum(1 for value in flop_chain.values() if value == int(chain))
        if count != int(length):
            problems.append(f"chain {chain}: {count} flops listed for a length of {length}")
    for mode in ("shift", "capture"):
        if not re.search(rf"^mode {mode}\n(pin \S+ [01]\n)+(clock .*\n)+", scan_text, re.M):
            problems.append(f"no pin settings and clocks of the {mode} mode")
    with open(f"{views}/flc_scan_chains.rst") as handle:
        rows = re.findall(r"^``(\S+)``\s+``(\S+)``\s+``(\S+)``\s+(\d+)$", handle.read(), re.M)
    if sorted(rows) != sorted((scan_in, scan_out, clock, length) for _, scan_in, scan_out, clock, length, _ in chains):
        problems.append("the table's rows differ from the description's chains")
    print(f"check_views: scan: {len(chains)} chains, {len(flop_chain)} flops, table of {len(rows)} rows")
    results.check("scan", problems)

    # GDS
    problems = []
    layout = db.Layout()
    layout.read(f"{views}/flc.gds")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"top cells {tops}, not {top}")
    else:
        box = layout.top_cells()[0].dbbox()
        if abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
            problems.append(f"top cell {box.width():g} x {box.height():g}, die {width:g} x {height:g}")
    names = {layout.cell(index).name for index in range(layout.cells())}
    problems += [f"no cell for the master {name}" for name in sorted(masters - names)]
    for name in sorted(masters & names):
        empty = layout.cell(layout.cell_by_name(name)).is_empty()
        if empty != name.startswith("fakeram"):
            problems.append(f"cell {name} is {'empty' if empty else 'drawn'}")
    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    with open(f"{arguments.platform}/KLayout/asap7.lyt") as handle:
        mapping = dict(re.findall(r"'(M\d) : (\d+/\d+)'", handle.read()))
    for layer in [f"M{index}" for index in range(1, 10)]:
        number, datatype = (int(value) for value in mapping.get(layer, "-1/-1").split("/"))
        if (number, datatype) not in layers:
            problems.append(f"no {layer} ({number}/{datatype}) in the GDS")
    print(f"check_views: gds: top {', '.join(tops)}, {layout.cells()} cells ({len(masters)} masters of the layout), "
          f"{layout.layers()} layers")
    results.check("gds", problems)

    print(f"check_views: {results.passed} passed, {len(results.failed)} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
