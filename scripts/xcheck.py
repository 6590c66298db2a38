#!/usr/bin/env python3
"""Four-state simulation from power-up: no control output is unknown once the resets have acted."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CELL_MODELS, KIT_MODEL_FILES, lef_stub, module_headers  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "flc_xcheck_tb.sv")
TESTBENCH_TOP = "flc_xcheck_tb"
PASS_LINE = "XCHECK PASS"

# Kit cells that the RTL instantiates itself
RTL_KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


def fail(name, message):
    print(f"{name}: {message}")
    print("FAIL")
    sys.exit(1)


def need_files(name, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(name, f"missing file {path}")


def macro_models(design):
    return [os.path.join(ROOT, "models", f"{macro}.sv") for macro in design["macros"]]


def rtl_sources(name, design, substitutes):
    files = []
    for path in design["files"]:
        files.append(substitutes.pop(path, os.path.join(ROOT, path)))
    if substitutes:
        fail(name, f"not an RTL file of the design: {', '.join(substitutes)}")
    return [os.path.join(CELL_MODELS, kit) for kit in RTL_KIT_FILES] + macro_models(design) + files


def netlist_cell_types(name, path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(name, f"{path}: no module {top}")
    types = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", match.group(1), re.M))
    return types - {"input", "output", "inout", "wire", "assign", "reg", "module"}


def netlist_sources(name, design, netlist, top, lef_paths, workdir):
    """Kit cell models read in place, a wrapper for each cell flavour that the kit has no model of,
    and the macro models."""
    kit_paths = [os.path.join(CELL_MODELS, kit) for kit in KIT_MODEL_FILES]
    models = macro_models(design)
    need_files(name, kit_paths + models + lef_paths + [netlist])

    defined = {}
    for path in kit_paths + models:
        defined.update(module_headers(path))
    extra = []
    for cell in sorted(netlist_cell_types(name, netlist, top) - set(defined)):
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
        stub = lef_stub(lef_paths, cell)
        if stub is None:
            fail(name, f"no model for cell {cell}")
        extra.append(stub)
    extra_path = os.path.join(workdir, "flavour_cells.v")
    with open(extra_path, "w") as stream:
        stream.write("// Flavour wrappers written for a netlist simulation\n")
        stream.writelines(extra)
    return kit_paths + models + [extra_path, os.path.abspath(netlist)]


def run_simulator(name, simulator, files, top, workdir, plusargs, timeout, log_name):
    """Writes the file list, runs the simulator and returns its output, or fails."""
    filelist = os.path.join(workdir, f"{log_name}.f")
    with open(filelist, "w") as stream:
        for path in files:
            stream.write(os.path.abspath(path) + "\n")
    command = shlex.split(simulator.format(filelist=filelist, top=top, workdir=workdir)) + plusargs
    log_path = os.path.join(workdir, f"{log_name}.log")
    try:
        result = subprocess.run(command, cwd=workdir, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = (expired.stdout or b"") + (expired.stderr or b"")
        with open(log_path, "wb") as stream:
            stream.write(partial if isinstance(partial, bytes) else partial.encode())
        fail(name, f"time-out after {timeout} s, log in {log_path}")
    except OSError as error:
        fail(name, f"simulator does not start: {error}")
    output = result.stdout + result.stderr
    with open(log_path, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    return result.returncode, output, log_path


def main():
    name = "xcheck"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to check instead of the RTL")
    parser.add_argument("--top", default="flc")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's RTL file FILE")
    parser.add_argument("--lef", action="append", default=[], help="LEF for empty macro models")
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "ownsim", "xcheck"))
    parser.add_argument("--cycles", type=int, default=600, help="core cycles after the core reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {filelist}, {top} and {workdir} (default $SCAN_SIMULATOR)")
    arguments = parser.parse_args()

    if not arguments.simulator:
        fail(name, "no simulator command (--simulator or SCAN_SIMULATOR)")
    need_files(name, [arguments.design, TESTBENCH])
    design = json.load(open(arguments.design))
    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)

    substitutes = {}
    for pair in arguments.substitute:
        original, _, copy = pair.partition("=")
        substitutes[original] = os.path.abspath(copy)

    if arguments.netlist:
        if substitutes:
            fail(name, "--substitute applies to the RTL only")
        sources = netlist_sources(name, design, arguments.netlist, arguments.top, arguments.lef, workdir)
        subject = arguments.netlist
    else:
        sources = rtl_sources(name, design, substitutes)
        subject = "RTL" + (" with " + ", ".join(arguments.substitute) if arguments.substitute else "")
    need_files(name, sources)

    print(f"{name}: {subject}, {arguments.cycles} core cycles")
    code, output, log_path = run_simulator(name, arguments.simulator, sources + [TESTBENCH], TESTBENCH_TOP,
                                           workdir, [f"+cycles={arguments.cycles}"], arguments.timeout, name)
    for line in output.splitlines():
        if line.startswith(f"{name}:"):
            print(line)
    counts = re.search(r"^xcheck: (\d+) samples, (\d+) unknown", output, re.M)
    if code != 0 or PASS_LINE not in output or not counts:
        print(f"{name}: simulator exit {code}, log in {log_path}")
        unknown = f"{counts.group(2)} unknown of {counts.group(1)} samples" if counts else "no sample count"
        print(f"FAIL {unknown}")
        sys.exit(1)
    print(f"PASS 0 unknown of {counts.group(1)} samples")


if __name__ == "__main__":
    main()
