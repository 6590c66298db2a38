#!/usr/bin/env python3
"""SRAM accesses and port transfers per core cycle in the stress window of the bench's workload run."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CELL_MODELS  # noqa: E402
from xcheck import RTL_KIT_FILES, need_files, run_simulator  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "flc_access_count.sv")
HARNESS_TOP = "flc_access_count"
NAME = "access_count"

MACROS = ["A0", "A1", "A2", "A3", "B0", "B1", "B2", "B3", "IF0", "IF1", "DIR"]
TRANSFERS = ["dirty", "inval", "stripes", "completions", "notices"]
LEVELS = ["desc_valid", "desc_ready", "notice_valid", "notice_ready", "cpl_valid", "cpl_ready"]


def fail(message):
    print(f"{NAME}: {message}")
    print("FAIL")
    sys.exit(1)


def bench_plusargs(design, test):
    """The design's own run of that test, with the first clock's period added last as sign-off does."""
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    matches = [words for words in runs if words and words[0] == f"+test={test}"]
    if len(matches) != 1:
        fail(f"design.json has {len(matches)} bench runs of +test={test}, expected one")
    return matches[0] + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def check_run(output, code, log_path):
    lines = output.splitlines()
    if code != 0:
        fail(f"simulator exit {code}, log in {log_path}")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures:
        fail(f"bench failed ({failures[0]}), log in {log_path}")
    if "BENCH PASS" not in lines:
        fail(f"no BENCH PASS line, log in {log_path}")


def figures(output, names, log_path):
    found = {}
    for line in output.splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match and match.group(1) in names:
            if match.group(1) in found:
                fail(f"FIGURE {match.group(1)} printed twice, log in {log_path}")
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"FIGURE {match.group(1)} is not a number: {match.group(2)}")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"FIGURE {' and '.join(missing)} not printed, log in {log_path}")
    return [found[name] for name in names]


def integer(text, what):
    try:
        value = int(text)
    except ValueError:
        fail(f"{what}: not a count: {text}")
    if value < 0:
        fail(f"{what}: negative count {value}")
    return value


def pairs(words, keys, what):
    """Counts from 'key value' pairs, exactly the keys given, in that order."""
    if len(words) != 2 * len(keys) or words[0::2] != keys:
        fail(f"{what}: fields not understood: {' '.join(words)}")
    return {key: integer(value, f"{what} {key}") for key, value in zip(words[0::2], words[1::2])}


def read_counts(output, start, end, slices, log_path):
    window = None
    macros = {}
    transfers = None
    levels = None
    slice_rows = []
    ended = False
    for line in output.splitlines():
        if not line.startswith("ACCESS"):
            continue
        words = line.split()
        if ended:
            fail(f"ACCESS line after the end: {line}")
        if words[1:3] == ["no", "window"] or words[1:3] == ["bad", "window"]:
            fail(f"the harness counted nothing: {line}")
        if words[1] == "window" and len(words) == 9 and words[4:6] == ["ns", "cycles"] and words[7] == "slices":
            try:
                bounds = (float(words[2]), float(words[3]))
            except ValueError:
                fail(f"window bounds not understood: {line}")
            if abs(bounds[0] - start) > 0.05 or abs(bounds[1] - end) > 0.05:
                fail(f"the harness counted {bounds[0]} to {bounds[1]} ns, not the window {start} to {end} ns")
            window = (integer(words[6], "window cycles"), integer(words[8], "window slices"))
        elif words[1] == "sram" and len(words) == 10 and words[4::2] == ["reads", "writes", "unknown"]:
            if words[2] not in MACROS or words[2] in macros:
                fail(f"SRAM line not expected: {line}")
            macros[words[2]] = {
                "path": words[3],
                "reads": integer(words[5], f"{words[2]} reads"),
                "writes": integer(words[7], f"{words[2]} writes"),
                "unknown": integer(words[9], f"{words[2]} unknown"),
            }
        elif words[1] == "ports" and transfers is None:
            transfers = pairs(words[2:], TRANSFERS, "ports")
        elif words[1] == "levels" and levels is None:
            levels = pairs(words[2:], LEVELS, "levels")
        elif words[1] == "slice" and len(words) > 3:
            if integer(words[2], "slice number") != len(slice_rows):
                fail(f"slice out of order: {line}")
            slice_rows.append(pairs(words[3:], ["cycles"] + TRANSFERS + MACROS, f"slice {words[2]}"))
        elif words[1:] == ["end"]:
            ended = True
        else:
            fail(f"line not understood: {line}")

    if not ended:
        fail(f"the harness never reached the end of the window, log in {log_path}")
    if window is None or transfers is None or levels is None:
        fail(f"window, ports or levels line missing, log in {log_path}")
    missing = [name for name in MACROS if name not in macros]
    if missing:
        fail(f"no counts for SRAM {' '.join(missing)}")
    cycles, slice_count = window
    if cycles == 0:
        fail("no core cycle in the window")
    if slice_count != slices or len(slice_rows) != slices:
        fail(f"{len(slice_rows)} slices printed, {slices} asked")
    unknown = [name for name in MACROS if macros[name]["unknown"] > 0]
    if unknown:
        fail(f"chip enable or write enable unknown at an edge in {' '.join(unknown)}")

    # The slices must add up to the totals
    if sum(row["cycles"] for row in slice_rows) != cycles:
        fail("slice cycles do not add up to the window")
    for key in TRANSFERS:
        if sum(row[key] for row in slice_rows) != transfers[key]:
            fail(f"slice counts of {key} do not add up")
    for name in MACROS:
        if sum(row[name] for row in slice_rows) != macros[name]["reads"] + macros[name]["writes"]:
            fail(f"slice accesses of {name} do not add up")
    return cycles, macros, transfers, levels, slice_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--test", default="workload", help="bench run, by its +test value in design.json")
    parser.add_argument("--start-figure", default="stress_start_ns")
    parser.add_argument("--end-figure", default="stress_end_ns")
    parser.add_argument("--slices", type=int, default=8, help="equal parts of the window reported apart")
    parser.add_argument("--workdir", default=os.path.join(ROOT, "build", "ownsim", "access_count"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR"),
                        help="command with {filelist}, {top} and {workdir} (default $SCAN_SIMULATOR)")
    arguments = parser.parse_args()

    if not arguments.simulator:
        fail("no simulator command (--simulator or SCAN_SIMULATOR)")
    if not 1 <= arguments.slices <= 64:
        fail("--slices must lie between 1 and 64")
    need_files(NAME, [arguments.design, HARNESS])
    design = json.load(open(arguments.design))
    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)

    kit = [os.path.join(CELL_MODELS, cell) for cell in RTL_KIT_FILES]
    sources = kit + [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]] + [HARNESS]
    need_files(NAME, sources)
    plusargs = bench_plusargs(design, arguments.test)
    names = [arguments.start_figure, arguments.end_figure]

    # First run: the window as the bench prints it
    code, output, log_path = run_simulator(NAME, arguments.simulator, sources, HARNESS_TOP, workdir, plusargs,
                                           arguments.timeout, "window")
    check_run(output, code, log_path)
    start, end = figures(output, names, log_path)
    if end <= start:
        fail(f"FIGURE {names[1]} {end} is not after {names[0]} {start}")

    # Second run: the same run, counting inside the window
    counting = plusargs + [f"+access_from_ns={start}", f"+access_to_ns={end}", f"+access_slices={arguments.slices}"]
    code, output, log_path = run_simulator(NAME, arguments.simulator, sources, HARNESS_TOP, workdir, counting,
                                           arguments.timeout, "count")
    check_run(output, code, log_path)
    if figures(output, names, log_path) != [start, end]:
        fail("the window moved between the two runs, so the run does not repeat")
    cycles, macros, transfers, levels, slice_rows = read_counts(output, start, end, arguments.slices, log_path)

    print(f"{NAME}: run {' '.join(plusargs)}, {names[0]} {start:.1f} to {names[1]} {end:.1f} ns "
          f"({end - start:.1f} ns, {cycles} core cycles)")
    print()
    print(f"{'SRAM':<5} {'instance':<62} {'reads':>7} {'writes':>7} {'reads':>7} {'writes':>7} {'accesses':>9}")
    print(f"{'':<5} {'':<62} {'':>7} {'':>7} {'/cycle':>7} {'/cycle':>7} {'/cycle':>9}")
    for name in MACROS:
        counts = macros[name]
        accesses = counts["reads"] + counts["writes"]
        print(f"{name:<5} {counts['path']:<62} {counts['reads']:>7} {counts['writes']:>7} "
              f"{counts['reads'] / cycles:>7.3f} {counts['writes'] / cycles:>7.3f} {accesses / cycles:>9.3f}")
    print()
    events = transfers["dirty"] + transfers["inval"]
    rows = [
        ("events taken, dirty", transfers["dirty"]),
        ("events taken, invalidate", transfers["inval"]),
        ("events taken, both", events),
        ("stripes issued (descriptors)", transfers["stripes"]),
        ("completions taken", transfers["completions"]),
        ("notices sent", transfers["notices"]),
    ]
    print(f"{'Transfer':<30} {'count':>7} {'/cycle':>7}")
    for label, count in rows:
        print(f"{label:<30} {count:>7} {count / cycles:>7.4f}")
    print()
    print(f"{'Stream signal':<30} {'high in cycles':>14}")
    for key in LEVELS:
        print(f"{key:<30} {levels[key] / cycles:>13.1%}")
    print()
    print(f"Per cycle in each of {arguments.slices} equal slices, lowest and highest")
    for key in TRANSFERS + MACROS:
        rates = [row[key] / row["cycles"] for row in slice_rows if row["cycles"] > 0]
        print(f"{key:<30} {min(rates):>7.4f} {max(rates):>7.4f}")


if __name__ == "__main__":
    main()
