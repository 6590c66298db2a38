#!/usr/bin/env python3
"""Pictures of a DEF layout: floorplan with cells by unit and pins by edge, signal wiring, routing use."""

import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy


# Units by the instance path's first level
UNITS = [
    ("u_intake", "intake", 0x1f77b4),
    ("u_directory", "directory", 0xff7f0e),
    ("u_bucket_store", "bucket store", 0x2ca02c),
    ("u_insert_net", "insert network", 0xd62728),
    ("u_stripe_issue", "stripe issue", 0x9467bd),
    ("u_inflight", "in-flight", 0x17becf),
    ("u_apb_regs", "APB registers", 0xe377c2),
    ("u_mbist", "memory BIST", 0xbcbd22),
]
OTHER = "clock and other"
OTHER_COLOR = 0x7f7f7f
CLOCK_PATTERN = re.compile(r"^(clkbuf_|clkload|shift_delay_|scan_clock_mux_|scan_enable_invert_|u_core_reset_sync|"
                           r"u_apb_clock_mux)|_clock_(feed|tap)$")
SKIPPED_PATTERN = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
MACRO_SHORT = [
    (re.compile(r"g_group\[0\]\.g_column\[(\d)\]"), "A{}"),
    (re.compile(r"g_group\[1\]\.g_column\[(\d)\]"), "B{}"),
    (re.compile(r"records_low"), "IF0"),
    (re.compile(r"records_high"), "IF1"),
    (re.compile(r"u_directory"), "DIR"),
]
EDGE_COLORS = {"west": 0x0050c0, "east": 0xc02000, "south": 0x008040, "north": 0x606060}
# Nets wider than this (resets, enables, broadcast trees) say little about where a cell belongs
FANOUT_LIMIT = 24


def fail(message):
    print(f"layout_pictures: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["unit"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[0] == "ROW":
                step = words.index("STEP") if "STEP" in words else None
                count = float(words[words.index("DO") + 1]) if "DO" in words else 1.0
                design["rows"].append((words[2], float(words[3]), float(words[4]),
                                       count * float(words[step + 1]) if step else 0.0))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "PINS":
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    design["components"].append((words[1].replace("\\", ""), words[2], float(placed.group(2)),
                                                 float(placed.group(3)), placed.group(4)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words}
                    design["pins"].append(pin)
                elif words[:2] == ["+", "LAYER"] and pin is not None and "layer" not in pin:
                    pin["layer"] = words[2]
                    pin["shape"] = [float(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))[:4]]
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and pin is not None:
                    pin["at"] = (float(placed.group(2)), float(placed.group(3)))
    for key in ("unit", "die"):
        if key not in design:
            fail(f"{path} has no {key}")
    if not design["components"]:
        fail(f"{path} has no placed components")
    return design


def read_netlist(path):
    """Instance to nets, from a flat Verilog netlist"""
    text = open(path).read()
    connections = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    port = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for found in instance.finditer(text):
        if found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = found.group(2).lstrip("\\").strip()
        pins = {}
        for pin_name, net in port.findall(found.group(3)):
            if net:
                pins[pin_name] = net.lstrip("\\").strip()
        connections[name] = pins
    if not connections:
        fail(f"{path} has no instances")
    return connections


def seed_unit(name):
    if CLOCK_PATTERN.search(name):
        return OTHER
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix + "."):
            return unit
    return None


def assign_units(cells, connections):
    """Named cells keep their unit; the rest take the most common unit of their neighbours, ring by ring."""
    units = {name: seed_unit(name) for name in cells}
    nets = collections.defaultdict(list)
    for name in cells:
        for pin_name, net in connections.get(name, {}).items():
            if pin_name in ("CLK", "GCLK"):
                nets[net] = None
            elif nets.get(net, []) is not None:
                nets[net].append(name)
    neighbours = collections.defaultdict(set)
    for members in nets.values():
        if members is None or len(members) > FANOUT_LIMIT:
            continue
        for name in members:
            neighbours[name].update(members)
    seeded = sum(unit is not None for unit in units.values())
    while True:
        votes = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            tally = collections.Counter(units[other] for other in neighbours[name] if units.get(other) not in (None, OTHER))
            if tally:
                votes[name] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not votes:
            break
        units.update(votes)
    left = [name for name, unit in units.items() if unit is None]
    for name in left:
        units[name] = OTHER
    return units, seeded, len(left)


def short_macro_name(name):
    for pattern, label in MACRO_SHORT:
        found = pattern.search(name)
        if found:
            return label.format(*found.groups())
    return name.split(".")[0]


class Canvas:
    """Shapes in microns, texts in KLayout's bitmap font, which keeps its pixel size at any zoom"""

    char_width = 7.6
    char_height = 14.0

    def __init__(self, scale, background="#ffffff"):
        self.scale = scale
        self.background = background
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.texts = None

    def px(self, pixels):
        return pixels / self.scale

    def text_width(self, string):
        return self.px(self.char_width * len(string))

    def layer(self, color, fill=True, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, color, fill, width))
        return self.layout.layer(number, 0)

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def frame(self, layer, x1, y1, x2, y2, width):
        points = [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)]
        self.top.shapes(layer).insert(db.DPath(points, width))

    def line(self, layer, x1, y1, x2, y2, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width))

    def label(self, string, x, y, anchor="left"):
        # The texts go on the last layer, because later layers are drawn on top.
        if self.texts is None:
            self.texts = []
        halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
        text = db.DText(string, db.DTrans(db.DVector(x, y)), self.px(self.char_height), 0)
        text.halign = halign[anchor]
        text.valign = db.VAlign.VAlignCenter
        self.texts.append(text)
        return self.text_width(string)

    def save(self, path, width, box, underlay=None):
        text_layer = self.layer(0x000000)
        for text in self.texts or []:
            self.top.shapes(text_layer).insert(text)
        view = lay.LayoutView()
        for key, value in (("background-color", self.background), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-color", "#000000"), ("text-lazy-rendering", "false"), ("apply-text-trans", "true"),
                           ("text-font", "0")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        for number, color, fill, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0 if fill else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = max(1, round(width * box.height() / box.width()))
        if underlay is None:
            view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
            return height

        # A raster drawn under the shapes shows through where the picture is still background.
        pixels = view.get_pixels_with_options(width, height, 0, 3, 0, box)
        data = pixels.to_bytes()
        image = numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height, width).copy()
        background = int(self.background.lstrip("#"), 16)
        blank = (image & 0xffffff) == background
        image[blank] = underlay(width, height, box)[blank]
        lay.PixelBuffer.from_bytes(data[:8] + image.tobytes()).write_png(path)
        return height


def load_placement(def_file, lefs):
    """Die, core, macros and standard cells (without fill and taps) in microns"""
    sizes = read_lef_sizes(lefs)
    design = read_def(def_file)
    unit = design["unit"]
    die = [value / unit for value in design["die"]]
    macros = []
    cells = {}
    missing = set()
    for name, master, x, y, orientation in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / unit, y / unit, x / unit + width, y / unit + height)
        if master.startswith("fakeram"):
            macros.append((name, master, box))
        elif not SKIPPED_PATTERN.search(name) and not SKIPPED_PATTERN.search(master):
            cells[name] = box
    if missing:
        fail(f"no LEF size for {' '.join(sorted(missing))}")
    if len(macros) != 11:
        fail(f"expected 11 macros, found {len(macros)}")
    if not design["rows"]:
        fail(f"{def_file} has no rows")
    row_height = sizes.get(design["rows"][0][0], (0.0, 0.0))[1]
    core = (min(row[1] for row in design["rows"]) / unit, min(row[2] for row in design["rows"]) / unit,
            max(row[1] + row[3] for row in design["rows"]) / unit,
            max(row[2] for row in design["rows"]) / unit + row_height)
    return design, die, core, macros, cells


def floorplan(arguments):
    design, die, core, macros, cells = load_placement(arguments.def_file, arguments.lef)
    unit = design["unit"]
    die_width = die[2] - die[0]

    # Units
    if arguments.netlist:
        units, seeded, unplaced = assign_units(cells, read_netlist(arguments.netlist))
        method = f"{seeded} cells by name, {len(cells) - seeded - unplaced} by neighbours, {unplaced} unconnected"
    else:
        units = {name: seed_unit(name) or OTHER for name in cells}
        method = "by name only"
    counts = collections.Counter(units.values())

    # Pins by edge, in runs of neighbours
    tolerance = 0.5
    edges = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["special"] or "at" not in pin:
            continue
        x, y = pin["at"][0] / unit, pin["at"][1] / unit
        if x <= die[0] + tolerance:
            edges["west"].append((y, pin["name"]))
        elif x >= die[2] - tolerance:
            edges["east"].append((y, pin["name"]))
        elif y <= die[1] + tolerance:
            edges["south"].append((x, pin["name"]))
        else:
            edges["north"].append((x, pin["name"]))
    groups = {edge: pin_groups(sorted(pins)) for edge, pins in edges.items()}
    labels = {edge: [f"{group_label([name for _, name in group])} ({len(group)})" for group in edge_groups]
              for edge, edge_groups in groups.items()}

    # Scale from the side labels, which take their width in pixels whatever the zoom
    margin_px = 14
    left_px = max((len(text) for text in labels.get("west", [])), default=0) * Canvas.char_width + 3 * margin_px
    right_px = max((len(text) for text in labels.get("east", [])), default=0) * Canvas.char_width + 3 * margin_px
    scale = (arguments.width - left_px - right_px) / die_width
    canvas = Canvas(scale)
    tick = canvas.px(7)
    gap = tick + canvas.px(4)
    line_step = canvas.px(Canvas.char_height + 3)

    # Cells by unit
    unit_layers = {}
    for _, name, color in UNITS:
        unit_layers[name] = canvas.layer(color)
    unit_layers[OTHER] = canvas.layer(OTHER_COLOR)
    for name, box in cells.items():
        canvas.box(unit_layers[units[name]], *box)

    # Outline
    core_layer = canvas.layer(0x909090)
    outline = canvas.layer(0x000000)
    canvas.frame(core_layer, *core, canvas.px(1))
    canvas.frame(outline, die[0], die[1], die[2], die[3], canvas.px(2))

    # Macros
    macro_fill = canvas.layer(0xececec)
    macro_frame = canvas.layer(0x202020)
    for name, master, box in macros:
        canvas.box(macro_fill, *box)
        canvas.frame(macro_frame, *box, canvas.px(1.5))
        canvas.label(short_macro_name(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "center")

    # Pins, brackets and labels
    pin_layers = {edge: canvas.layer(color) for edge, color in EDGE_COLORS.items()}
    half = canvas.px(0.6)
    bottom = die[1]
    top = die[3]
    placed = collections.defaultdict(list)
    for edge, edge_groups in groups.items():
        layer = pin_layers[edge]
        for position, _ in edges[edge]:
            if edge == "west":
                canvas.box(layer, die[0] - tick, position - half, die[0], position + half)
            elif edge == "east":
                canvas.box(layer, die[2], position - half, die[2] + tick, position + half)
            elif edge == "south":
                canvas.box(layer, position - half, die[1] - tick, position + half, die[1])
            else:
                canvas.box(layer, position - half, die[3], position + half, die[3] + tick)
        for index, (group, text) in enumerate(zip(edge_groups, labels[edge])):
            low, high = group[0][0], group[-1][0]
            middle = (low + high) / 2
            if edge == "west":
                canvas.line(layer, die[0] - gap, low, die[0] - gap, high, canvas.px(2))
                canvas.label(text, die[0] - gap - canvas.px(6), middle, "right")
            elif edge == "east":
                canvas.line(layer, die[2] + gap, low, die[2] + gap, high, canvas.px(2))
                canvas.label(text, die[2] + gap + canvas.px(6), middle, "left")
            else:
                # Short runs sit close together along the south and north edges, so each label takes the first
                # line away from the edge where it clears the labels already placed.
                half_width = canvas.text_width(text) / 2 + canvas.px(8)
                step = 1
                while any(step == taken and abs(middle - at) < half_width + other for taken, at, other in placed[edge]):
                    step += 1
                placed[edge].append((step, middle, half_width))
                sign = -1 if edge == "south" else 1
                edge_y = die[1] if edge == "south" else die[3]
                canvas.line(layer, low, edge_y + sign * gap, high, edge_y + sign * gap, canvas.px(2))
                label_y = edge_y + sign * (gap + step * line_step)
                canvas.line(layer, middle, edge_y + sign * gap, middle, label_y - sign * line_step / 2, canvas.px(1))
                canvas.label(text, middle, label_y, "center")
                bottom = min(bottom, label_y - line_step)
                top = max(top, label_y + line_step)
    top = max(top, die[3] + line_step)
    if arguments.title:
        top += line_step
        canvas.label(arguments.title, (die[0] + die[2]) / 2, top, "center")
    top += line_step / 2 + canvas.px(4)

    # Legend: units, then the macro key
    left = die[0] - canvas.px(left_px) + canvas.px(margin_px)
    right = die[2] + canvas.px(right_px) - canvas.px(margin_px)
    column = (right - left) / 3
    swatch = canvas.px(10)
    row = bottom - line_step
    entries = [(name, color) for _, name, color in UNITS] + [(OTHER, OTHER_COLOR)]
    for index, (name, _) in enumerate(entries):
        x = left + (index % 3) * column
        y = row - (index // 3) * line_step
        canvas.box(unit_layers[name], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.label(f"{name} ({counts.get(name, 0)} cells)", x + swatch + canvas.px(5), y, "left")
    row -= line_step * ((len(entries) + 2) // 3)
    canvas.label(f"Cells by unit: {method}.", left, row, "left")
    row -= line_step
    canvas.label("Pins: " + ", ".join(f"{edge} {len(edges[edge])}" for edge in ("west", "east", "south", "north")
                                      if edge in edges) + "; a bracket spans a run of pins of one interface.",
                 left, row, "left")
    row -= line_step
    masters = collections.defaultdict(list)
    for name, master, _ in macros:
        masters[master].append(short_macro_name(name))
    canvas.label("Gray: " + "; ".join(f"{', '.join(sorted(names))} {master}" for master, names in sorted(masters.items())),
                 left, row, "left")
    row -= line_step * 1.5
    ordered = sorted(macros, key=lambda item: short_macro_name(item[0]))
    rows = (len(ordered) + 1) // 2
    for index, (name, _, _) in enumerate(ordered):
        x = left + (index // rows) * (right - left) / 2
        y = row - (index % rows) * line_step
        canvas.label(f"{short_macro_name(name):4s}{name}", x, y, "left")
    bottom = row - rows * line_step

    box = db.DBox(die[0] - canvas.px(left_px), bottom, die[2] + canvas.px(right_px), top)
    height = canvas.save(arguments.output, arguments.width, box)
    print(f"layout_pictures: {arguments.output}, {arguments.width} x {height} px, {len(cells)} cells, "
          f"{len(macros)} macros, {sum(len(pins) for pins in edges.values())} pins; units {method}")
    for _, name, _ in UNITS:
        print(f"layout_pictures: {name}: {counts.get(name, 0)} cells")
    print(f"layout_pictures: {OTHER}: {counts.get(OTHER, 0)} cells")


def family(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base if base.startswith("shift_clk") else base.split("_")[0]


def pin_groups(pins):
    """Runs of pins along an edge: a gap of 3 um ends a run, and so does a change between two long buses"""
    runs = []
    for position, name in pins:
        if runs and position - runs[-1][-1][-1][0] < 3.0 and family(name) == family(runs[-1][-1][-1][1]):
            runs[-1][-1].append((position, name))
        elif runs and position - runs[-1][-1][-1][0] < 3.0:
            runs[-1].append([(position, name)])
        else:
            runs.append([[(position, name)]])
    groups = []
    for run in runs:
        group = []
        previous = []
        for part in run:
            if group and len(part) >= 8 and len(previous) >= 8:
                groups.append(group)
                group = []
            group.extend(part)
            previous = part
        groups.append(group)
    return groups


def group_label(names):
    """Short label for a run of pins: their buses, with the shared prefix said once"""
    buses = []
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in buses:
            buses.append(base)
    families = []
    for base in buses:
        family = base.split("_")[0]
        if base.startswith("shift_clk"):
            family = base
        if family not in families:
            families.append(family)
    parts = []
    for family in families:
        members = [base for base in buses if base == family or (base.startswith(family + "_") and family != base)]
        if family.startswith("shift_clk") or len(members) == 1 and members[0] == family:
            parts.append(family)
        elif len(members) == 1:
            parts.append(members[0])
        else:
            parts.append(family + "_*")
    return ", ".join(parts)


def read_routing(path, unit):
    """Signal wire segments by layer, in microns; the supply's special nets are left out"""
    segments = collections.defaultdict(list)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    statement = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(.*)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            found = statement.search(line)
            if not found:
                continue
            layer = found.group(1)
            last = None
            for x_text, y_text in point.findall(found.group(2)):
                try:
                    x = float(x_text) / unit if x_text != "*" else last[0]
                    y = float(y_text) / unit if y_text != "*" else last[1]
                except (TypeError, ValueError):
                    fail(f"{path}: cannot read the wire in {line.strip()}")
                if last is not None and (x, y) != last:
                    segments[layer].append((last[0], last[1], x, y))
                last = (x, y)
    if not segments:
        fail(f"{path} has no routed signal wires")
    return segments


def read_straps(path, unit):
    """Supply wires of the special nets by layer, as (x1, y1, x2, y2, width) in microns; vias are left out"""
    straps = collections.defaultdict(list)
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+.*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("SPECIALNETS "):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            found = wire.search(line)
            if not found or found.group(2) == "0":
                continue
            x1, y1 = float(found.group(3)) / unit, float(found.group(4)) / unit
            x2 = x1 if found.group(5) == "*" else float(found.group(5)) / unit
            y2 = y1 if found.group(6) == "*" else float(found.group(6)) / unit
            straps[found.group(1)].append((x1, y1, x2, y2, float(found.group(2)) / unit))
    return straps


def tile_overlaps(x1, y1, x2, y2, origin_x, origin_y, tile):
    """Length of an axis-parallel segment in each tile that it crosses, as ((column, row), length)"""
    if y1 == y2:
        low, high = sorted((x1, x2))
        row = int((y1 - origin_y) // tile)
        for column in range(int((low - origin_x) // tile), int((high - origin_x) // tile) + 1):
            overlap = min(high, origin_x + (column + 1) * tile) - max(low, origin_x + column * tile)
            if overlap > 0:
                yield (column, row), overlap
    else:
        low, high = sorted((y1, y2))
        column = int((x1 - origin_x) // tile)
        for row in range(int((low - origin_y) // tile), int((high - origin_y) // tile) + 1):
            overlap = min(high, origin_y + (row + 1) * tile) - max(low, origin_y + row * tile)
            if overlap > 0:
                yield (column, row), overlap


def draw_outline(canvas, die, macros):
    outline = canvas.layer(0x000000)
    canvas.frame(outline, die[0], die[1], die[2], die[3], canvas.px(2))
    for name, _, box in macros:
        canvas.frame(outline, *box, canvas.px(1.5))
        canvas.label(short_macro_name(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "center")


WIRE_COLORS = {"M1": 0x808080, "M2": 0x3182bd, "M3": 0x31a354, "M4": 0xe6550d, "M5": 0x756bb1, "M6": 0xd6a000,
               "M7": 0x00a0a0}


def routed(arguments):
    design, die, _, macros, _ = load_placement(arguments.def_file, arguments.lef)
    segments = read_routing(arguments.def_file, design["unit"])
    margin_px = 12
    scale = (arguments.width - 2 * margin_px) / (die[2] - die[0])
    canvas = Canvas(scale)
    line_step = canvas.px(Canvas.char_height + 3)

    # Wires as a faint raster, each pixel the mix of its layers' colours, darker where more wire crosses it
    lengths = {name: sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in segments.get(name, []))
               for name in arguments.layers}
    layers = {name: canvas.layer(WIRE_COLORS.get(name, 0x808080)) for name in arguments.layers}

    def wiring(width, height, box):
        density = numpy.zeros((height, width))
        mixed = numpy.zeros((height, width, 3))
        for name in arguments.layers:
            if not segments.get(name):
                continue
            ends = numpy.array(segments[name])
            columns = (ends[:, [0, 2]] - box.left) / box.width() * width
            rows = (box.top - ends[:, [1, 3]]) / box.height() * height
            spans = numpy.hypot(columns[:, 1] - columns[:, 0], rows[:, 1] - rows[:, 0])
            samples = numpy.ceil(spans * 2).astype(int) + 1
            owner = numpy.repeat(numpy.arange(len(ends)), samples)
            step = numpy.arange(samples.sum()) - numpy.repeat(numpy.cumsum(samples) - samples, samples)
            fraction = step / numpy.maximum(samples[owner] - 1, 1)
            x = (columns[owner, 0] + (columns[owner, 1] - columns[owner, 0]) * fraction).astype(int)
            y = (rows[owner, 0] + (rows[owner, 1] - rows[owner, 0]) * fraction).astype(int)
            weight = (numpy.abs(ends[:, 2] - ends[:, 0]) + numpy.abs(ends[:, 3] - ends[:, 1]))[owner] / samples[owner]
            inside = (x >= 0) & (x < width) & (y >= 0) & (y < height)
            layer_density = numpy.bincount(y[inside] * width + x[inside], weights=weight[inside],
                                           minlength=width * height).reshape(height, width)
            color = WIRE_COLORS.get(name, 0x808080)
            rgb = numpy.array([(color >> 16) & 255, (color >> 8) & 255, color & 255], dtype=float)
            density += layer_density
            mixed += layer_density[:, :, None] * rgb
        # An um of wire per pixel, about a third of the busiest rows, gives half the colour.
        alpha = (1.0 - numpy.exp(-density / 1.5)) * 0.85
        mixed = mixed / numpy.maximum(density, 1e-12)[:, :, None]
        result = 255.0 * (1.0 - alpha[:, :, None]) + mixed * alpha[:, :, None]
        result = numpy.clip(result, 0, 255).astype(numpy.uint32)
        return 0xff000000 | (result[:, :, 0] << 16) | (result[:, :, 1] << 8) | result[:, :, 2]

    draw_outline(canvas, die, macros)

    # Legend
    row = die[1] - line_step
    left = die[0]
    swatch = canvas.px(10)
    column = (die[2] - die[0]) / 4
    for index, name in enumerate(arguments.layers):
        x = left + (index % 4) * column
        y = row - (index // 4) * line_step
        canvas.box(layers[name], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.label(f"{name} {lengths[name] / 1000:.1f} mm", x + swatch + canvas.px(5), y, "left")
    row -= line_step * ((len(arguments.layers) + 3) // 4)
    canvas.label(f"Signal wires of the routed layout, {sum(lengths.values()) / 1000:.1f} mm; supply straps not drawn.",
                 left, row, "left")
    top = die[3] + line_step
    if arguments.title:
        canvas.label(arguments.title, (die[0] + die[2]) / 2, top, "center")
    box = db.DBox(die[0] - canvas.px(margin_px), row - line_step, die[2] + canvas.px(margin_px), top + line_step)
    height = canvas.save(arguments.output, arguments.width, box, wiring)
    print(f"layout_pictures: {arguments.output}, {arguments.width} x {height} px, "
          + ", ".join(f"{name} {lengths[name] / 1000:.1f} mm" for name in arguments.layers))


def read_pitches(path):
    pitches = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer and layer not in pitches:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return pitches


def congestion(arguments):
    design, die, _, macros, _ = load_placement(arguments.def_file, arguments.lef)
    segments = read_routing(arguments.def_file, design["unit"])
    pitches = read_pitches(arguments.lef[0])
    tile = arguments.tile

    # Wire length of each layer in each tile, over the tracks that the supply straps leave free
    straps = read_straps(arguments.def_file, design["unit"])
    use = collections.defaultdict(float)
    blocked = collections.defaultdict(float)
    for name in arguments.layers:
        if name not in pitches:
            fail(f"{arguments.lef[0]} gives no pitch for {name}")
        for x1, y1, x2, y2 in segments.get(name, []):
            for key, length in tile_overlaps(x1, y1, x2, y2, die[0], die[1], tile):
                use[(name,) + key] += length
        for x1, y1, x2, y2, width in straps.get(name, []):
            for key, length in tile_overlaps(x1, y1, x2, y2, die[0], die[1], tile):
                blocked[(name,) + key] += length * (width + pitches[name]) / pitches[name]
    worst = {}
    for (name, column, row), length in use.items():
        free = max(tile * tile / pitches[name] - blocked[(name, column, row)], tile / pitches[name])
        ratio = length / free
        if ratio > worst.get((column, row), (0.0, ""))[0]:
            worst[(column, row)] = (ratio, name)

    # Overflow markers of the global route
    markers = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    if not os.path.isfile(arguments.report):
        fail(f"missing report {arguments.report}")
    with open(arguments.report) as stream:
        for line in stream:
            found = pattern.search(line)
            if found:
                markers.append(tuple(float(value) for value in found.groups()))

    margin_px = 12
    bar_px = 150
    scale = (arguments.width - bar_px - 2 * margin_px) / (die[2] - die[0])
    canvas = Canvas(scale)
    line_step = canvas.px(Canvas.char_height + 3)
    levels = 20
    top_ratio = 1.0
    tile_layers = [canvas.layer(heat_color(level / (levels - 1))) for level in range(levels)]
    over_layer = canvas.layer(0xff0000)
    for (column, row), (ratio, _) in worst.items():
        x = die[0] + column * tile
        y = die[1] + row * tile
        layer = over_layer if ratio > top_ratio else tile_layers[min(levels - 1, int(ratio / top_ratio * levels))]
        canvas.box(layer, x, y, min(die[2], x + tile), min(die[3], y + tile))
    draw_outline(canvas, die, macros)
    marker_layer = canvas.layer(0xff00ff)
    for x1, y1, x2, y2 in markers:
        canvas.frame(marker_layer, x1, y1, x2, y2, canvas.px(2))

    # Scale bar
    left = die[2] + canvas.px(margin_px + 8)
    bar_width = canvas.px(18)
    bottom = die[1] + canvas.px(10)
    height = die[3] - die[1] - canvas.px(30)
    for level in range(levels):
        y = bottom + height * level / levels
        canvas.box(tile_layers[level], left, y, left + bar_width, y + height / levels)
    for step in range(5):
        y = bottom + height * step / 4
        canvas.label(f"{step * 25}%", left + bar_width + canvas.px(8), y, "left")
    canvas.label("use", left, bottom + height + canvas.px(14), "left")

    ranked = sorted(worst.items(), key=lambda item: -item[1][0])[:3]
    row = die[1] - line_step
    canvas.label(f"Routed wire length over free track length per {tile:g} um tile, the busiest of "
                 f"{arguments.layers[0]} to {arguments.layers[-1]}.", die[0], row, "left")
    row -= line_step
    canvas.label("Tracks under the supply straps are taken off, macro blockages are not.", die[0], row, "left")
    row -= line_step
    canvas.label(f"Global route overflow: {len(markers)} gcell edges in {os.path.basename(arguments.report)}"
                 + (" (drawn in magenta)." if markers else "."), die[0], row, "left")
    row -= line_step
    canvas.label("Busiest tiles: " + ", ".join(f"{ratio * 100:.0f}% {name} at ({die[0] + (column + 0.5) * tile:.0f}, "
                                              f"{die[1] + (tile_row + 0.5) * tile:.0f})"
                                              for (column, tile_row), (ratio, name) in ranked), die[0], row, "left")
    top = die[3] + line_step
    if arguments.title:
        canvas.label(arguments.title, (die[0] + die[2]) / 2, top, "center")
    box = db.DBox(die[0] - canvas.px(margin_px), row - line_step, die[2] + canvas.px(bar_px + margin_px),
                  top + line_step)
    picture_height = canvas.save(arguments.output, arguments.width, box)
    print(f"layout_pictures: {arguments.output}, {arguments.width} x {picture_height} px, {len(markers)} overflow "
          f"markers, busiest tiles " + ", ".join(f"{ratio * 100:.0f}% {name}" for _, (ratio, name) in ranked))


def heat_color(fraction):
    """White through yellow and orange to dark red"""
    points = [(0.0, (255, 255, 255)), (0.35, (255, 237, 160)), (0.7, (253, 141, 60)), (1.0, (128, 0, 38))]
    for (low, low_color), (high, high_color) in zip(points, points[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
            return (red << 16) | (green << 8) | blue
    return 0x800026


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="picture", required=True)
    for name, help_text in (("floorplan", "outline, macros, cells by unit and pins by edge"),
                            ("routed", "signal wires by layer with the macros outlined"),
                            ("congestion", "routing use per tile and the global route's overflow")):
        command = commands.add_parser(name, help=help_text)
        command.add_argument("def_file", help="placed DEF, or routed for the wires")
        command.add_argument("--lef", action="append", default=[], required=True, help="technology LEF first")
        command.add_argument("--title", default="")
        command.add_argument("--width", type=int, default=900)
        command.add_argument("--output", required=True)
        if name == "floorplan":
            command.add_argument("--netlist", help="flat Verilog of the same layout, to place unnamed cells")
        else:
            command.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
        if name == "congestion":
            command.add_argument("--report", required=True, help="the global route's congestion report")
            command.add_argument("--tile", type=float, default=5.4)
    arguments = parser.parse_args()
    {"floorplan": floorplan, "routed": routed, "congestion": congestion}[arguments.picture](arguments)


if __name__ == "__main__":
    main()
