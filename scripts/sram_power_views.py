# Writes generated run-time copies of the kit's SRAM Liberty, whose clock energy depends on ce_in

import os
import re
import sys

core_hz = 900e6
shift_hz = 200e6
idle_mw = 0.05

# Leakage is part of both figures, so the clock energy carries only the rest
leakage_mw = 0.01

# Accessed every core cycle
access_mw = {
    "fakeram_256x128": 2.0,
    "fakeram7_64x256": 1.6,
    "fakeram7_128x64": 0.8,
}

default_kit_dir = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


class ViewError(Exception):
    pass


def find_group_end(lines, start):
    if "{" not in lines[start]:
        raise ViewError(f"group on line {start + 1} does not open with a brace")
    depth = 0
    for index in range(start, len(lines)):
        text = re.sub(r'"[^"]*"', '', lines[index])
        depth += text.count("{") - text.count("}")
        if depth == 0:
            return index
    raise ViewError(f"group opened on line {start + 1} never closes")


def energy_unit_pj(text):
    # Liberty energy is capacitance unit times voltage unit squared
    cap = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([0-9.]+)\s*(\w+)"', text)
    if not cap or not volt:
        raise ViewError("no capacitive_load_unit or voltage_unit")
    cap_scale = {"pf": 1.0, "ff": 1e-3}.get(cap.group(2).lower())
    volt_scale = {"v": 1.0, "mv": 1e-3}.get(volt.group(2).lower())
    if cap_scale is None or volt_scale is None:
        raise ViewError(f"units {cap.group(2)} and {volt.group(2)} not understood")
    return float(cap.group(1)) * cap_scale * (float(volt.group(1)) * volt_scale) ** 2


def power_group(indent, when, name, template, index, energy):
    lines = [f"{indent}internal_power(){{", f'{indent}    when : "{when}";']
    for edge in ("rise_power", "fall_power"):
        lines += [
            f"{indent}    {edge}({template}) {{",
            f"{indent}        index_1 {index};",
            f'{indent}        values ("{energy:.6f}, {energy:.6f}")',
            f"{indent}    }}",
        ]
    lines.append(f"{indent}}}")
    return lines


def convert(name, text):
    if not re.search(rf"^\s*library\s*\(\s*{name}\s*\)", text, re.M):
        raise ViewError(f"no library({name})")
    if not re.search(rf"^\s*cell\s*\(\s*{name}\s*\)", text, re.M):
        raise ViewError(f"no cell({name})")
    if not re.search(r"^\s*pin\s*\(\s*ce_in\s*\)", text, re.M):
        raise ViewError("no pin(ce_in)")
    unit_pj = energy_unit_pj(text)
    lines = text.split("\n")

    clock_starts = [i for i, line in enumerate(lines) if re.match(r"\s*pin\s*\(\s*clk\s*\)", line)]
    if len(clock_starts) != 1:
        raise ViewError(f"{len(clock_starts)} clk pin groups, expected 1")
    clock_start = clock_starts[0]
    clock_end = find_group_end(lines, clock_start)

    power_starts = [i for i in range(clock_start, clock_end)
                    if re.match(r"\s*internal_power\s*\(\s*\)", lines[i])]
    if len(power_starts) != 1:
        raise ViewError(f"{len(power_starts)} internal_power groups on clk, expected 1")
    power_start = power_starts[0]
    power_end = find_group_end(lines, power_start)
    group = lines[power_start:power_end + 1]
    if any("when" in line for line in group):
        raise ViewError("clk internal_power already has a when condition")

    # Both edges must be flat tables on the same template and index
    found = {}
    for edge in ("rise_power", "fall_power"):
        start = [i for i, line in enumerate(group) if re.match(rf"\s*{edge}\s*\(", line)]
        if len(start) != 1:
            raise ViewError(f"clk {edge} missing or repeated")
        body = group[start[0]:find_group_end(group, start[0]) + 1]
        template = re.match(rf"\s*{edge}\s*\(\s*(\w+)\s*\)", body[0])
        index = re.search(r"index_1\s*(\(\s*\"[^\"]*\"\s*\))", "\n".join(body))
        values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', "\n".join(body))
        if not template or not index or not values:
            raise ViewError(f"clk {edge} has no template, index_1 or one-row values")
        numbers = [float(value) for value in values.group(1).split(",")]
        if len(set(numbers)) != 1:
            raise ViewError(f"clk {edge} energy depends on slew ({values.group(1)})")
        found[edge] = (template.group(1), index.group(1), numbers[0])
    if found["rise_power"][:2] != found["fall_power"][:2]:
        raise ViewError("clk rise and fall power use different templates")
    template, index, kit_energy = found["rise_power"]

    # Leakage in the view's own unit
    leakage = re.findall(r"^(\s*)cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if len(leakage) != 1:
        raise ViewError(f"{len(leakage)} cell_leakage_power lines, expected 1")
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"([0-9.]+)\s*(\w+)"', text)
    if not leakage_unit:
        raise ViewError("no leakage_power_unit")
    leakage_scale_mw = {"uw": 1e-3, "nw": 1e-6, "mw": 1.0, "pw": 1e-9}.get(leakage_unit.group(2).lower())
    if leakage_scale_mw is None:
        raise ViewError(f"leakage unit {leakage_unit.group(2)} not understood")
    kit_leakage_mw = float(leakage[0][1]) * float(leakage_unit.group(1)) * leakage_scale_mw
    leakage_value = leakage_mw / (float(leakage_unit.group(1)) * leakage_scale_mw)

    # Half of each cycle's energy on each edge, in the view's own energy unit
    access_pj = (access_mw[name] - leakage_mw) * 1e-3 / core_hz * 1e12
    idle_pj = (idle_mw - leakage_mw) * 1e-3 / shift_hz * 1e12
    indent = re.match(r"(\s*)", lines[power_start]).group(1)
    replacement = (power_group(indent, "ce_in", name, template, index, access_pj / 2 / unit_pj)
                   + power_group(indent, "!ce_in", name, template, index, idle_pj / 2 / unit_pj))

    header = (f"/* Generated by scripts/sram_power_views.py from the kit's {name}.lib: clk energy "
              f"{access_pj:.4f} pJ per accessed cycle and {idle_pj:.4f} pJ per idle cycle, "
              f"in place of {2 * kit_energy * unit_pj:.4f} pJ, and leakage {leakage_mw} mW in place of "
              f"{kit_leakage_mw:.4f} mW, so that a macro draws {access_mw[name]} mW accessed every core cycle "
              f"and {idle_mw} mW idle in shift. Do not edit. */")
    body = lines[:power_start] + replacement + lines[power_end + 1:]
    body = [re.sub(r"^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+(\s*;)", rf"\g<1>{leakage_value:.3f}\g<2>", line)
            for line in body]
    return "\n".join([header] + body)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: sram_power_views.py OUT_DIR [KIT_LIB_DIR]")
    out_dir = sys.argv[1]
    kit_dir = sys.argv[2] if len(sys.argv) == 3 else default_kit_dir
    os.makedirs(out_dir, exist_ok=True)

    failed = False
    for name in access_mw:
        source = os.path.join(kit_dir, f"{name}.lib")
        try:
            with open(source) as handle:
                view = convert(name, handle.read())
        except (OSError, ValueError, ViewError) as error:
            print(f"sram_power_views: {source}: {error}", file=sys.stderr)
            failed = True
            continue
        target = os.path.join(out_dir, f"{name}.lib")
        with open(target, "w") as handle:
            handle.write(view)
        print(f"sram_power_views: wrote {target}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
