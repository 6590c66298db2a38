# Rewrites the supply pins of the abstract LEF as the M9 straps under each net's own bump pads

import re
import sys

from bump_sources import bump_first, bump_pitch, pad_size

pin_layer = "M9"


class LefError(Exception):
    pass


def read_macro(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise LefError("no SIZE in the macro")
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", match.group(2), re.M)
        if not use:
            continue
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 5:
                    raise LefError(f"pin {match.group(1)}: unparsed line: {line.strip()}")
                if layer == pin_layer:
                    rects.append(tuple(float(value) for value in words[1:]))
        supplies[match.group(1)] = (use.group(1), rects, match.span())
    return (float(size.group(1)), float(size.group(2))), supplies


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_supply_pins.py ABSTRACT_LEF OUT_LEF")
    source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            text = handle.read()
        (width, height), supplies = read_macro(text)
    except (OSError, ValueError, LefError) as error:
        sys.exit(f"lef_supply_pins: {source}: {error}")

    nets = {use: [name for name, (kind, _, _) in supplies.items() if kind == use] for use in ("POWER", "GROUND")}
    if len(nets["POWER"]) != 1 or len(nets["GROUND"]) != 1:
        sys.exit(f"lef_supply_pins: expected one power and one ground pin, found {nets}")
    power, ground = nets["POWER"][0], nets["GROUND"][0]

    # Bumps alternate by row and column, with VDD on the south-west one, as in the IR feed points
    ports = {power: [], ground: []}
    columns = int((width - bump_first) // bump_pitch) + 1
    rows = int((height - bump_first) // bump_pitch) + 1
    for column in range(columns):
        for row in range(rows):
            x = bump_first + column * bump_pitch
            y = bump_first + row * bump_pitch
            net = power if (column + row) % 2 == 0 else ground
            left, bottom = max(x - pad_size / 2, 0.0), max(y - pad_size / 2, 0.0)
            right, top = min(x + pad_size / 2, width), min(y + pad_size / 2, height)
            shapes = []
            for x1, y1, x2, y2 in supplies[net][1]:
                shape = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
                if shape[0] < shape[2] and shape[1] < shape[3]:
                    shapes.append(shape)
            if not shapes:
                sys.exit(f"lef_supply_pins: {net} bump at ({x:g}, {y:g}) has no {pin_layer} strap of its net under its pad")
            ports[net].append(shapes)

    # Pins from the last in the file to the first, so that the spans stay valid
    for net in sorted(ports, key=lambda name: supplies[name][2][0], reverse=True):
        use, _, (start, end) = supplies[net]
        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for shapes in ports[net]:
            lines += ["    PORT", f"      LAYER {pin_layer} ;"]
            lines += [f"        RECT  {' '.join(number(value) for value in shape)} ;" for shape in shapes]
            lines.append("    END")
        lines.append(f"  END {net}")
        text = text[:start] + "\n".join(lines) + "\n" + text[end:]

    note = (f"# Supply pins on {pin_layer} under the {pad_size:g} um bump pads ({bump_pitch:g} um pitch), "
            "written by scripts/lef_supply_pins.py\n")
    first_line_end = text.index("\n") + 1
    with open(target, "w") as handle:
        handle.write(text[:first_line_end] + note + text[first_line_end:])
    for net in (power, ground):
        print(f"lef_supply_pins: {net}: {len(ports[net])} pads, "
              f"{sum(len(shapes) for shapes in ports[net])} {pin_layer} shapes")


if __name__ == "__main__":
    main()
