# Writes the generated IR feed points of each supply net, on its own bumps' pads, as sign-off power sources

import re
import sys

bump_pitch = 50.0
bump_first = 25.0
pad_size = 20.0
point_step = 2.0
strap_layers = ["M9", "M8"]


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError("no UNITS, rectangular DIEAREA or SPECIALNETS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    nets = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise DefError(f"unparsed special net text: {statement.strip()[:60]}")
            continue
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)", statement)
        if not use:
            continue
        nets[head.group(1)] = (use.group(1), parse_wires(statement, scale))
    return die_box, nets


def parse_wires(statement, scale):
    wires = []
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        layer = re.match(r"\s*(\w+)\s+(\d+)", segment)
        if not layer:
            raise DefError(f"unparsed wire: {segment.strip()[:60]}")
        if layer.group(1) not in strap_layers:
            continue
        width = int(layer.group(2)) / scale
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if width == 0 or len(points) < 2:
            continue
        if len(points) != 2:
            raise DefError(f"wire with {len(points)} points on {layer.group(1)}")
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
        if x1 != x2 and y1 != y2:
            raise DefError(f"diagonal wire on {layer.group(1)}")
        wires.append((layer.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    return wires


def pad_points(wire, pad):
    layer, x1, y1, x2, y2, width = wire
    left, bottom, right, top = pad
    vertical = x1 == x2
    if vertical:
        low, high, across = max(y1, bottom), min(y2, top), x1
        if not left <= across <= right:
            return []
    else:
        low, high, across = max(x1, left), min(x2, right), y1
        if not bottom <= across <= top:
            return []
    if high - low < point_step:
        return []
    count = int((high - low) / point_step)
    start = (low + high) / 2 - (count - 1) * point_step / 2
    along = [round(start + index * point_step, 3) for index in range(count)]
    if vertical:
        return [[layer, round(across, 3), value] for value in along]
    return [[layer, value, round(across, 3)] for value in along]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py DEF OUT_TOML")
    def_path, out_path = sys.argv[1:]
    try:
        die, nets = read_def(def_path)
    except (OSError, ValueError, DefError) as error:
        sys.exit(f"bump_sources: {def_path}: {error}")

    supplies = {use: [name for name, (kind, _) in nets.items() if kind == use] for use in ("POWER", "GROUND")}
    if len(supplies["POWER"]) != 1 or len(supplies["GROUND"]) != 1:
        sys.exit(f"bump_sources: expected one power and one ground net, found {supplies}")
    power, ground = supplies["POWER"][0], supplies["GROUND"][0]

    # Top strap layer that both nets have
    layers = [layer for layer in strap_layers
              if all(any(wire[0] == layer for wire in nets[net][1]) for net in (power, ground))]
    if not layers:
        sys.exit(f"bump_sources: no {' or '.join(strap_layers)} straps on both {power} and {ground}")
    layer = layers[0]

    # Bumps alternate by row and column, with VDD on the south-west one
    sources = {power: [], ground: []}
    bumps = {power: 0, ground: 0}
    columns = int((die[2] - die[0] - bump_first) // bump_pitch) + 1
    rows = int((die[3] - die[1] - bump_first) // bump_pitch) + 1
    for column in range(columns):
        for row in range(rows):
            x = die[0] + bump_first + column * bump_pitch
            y = die[1] + bump_first + row * bump_pitch
            net = power if (column + row) % 2 == 0 else ground
            pad = (x - pad_size / 2, y - pad_size / 2, x + pad_size / 2, y + pad_size / 2)
            points = []
            for wire in nets[net][1]:
                if wire[0] == layer:
                    points += pad_points(wire, pad)
            if not points:
                sys.exit(f"bump_sources: {net} bump at ({x:g}, {y:g}) has no {layer} strap of its net under its pad")
            sources[net] += points
            bumps[net] += 1

    lines = [
        f"# Generated by scripts/bump_sources.py from {def_path}; do not edit",
        f"# Die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {bump_pitch:g} um bump pitch, {pad_size:g} um pads, "
        f"{bumps[power]} {power} and {bumps[ground]} {ground} bumps",
        "",
        "[power]",
    ]
    for net in (power, ground):
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{point[0]}", {point[1]:.3f}, {point[2]:.3f}],' for point in sources[net]]
        lines.append("]")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for net in (power, ground):
        print(f"bump_sources: {net}: {bumps[net]} bumps, {len(sources[net])} points on {layer}")


if __name__ == "__main__":
    main()
