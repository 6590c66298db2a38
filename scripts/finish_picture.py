#!/usr/bin/env python3
"""Draws a layout as a PNG for the README."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Plain colours for the signal metals, which the platform draws in pale hatching
COLORS = {"19": 0x808080, "20": 0x3060ff, "30": 0x30c030, "40": 0xff4040, "50": 0xffd020, "60": 0xd040d0,
          "70": 0x40d0d0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS or DEF with its LEFs given by --lef")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the platform (.lyp)")
    parser.add_argument("--tech", help="KLayout technology file, needed for a DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--show", action="append", default=[], help="GDS layer numbers drawn; default all")
    parser.add_argument("--markers", help="congestion or DRC report whose bbox lines are drawn in red")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    options = db.LoadLayoutOptions()
    if arguments.tech:
        technology = db.Technology.create_technology("flc_picture")
        technology.load(arguments.tech)
        options = technology.load_layout_options
        options.lefdef_config.lef_files = arguments.lef
        options.lefdef_config.read_lef_with_def = False
    index = view.load_layout(arguments.layout, options, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()

    # Markers
    # Each gcell is half a micron wide, so a marker is drawn at least 2 um across to be seen.
    marker_count = 0
    if arguments.markers:
        layout = view.cellview(index).layout()
        top = view.cellview(index).cell
        marker_layer = layout.layer(1000, 0)
        pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
        with open(arguments.markers) as stream:
            for line in stream:
                found = pattern.search(line)
                if not found:
                    continue
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                box = db.DBox(x1, y1, x2, y2).enlarged(max(0.0, 1.0 - (x2 - x1) / 2), max(0.0, 1.0 - (y2 - y1) / 2))
                top.shapes(marker_layer).insert(box)
                marker_count += 1
        properties = lay.LayerPropertiesNode()
        properties.source = "1000/0@1"
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        arguments.show.append("1000")

    # Wells, fins and the supply straps cover the whole block and hide the cells and wires, so only the
    # layers asked for are drawn.
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if arguments.show:
            number = properties.source.split("/")[0]
            properties.visible = number in arguments.show
            if properties.visible and number in COLORS:
                properties.fill_color = COLORS[number]
                properties.frame_color = COLORS[number]
                properties.dither_pattern = 0
            view.set_layer_properties(layer, properties)
            shown += properties.visible
        layer.next()
    if arguments.show and not shown:
        print(f"finish_picture: no layer matches {arguments.show}")
        sys.exit(1)

    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.output, arguments.width, height)
    print(f"finish_picture: {arguments.output}, {arguments.width} x {height} px, {marker_count} markers")


if __name__ == "__main__":
    main()
