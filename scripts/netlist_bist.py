#!/usr/bin/env python3
"""Memory BIST on a netlist: one clean run that must pass and runs with a stuck bit that must fail."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xcheck import ROOT, TESTBENCH, TESTBENCH_TOP, fail, need_files, netlist_sources, run_simulator  # noqa: E402

# One stuck bit in each kind of memory
DEFAULT_FAULTS = ["256x128:17:5:1", "64x256:40:201:0", "128x64:99:63:1"]


def main():
    name = "netlist_bist"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="flc")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--lef", action="append", default=[], help="LEF for empty macro models")
    parser.add_argument("--fault", action="append", default=None, metavar="KIND:ADDRESS:BIT:VALUE",
                        help=f"stuck bit for a failing run (default {' '.join(DEFAULT_FAULTS)})")
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "ownsim", "netlist_bist"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {filelist}, {top} and {workdir} (default $SCAN_SIMULATOR)")
    arguments = parser.parse_args()

    if not arguments.simulator:
        fail(name, "no simulator command (--simulator or SCAN_SIMULATOR)")
    need_files(name, [arguments.design, TESTBENCH, arguments.netlist])
    faults = arguments.fault or DEFAULT_FAULTS
    for fault in faults:
        if not re.fullmatch(r"(256x128|64x256|128x64):\d+:\d+:[01]", fault):
            fail(name, f"fault not understood: {fault}")
    design = json.load(open(arguments.design))
    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)
    sources = netlist_sources(name, design, arguments.netlist, arguments.top, arguments.lef, workdir)

    runs = [("clean", 0, [])] + [(f"fault {fault}", 1, [f"+mbist_fault={fault}"]) for fault in faults]
    failures = 0
    print(f"{name}: {arguments.netlist}, {len(runs)} runs")
    for index, (label, expect, plusargs) in enumerate(runs):
        start = time.monotonic()
        code, output, log_path = run_simulator(name, arguments.simulator, sources + [TESTBENCH], TESTBENCH_TOP,
                                               workdir, [f"+bist_expect={expect}", "+cycles=0"] + plusargs,
                                               arguments.timeout, f"run{index}")
        seconds = time.monotonic() - start
        result = re.search(r"^bist: mbist_done (\S) after (\d+) cycles, mbist_fail (\S)", output, re.M)
        summary = (f"mbist_done {result.group(1)} after {result.group(2)} cycles, mbist_fail {result.group(3)}"
                   if result else "no BIST result")
        passed = code == 0 and "BIST PASS" in output and "XCHECK PASS" in output and result is not None
        print(f"{name}: {label}: {summary}, {seconds:.0f} s, {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1
            shown = result.group(0) if result else None
            lines = output.splitlines()
            for line in lines:
                wanted = line.startswith("bist:") and line != shown
                wanted = wanted or (line.startswith("xcheck:") and ("unknown" in line or "did not end" in line))
                if wanted:
                    print(f"  {line}")
            if result is None:
                for line in lines[-5:]:
                    print(f"  {line}")
            print(f"  simulator exit {code}, log in {log_path}")

    if failures:
        print(f"FAIL {failures} of {len(runs)} runs")
        sys.exit(1)
    print(f"PASS {len(runs)} runs")


if __name__ == "__main__":
    main()
