#!/usr/bin/env python3
"""Hold-buffer area and SLVT share of a placed or routed layout."""

import argparse
import gzip
import re
import sys

HOLD_BUFFER_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 28.0


def fail(check, message):
    print(f"check_targets {check}: {message}")
    print("FAIL")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_masters(check, lef_paths):
    """Class and area in um2 of every macro in the LEF files."""
    masters = {}
    for path in lef_paths:
        try:
            text = open_text(path).read()
        except OSError as error:
            fail(check, f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                fail(check, f"{path}: macro {name} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not masters:
        fail(check, "no macro in the LEF files")
    return masters


def read_components(check, def_path):
    """Instance name and master of every component in the DEF."""
    try:
        text = open_text(def_path).read()
    except OSError as error:
        fail(check, f"cannot read {def_path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(check, f"{def_path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(check, f"{def_path}: component not understood: {statement.strip()[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        fail(check, f"{def_path} declares {section.group(1)} components and lists {len(components)}")
    return components


def logic_cells(check, components, masters):
    """Standard cells that carry logic: every CORE cell but taps, fillers and decaps."""
    cells = []
    for name, master in components:
        if master not in masters:
            fail(check, f"no LEF for {master} of {name}")
        kind, area = masters[master]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            continue
        if re.match(r"(DECAP|FILLER|TAPCELL)", master):
            continue
        cells.append((name, master, area))
    if not cells:
        fail(check, "no standard cell in the layout")
    return cells


def hold_buffers(arguments):
    check = "hold_buffers"
    masters = read_masters(check, arguments.lef)
    cells = logic_cells(check, read_components(check, arguments.def_file), masters)
    pattern = re.compile(arguments.hold_pattern)
    total = sum(area for _, _, area in cells)
    hold = [(name, master, area) for name, master, area in cells if pattern.fullmatch(name)]
    strange = [f"{name} ({master})" for name, master, _ in hold if not re.match(r"(BUF|HB|DLY)", master)]
    if strange:
        fail(check, f"{len(strange)} cells named as hold buffers are no buffers, such as {strange[:3]}")
    hold_area = sum(area for _, _, area in hold)
    share = 100.0 * hold_area / total
    print(f"check_targets {check}: {len(hold)} hold buffers, {hold_area:.2f} of {total:.2f} um2 cell area, "
          f"{share:.2f}% (limit under {HOLD_BUFFER_LIMIT_PCT:.0f}%)")
    print("PASS" if share < HOLD_BUFFER_LIMIT_PCT else "FAIL")
    return share < HOLD_BUFFER_LIMIT_PCT


def slvt(arguments):
    check = "slvt"
    masters = read_masters(check, arguments.lef)
    cells = logic_cells(check, read_components(check, arguments.def_file), masters)
    flavours = {}
    for _, master, _ in cells:
        suffix = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        flavours[suffix.group(1) if suffix else "other"] = flavours.get(suffix.group(1) if suffix else "other", 0) + 1
    if "other" in flavours:
        fail(check, f"{flavours['other']} standard cells have no Vt suffix")
    share = 100.0 * flavours.get("SL", 0) / len(cells)
    mix = ", ".join(f"{key} {flavours[key]}" for key in sorted(flavours))
    print(f"check_targets {check}: {flavours.get('SL', 0)} of {len(cells)} cells are SLVT, {share:.2f}% "
          f"(limit {SLVT_LIMIT_PCT:.0f}%); {mix}")
    print("PASS" if share <= SLVT_LIMIT_PCT else "FAIL")
    return share <= SLVT_LIMIT_PCT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["hold_buffers", "slvt"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--hold-pattern", default=r"hold\d+", help="instance names of hold buffers")
    arguments = parser.parse_args()
    passed = hold_buffers(arguments) if arguments.check == "hold_buffers" else slvt(arguments)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
