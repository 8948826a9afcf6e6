#!/usr/bin/env python3
"""Checks of a level's hand-off views against its final layout."""

import argparse
import bisect
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TOLERANCE = 0.01
STA_TIMEOUT = 3600


class CheckFailed(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Pins

def def_pins(path):
    """Name, layers and placed points of each pin in the DEF's PINS section, and the die."""
    if not os.path.isfile(path):
        raise CheckFailed(f"{path} is missing")
    units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = pins.setdefault(words[1].replace("\\", ""), {"layers": set(), "points": [], "use": "SIGNAL"})
                    if "USE" in words:
                        current["use"] = words[words.index("USE") + 1]
                if current is None:
                    continue
                for match in re.finditer(r"\+ LAYER (\S+)", line):
                    current["layers"].add(match.group(1))
                for match in re.finditer(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line):
                    current["points"].append((float(match.group(1)), float(match.group(2))))
    if units is None or die is None or not pins:
        raise CheckFailed(f"{path}: no UNITS, DIEAREA or PINS")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["points"] = [(x * scale, y * scale) for x, y in pin["points"]]
    return pins, die


def lef_pins(path):
    """Name, layers and rectangle centres of each pin of the abstract's macro, and the macro's size."""
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckFailed(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    origin = re.search(r"ORIGIN (\S+) (\S+) ;", body)
    if not size:
        raise CheckFailed(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name = match.group(1).replace("\\", "")
        pin = {"layers": set(), "points": [], "use": "SIGNAL"}
        use = re.search(r"USE (\S+) ;", match.group(2))
        if use:
            pin["use"] = use.group(1)
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                pin["layers"].add(layer)
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["points"].append(((x1 + x2) / 2 + shift[0], (y1 + y2) / 2 + shift[1]))
        pins[name] = pin
    if not pins:
        raise CheckFailed(f"{path}: the macro has no pins")
    return pins, (0.0, 0.0, width, height)


def side(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pins(args):
    lef, lef_die = lef_pins(args.lef)
    layout, die = def_pins(args.def_file)
    if abs((die[2] - die[0]) - lef_die[2]) > 0.01 or abs((die[3] - die[1]) - lef_die[3]) > 0.01:
        raise CheckFailed(f"abstract size {lef_die[2]} by {lef_die[3]} against the die's {die[2] - die[0]} by {die[3] - die[1]}")
    faults = []
    for name in sorted(set(layout) - set(lef)):
        faults.append(f"{name}: in the DEF, not in the abstract")
    for name in sorted(set(lef) - set(layout)):
        faults.append(f"{name}: in the abstract, not in the DEF")
    supplies = 0
    for name in sorted(set(layout) & set(lef)):
        ours, theirs = layout[name], lef[name]
        if ours["layers"] != theirs["layers"]:
            faults.append(f"{name}: layers {sorted(theirs['layers'])} in the abstract, {sorted(ours['layers'])} in the DEF")
        if ours["use"] in ("POWER", "GROUND"):
            supplies += 1
            if theirs["layers"] != {args.top_layer}:
                faults.append(f"{name}: supply pin on {sorted(theirs['layers'])}, not on {args.top_layer} alone")
            continue
        if not ours["points"] or not theirs["points"]:
            faults.append(f"{name}: no shape to place it")
            continue
        ours_sides = {side(point, die) for point in ours["points"]}
        theirs_sides = {side(point, lef_die) for point in theirs["points"]}
        if ours_sides != theirs_sides:
            faults.append(f"{name}: on the {'/'.join(sorted(theirs_sides))} side in the abstract, "
                          f"{'/'.join(sorted(ours_sides))} in the DEF")
    if supplies < 2:
        faults.append(f"{supplies} supply pins in the DEF, against VDD and VSS")
    for fault in faults:
        print(f"FAIL pins: {fault}")
    if faults:
        raise CheckFailed(f"{len(faults)} pin faults in {args.lef}")
    signals = len(layout) - supplies
    print(f"pins: {signals} signal and {supplies} supply pins of {args.lef} equal the DEF's in name, layer and side")


# Liberty of the timing model

def liberty_groups(text):
    """The Liberty file as nested (name, arguments, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1][2][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(name, arguments)
                index = close + 2 if after == ";" else close + 1
        else:
            index += 1
    return root


def numbers(values):
    return [float(word) for value in values for word in value.replace('"', "").split(",") if word.strip()]


class Table:
    """A Liberty table of up to two axes, with the axes of its template where it gives none."""

    def __init__(self, group, templates):
        template = templates.get(group[1][0] if group[1] else "scalar", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.axes = [numbers(group[2].get(f"index_{index}", template.get(f"index_{index}", []))) for index in (1, 2)]
        self.values = numbers(group[2].get("values", []))
        rows = len(self.axes[0]) or 1
        columns = len(self.axes[1]) or 1
        if len(self.values) != rows * columns:
            raise CheckFailed(f"table of {len(self.values)} values on axes of {rows} and {columns}")

    def at(self, point):
        """Bilinear interpolation, at point[variable] on each axis."""
        def bracket(axis, value):
            if len(axis) < 2:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

        first = bracket(self.axes[0], point.get(self.variables[0], 0.0))
        second = bracket(self.axes[1], point.get(self.variables[1], 0.0))
        columns = len(self.axes[1]) or 1

        def value(row, column):
            return self.values[row * columns + column]

        low = value(first[0], second[0]) + (value(first[0], second[1]) - value(first[0], second[0])) * second[2]
        high = value(first[1], second[0]) + (value(first[1], second[1]) - value(first[1], second[0])) * second[2]
        return low + (high - low) * first[2]


def model_arcs(path):
    """Setup, hold and clock-to-output arcs of the model's cell, its pins, units and name. Clock-to-output arcs
    come late and early: the early ones stand in the groups with an sdf_cond."""
    root = liberty_groups(read_text(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise CheckFailed(f"{path}: no library group")
    library = libraries[0]
    unit = library[2].get("time_unit", "")
    scales = {"1ps": 1e-12, "1ns": 1e-9, "10ps": 1e-11, "100ps": 1e-10}
    if unit not in scales:
        raise CheckFailed(f"{path}: time_unit '{unit}' not understood")
    loads = {"ff": 1e-15, "pf": 1e-12}
    load_unit = library[2].get("capacitive_load_unit", [])
    if len(load_unit) != 2 or load_unit[1].lower() not in loads:
        raise CheckFailed(f"{path}: capacitive_load_unit {load_unit} not understood")
    load_unit = float(load_unit[0]) * loads[load_unit[1].lower()]
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: {len(cells)} cells, against one")
    arcs = {}
    pins = set()

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                pins.add(child[1][0])
                for timing in (entry for entry in child[3] if entry[0] == "timing"):
                    kind = timing[2].get("timing_type", "combinational")
                    related = timing[2].get("related_pin", "")
                    side = "min" if "sdf_cond" in timing[2] else "max"
                    for table in timing[3]:
                        if table[0] in ("rise_constraint", "fall_constraint"):
                            side = "max" if kind.startswith("setup") else "min"
                            arcs[(kind, child[1][0], related, table[0].split("_")[0], side)] = Table(table, templates)
                        elif table[0] in ("cell_rise", "cell_fall"):
                            arcs[(kind, child[1][0], related, table[0].split("_")[1], side)] = Table(table, templates)
            elif child[0] == "bus":
                visit(child)

    visit(cells[0])
    return arcs, pins, scales[unit], load_unit, cells[0][1][0]


def check_timing(args):
    corner = args.corner
    views = args.views
    netlist = os.path.join(views, f"{args.level}.v")
    spef = os.path.join(views, f"{args.level}_{corner}.spef")
    model = os.path.join(views, f"{args.level}_{corner}.lib")
    sdc = os.path.join(args.constraints, f"{args.level}_func.sdc")
    for path in [netlist, spef, model, sdc] + args.libs:
        if not os.path.isfile(path):
            raise CheckFailed(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    figures = os.path.join(args.work, "figures.tsv")
    log = os.path.join(args.work, "sta.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, CHECK_LIBS=" ".join(args.libs), CHECK_NETLIST=netlist, CHECK_TOP=args.top,
                       CHECK_SPEF=spef, CHECK_CONSTRAINTS=os.path.abspath(args.constraints), CHECK_SDC=sdc,
                       CHECK_MODEL=model, CHECK_OUT=figures)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.sta, "-no_splash", "-exit", os.path.join(HERE, "check_views.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=STA_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"OpenSTA ran past {STA_TIMEOUT} s, see {log}")
    lines = open(figures).read().splitlines() if os.path.exists(figures) else []
    unlinked = [line.split("\t") for line in lines if line.startswith("unlinked\t")]
    for _, instance, cell in unlinked[:10]:
        print(f"FAIL timing {args.level} {corner}: instance {instance} of {cell}, which no kit library holds")
    if unlinked:
        raise CheckFailed(f"{len(unlinked)} instances of {netlist} without a kit cell")
    if status != 0 or not lines or lines[-1] != "model_read\t1":
        raise CheckFailed(f"OpenSTA stopped (exit {status}), see {log}")

    periods, reference, loads, ports, unlinked = {}, {}, {}, {}, []
    linked = 0
    for line in lines:
        words = line.split("\t")
        kind = words[0]
        if kind == "clock":
            periods[words[1]] = float(words[2])
        elif kind in ("setup", "hold"):
            _, port, clock, edge, rf, value = words
            edge = {"rise": "rising", "fall": "falling", "^": "rising", "v": "falling"}.get(edge, edge)
            reference[(f"{kind}_{edge}", port, clock, rf, "max" if kind == "setup" else "min")] = float(value)
        elif kind == "clock_to_output":
            _, port, clock, rf, side, value = words
            reference[("rising_edge", port, clock, rf, side)] = float(value)
        elif kind == "min_period":
            _, port, clock, value = words
            for rf in ("rise", "fall"):
                reference[("minimum_period", port, clock, rf, "min")] = float(value)
        elif kind == "load":
            loads[words[1]] = float(words[2])
        elif kind == "port":
            ports[words[1]] = words[2]
        elif kind == "unlinked":
            unlinked.append(f"{words[1]} ({words[2]})")
        elif kind == "linked":
            linked = int(words[1])
        elif kind != "model_read":
            raise CheckFailed(f"{figures}: line not understood: {line}")

    faults = []
    if unlinked:
        faults.append(f"{len(unlinked)} instances without a kit cell, first {unlinked[0]}")
    if linked == 0:
        faults.append("no instance linked")

    arcs, model_pins, unit, load_unit, cell = model_arcs(model)
    if cell != args.top:
        faults.append(f"model cell {cell}, against {args.top}")
    for name in sorted(set(ports) ^ model_pins):
        faults.append(f"port {name} in {'the netlist' if name in ports else 'the model'} alone")

    compared = {"setup": 0, "hold": 0, "clock_to_output": 0, "minimum": 0}
    worst = (0.0, "")
    checked = {key: value for key, value in arcs.items() if key[0] in ("setup_rising", "setup_falling", "hold_rising",
                                                                      "hold_falling", "rising_edge", "falling_edge",
                                                                      "minimum_period")}
    for key in sorted(set(reference) | set(checked)):
        kind, port, clock, rf, side = key
        label = f"{kind} {port} {clock} {rf} {side}"
        if key not in checked:
            faults.append(f"{label}: {reference[key] * 1e9:.4f} ns in the design, no arc in the model")
            continue
        if key not in reference:
            faults.append(f"{label}: an arc in the model, none in the design")
            continue
        if clock not in periods:
            faults.append(f"{label}: clock {clock} unknown")
            continue
        if kind.endswith("_edge"):
            if port not in loads:
                faults.append(f"{label}: no load for the port")
                continue
            # The clock arrives at the port with no transition, and the port drives its own wire alone.
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[port] / load_unit}
            ours = checked[key].at(point) * unit
            compared["clock_to_output"] += 1
        else:
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            ours = checked[key].at(point) * unit
            compared[kind.split("_")[0]] += 1
        gap = abs(ours - reference[key]) / periods[clock]
        if gap > worst[0]:
            worst = (gap, label)
        if gap > TOLERANCE:
            faults.append(f"{label}: {ours * 1e9:.4f} ns in the model, {reference[key] * 1e9:.4f} ns in the design, "
                          f"{gap * 100:.2f}% of the period")
    for fault in faults[:int(os.environ.get("CHECK_VIEWS_SHOWN", "40"))]:
        print(f"FAIL timing {args.level} {corner}: {fault}")
    if faults:
        raise CheckFailed(f"{len(faults)} timing faults in {model}")
    if not all(compared.values()):
        raise CheckFailed(f"{model}: nothing compared for {[kind for kind, count in compared.items() if not count]}")
    print(f"timing {args.level} {corner}: {linked} instances linked against the kit, "
          f"{compared['setup']} setup, {compared['hold']} hold, {compared['clock_to_output']} clock-to-output and "
          f"{compared['minimum']} minimum period arcs agree, worst {worst[0] * 100:.3f}% of the period ({worst[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="abstract pins against the DEF's")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--top-layer", required=True)
    timing = commands.add_parser("timing", help="timing model against the routed design at one corner")
    timing.add_argument("--level", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--views", required=True)
    timing.add_argument("--constraints", required=True)
    timing.add_argument("--work", required=True)
    timing.add_argument("--libs", nargs="+", required=True)
    timing.add_argument("--top", default="css_top")
    timing.add_argument("--sta", default="sta")
    args = parser.parse_args()
    try:
        check_pins(args) if args.command == "pins" else check_timing(args)
    except CheckFailed as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
