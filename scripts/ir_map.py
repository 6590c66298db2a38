#!/usr/bin/env python3
"""Static IR drop map of each rail from the sign-off run's node voltages."""

import argparse
import csv
import math
import os
import sys
import tomllib

import klayout.db as db

from layout_pictures import Canvas, read_def, read_lef_sizes, short_macro_name

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Points of a viridis-like scale, low drop to high
SCALE = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
LEVELS = 24


def fail(message):
    print(f"ir_map: {message}")
    print("FAIL")
    sys.exit(1)


def scale_color(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_color), (high, high_color) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
            return (red << 16) | (green << 8) | blue
    return 0


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number}: cannot read {row[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {number}: {row[3:]} is not finite")
            points.append((x, y, volts, row[0].replace("\\", "")))
    if not points:
        fail(f"{path} has no nodes")
    return points


def read_sources(path, rail):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"][rail]
        return [(float(x), float(y)) for _, x, y in sources]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no readable sources for {rail} ({error!r})")


def draw(rail, drops, sources, design, macros, supply, limit_pct, bin_size, width, output, title):
    unit = design["unit"]
    die = [value / unit for value in design["die"]]
    die_width = die[2] - die[0]
    bar_px = 170
    margin_px = 12
    scale = (width - bar_px - 2 * margin_px) / die_width
    canvas = Canvas(scale, "#ffffff")
    line_step = canvas.px(Canvas.char_height + 3)

    # Worst drop in each bin
    bins = {}
    for x, y, drop, _ in drops:
        key = (int((x - die[0]) // bin_size), int((y - die[1]) // bin_size))
        if drop > bins.get(key, -1.0):
            bins[key] = drop
    worst = max(drops, key=lambda point: point[2])
    top = worst[2] if worst[2] > 0 else 1e-6
    layers = [canvas.layer(scale_color((level + 0.5) / LEVELS)) for level in range(LEVELS)]
    for (column, row), drop in bins.items():
        level = min(LEVELS - 1, max(0, int(drop / top * LEVELS)))
        x = die[0] + column * bin_size
        y = die[1] + row * bin_size
        canvas.box(layers[level], x, y, x + bin_size, y + bin_size)

    # Die, macros, feed points and the worst point
    outline = canvas.layer(0x000000)
    canvas.frame(outline, die[0], die[1], die[2], die[3], canvas.px(2))
    macro_fill = canvas.layer(0xdcdcdc)
    macro_frame = canvas.layer(0x000000)
    for name, _, box in macros:
        canvas.box(macro_fill, *box)
        canvas.frame(macro_frame, *box, canvas.px(1))
        canvas.label(short_macro_name(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "center")
    feed = canvas.layer(0xff2020)
    dot = canvas.px(1.5)
    for x, y in sources:
        canvas.box(feed, x - dot, y - dot, x + dot, y + dot)
    mark = canvas.layer(0xff00ff)
    arm = canvas.px(9)
    canvas.line(mark, worst[0] - arm, worst[1], worst[0] + arm, worst[1], canvas.px(2.5))
    canvas.line(mark, worst[0], worst[1] - arm, worst[0], worst[1] + arm, canvas.px(2.5))
    canvas.frame(mark, worst[0] - arm / 2, worst[1] - arm / 2, worst[0] + arm / 2, worst[1] + arm / 2, canvas.px(1.5))

    # Colour bar in mV and in % of the supply
    left = die[2] + canvas.px(margin_px + 8)
    bar_width = canvas.px(18)
    bottom = die[1] + canvas.px(10)
    height = die[3] - die[1] - canvas.px(30)
    for level in range(LEVELS):
        y = bottom + height * level / LEVELS
        canvas.box(layers[level], left, y, left + bar_width, y + height / LEVELS)
    canvas.frame(outline, left, bottom, left + bar_width, bottom + height, canvas.px(1))
    canvas.label("drop", left, bottom + height + canvas.px(14), "left")
    for step in range(5):
        value = top * step / 4
        y = bottom + height * step / 4
        canvas.line(outline, left + bar_width, y, left + bar_width + canvas.px(5), y, canvas.px(1))
        canvas.label(f"{value * 1000:.2f} mV {value / supply * 100:.2f}%", left + bar_width + canvas.px(8), y, "left")

    # Title and notes
    row = die[1] - line_step
    canvas.label(f"{rail} worst {worst[2] * 1000:.2f} mV ({worst[2] / supply * 100:.2f}% of {supply:g} V, limit "
                 f"{limit_pct:g}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um, magenta cross", die[0], row, "left")
    row -= line_step
    canvas.label(f"red: the {len(sources)} feed points under the bumps; gray: SRAMs", die[0], row, "left")
    row -= line_step
    canvas.label(f"each {bin_size:g} um bin shows its worst node", die[0], row, "left")
    title_y = die[3] + line_step
    canvas.label(title, die[0], title_y, "left")
    box = db.DBox(die[0] - canvas.px(margin_px), row - line_step, die[2] + canvas.px(bar_px + margin_px),
                  title_y + line_step)
    return canvas.save(output, width, box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run with power and IR")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--sources", required=True, help="sign-off power configuration with the feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct is quoted in the picture")
    parser.add_argument("--rail", action="append", default=[], help="VDD, VSS or both (default)")
    parser.add_argument("--bin", type=float, default=1.08)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True, help="picture name with {rail} in it")
    arguments = parser.parse_args()
    if "{rail}" not in arguments.output:
        fail("--output needs {rail} in it")

    if not os.path.isfile(arguments.limits):
        fail(f"missing file {arguments.limits}")
    try:
        with open(arguments.limits, "rb") as stream:
            limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{arguments.limits}: no readable limits.ir_drop_pct ({error!r})")

    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    unit = design["unit"]
    macros = []
    for name, master, x, y, orientation in design["components"]:
        if master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, (x / unit, y / unit, x / unit + width, y / unit + height)))

    # Every rail is read before anything is drawn, so that a bad file leaves no picture behind.
    rails = []
    for rail in arguments.rail or ["VDD", "VSS"]:
        points = read_voltages(os.path.join(arguments.run, "ir", f"{rail}.voltage.csv"))
        sources = read_sources(arguments.sources, rail)
        # Ground rises from 0 V, the supply falls from its nominal value.
        ground = rail.upper().startswith(("VSS", "GND"))
        drops = [(x, y, volts if ground else arguments.supply - volts, name) for x, y, volts, name in points]
        rails.append((rail, drops, sources))

    results = []
    for rail, drops, sources in rails:
        worst = max(drops, key=lambda point: point[2])
        mean = sum(point[2] for point in drops) / len(drops)
        output = arguments.output.format(rail=rail)
        title = f"{arguments.title or os.path.basename(os.path.normpath(arguments.run))}: {rail} static drop"
        height = draw(rail, drops, sources, design, macros, arguments.supply, limit, arguments.bin,
                      arguments.width, output, title)
        results.append((rail, worst, mean, len(drops), output, height))

    for rail, worst, mean, count, output, height in results:
        print(f"ir_map: {rail}: worst drop {worst[2] * 1000:.2f} mV ({worst[2] / arguments.supply * 100:.2f}% of "
              f"{arguments.supply:g} V, limit {limit:g}%) at "
              f"({worst[0]:.2f}, {worst[1]:.2f}) um on {worst[3]}, mean {mean * 1000:.2f} mV over {count} nodes; "
              f"{output} {arguments.width} x {height} px")
    print("PASS")


if __name__ == "__main__":
    main()
