#!/usr/bin/env python3
"""Holds a level to the die, pins and supply grid of the level whose slot it takes, from two LEFs or two DEFs."""
import argparse
import collections
import dataclasses
import re
import sys
from fractions import Fraction
from pathlib import Path

SIDES = ("west", "east", "south", "north")
SHOWN = 3
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "PROPERTY")


class Failure(Exception):
    pass


@dataclasses.dataclass
class Pin:
    direction: str = None
    use: str = "SIGNAL"
    shapes: set = dataclasses.field(default_factory=set)


@dataclasses.dataclass
class Layout:
    kind: str
    cell: str
    die: tuple
    pins: dict
    grid: dict = None


def microns(value):
    return f"{float(value):g}"


def shape_text(shape):
    layer, box = shape
    return f"{layer} ({', '.join(microns(value) for value in box)})"


def sides(box, die):
    touched = [side for side, edge in zip(SIDES, (box[0] <= die[0], box[2] >= die[2], box[1] <= die[1], box[3] >= die[3]))
               if edge]
    return touched or ["inside"]


# LEF abstract

def lef_statements(path):
    """Statements of a LEF file with their line numbers, comments removed and each statement's tokens joined."""
    pending, start = [], 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if not pending:
            start = number
        pending += tokens
        opener = pending[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "END")
        if opener or pending[-1] == ";":
            yield start, pending
            pending = []
    if pending:
        raise Failure(f"{path}:{start}: statement without its closing semicolon")


def read_lef(path):
    cell, size, origin, units = None, None, (0, 0), None
    pins = {}
    statements = lef_statements(path)
    ended = False

    def block(name):
        """Skip a block up to its END line."""
        for number, tokens in statements:
            if tokens[:2] == ["END", name] or (name is None and tokens == ["END"]):
                return
        raise Failure(f"{path}: the block {name or 'OBS'} has no END")

    for number, tokens in statements:
        keyword = tokens[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            continue
        if keyword == "UNITS":
            for number, tokens in statements:
                if tokens[:2] == ["DATABASE", "MICRONS"]:
                    units = int(tokens[2])
                elif tokens == ["END", "UNITS"]:
                    break
            continue
        if keyword == "PROPERTYDEFINITIONS":
            block("PROPERTYDEFINITIONS")
            continue
        if tokens == ["END", "LIBRARY"]:
            ended = True
            break
        if keyword != "MACRO" or len(tokens) != 2:
            raise Failure(f"{path}:{number}: unparsed statement {' '.join(tokens)}")
        if cell is not None:
            raise Failure(f"{path}:{number}: a second macro, {tokens[1]}, after {cell}")
        cell = tokens[1]

        # Macro
        for number, tokens in statements:
            keyword = tokens[0]
            if tokens == ["END", cell]:
                break
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                continue
            if keyword == "ORIGIN":
                origin = (Fraction(tokens[1]), Fraction(tokens[2]))
            elif keyword == "SIZE" and len(tokens) == 5 and tokens[2] == "BY":
                size = (Fraction(tokens[1]), Fraction(tokens[3]))
            elif keyword == "OBS":
                block(None)
            elif keyword == "PIN" and len(tokens) == 2:
                pins[tokens[1]] = read_lef_pin(path, tokens[1], statements)
            else:
                raise Failure(f"{path}:{number}: unparsed statement {' '.join(tokens)} in macro {cell}")
        else:
            raise Failure(f"{path}: macro {cell} has no END")

    if not ended:
        raise Failure(f"{path} ends without END LIBRARY")
    if cell is None or size is None:
        raise Failure(f"{path} has no macro with a SIZE")
    if units is None:
        raise Failure(f"{path} has no DATABASE MICRONS")
    for name, pin in pins.items():
        if not pin.shapes:
            raise Failure(f"{path}: pin {name} has no shape")
        pin.shapes = {(layer, tuple(value + origin[index % 2] for index, value in enumerate(box)))
                      for layer, box in pin.shapes}
    return Layout("LEF", cell, (Fraction(0), Fraction(0), size[0], size[1]), pins)


def read_lef_pin(path, name, statements):
    pin = Pin()
    layer = None
    for number, tokens in statements:
        keyword = tokens[0]
        if tokens == ["END", name]:
            return pin
        if keyword == "DIRECTION":
            pin.direction = tokens[1]
        elif keyword == "USE":
            pin.use = tokens[1]
        elif keyword in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            continue
        elif tokens == ["PORT"] or tokens == ["END"]:
            layer = None
        elif keyword == "LAYER":
            layer = tokens[1]
        elif keyword == "RECT" and layer:
            values = [value for value in tokens[1:-1] if value != "MASK"]
            if tokens[1] == "MASK":
                values = values[1:]
            if len(values) != 4:
                raise Failure(f"{path}:{number}: unparsed rectangle of pin {name}")
            x1, y1, x2, y2 = map(Fraction, values)
            pin.shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise Failure(f"{path}:{number}: unparsed statement {' '.join(tokens)} in pin {name}")
    raise Failure(f"{path}: pin {name} has no END")


# DEF layout

def def_section(text, path, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no complete {name} section")
    statements = [statement.split() for statement in match[2].split(";") if statement.strip()]
    if len(statements) != int(match[1]):
        raise Failure(f"{path}: {name} declares {match[1]} entries and holds {len(statements)}")
    return statements


def orient(point, orientation):
    x, y = point
    turned = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
              "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turned:
        raise Failure(f"unknown orientation {orientation}")
    return turned[orientation]


def points(tokens, path, where):
    """Coordinates of '( x y )' groups, with '*' taking the previous value, and any via name after each point."""
    found, index, last = [], 0, (None, None)
    while index < len(tokens):
        if tokens[index] != "(":
            found.append(tokens[index])
            index += 1
            continue
        close = tokens.index(")", index) if ")" in tokens[index:] else -1
        values = tokens[index + 1:close]
        if close < 0 or len(values) not in (2, 3):
            raise Failure(f"{path}: unparsed point in {where}")
        x, y = (last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
        if x is None or y is None:
            raise Failure(f"{path}: '*' with no previous point in {where}")
        extension = int(values[2]) if len(values) == 3 else 0
        found.append((x, y, extension))
        last = (x, y)
        index = close + 1
    return found


def read_def_pin(tokens, path, units):
    name = tokens[1]
    pin = Pin()
    shapes, placement = [], None
    parts = " ".join(tokens[2:]).split("+")[1:]
    for part in parts:
        fields = part.split()
        if not fields:
            raise Failure(f"{path}: empty option in pin {name}")
        keyword = fields[0]
        if keyword == "DIRECTION":
            pin.direction = fields[1]
        elif keyword == "USE":
            pin.use = fields[1]
        elif keyword in ("NET", "SPECIAL", "PORT", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            if keyword == "PORT" and placement is not None:
                raise Failure(f"{path}: pin {name} has more than one placed port")
        elif keyword == "LAYER":
            layer, rest = fields[1], fields[2:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            corners = points(rest, path, f"pin {name}")
            if len(corners) != 2 or any(isinstance(corner, str) for corner in corners):
                raise Failure(f"{path}: unparsed layer shape of pin {name}")
            shapes.append((layer, corners[0][:2], corners[1][:2]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location = points(fields[1:], path, f"pin {name}")
            if len(location) != 2 or not isinstance(location[1], str):
                raise Failure(f"{path}: unparsed placement of pin {name}")
            placement = (location[0][:2], location[1])
        else:
            raise Failure(f"{path}: unparsed option {keyword} of pin {name}")
    if not shapes:
        raise Failure(f"{path}: pin {name} has no shape")
    if placement is None:
        raise Failure(f"{path}: pin {name} is not placed")
    (origin_x, origin_y), orientation = placement
    for layer, first, second in shapes:
        corners = [orient(corner, orientation) for corner in (first, second)]
        xs = [Fraction(origin_x + corner[0], units) for corner in corners]
        ys = [Fraction(origin_y + corner[1], units) for corner in corners]
        pin.shapes.add((layer, (min(xs), min(ys), max(xs), max(ys))))
    return name, pin


def read_grid(statements, path, units):
    """Wires and vias of each supply net: wires as (layer, shape, box), vias as (name, point), in um."""
    grid = {}
    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            raise Failure(f"{path}: unparsed special net {' '.join(tokens[:4])}")
        name = tokens[1]
        text = " ".join(tokens[2:])
        use = re.search(r"\+ USE (\S+)", text)
        if not use or use[1] not in ("POWER", "GROUND"):
            continue
        items = collections.Counter()
        for wire in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
            fields = wire.split()
            if len(fields) < 3:
                raise Failure(f"{path}: unparsed wire of net {name}")
            layer, width, rest = fields[0], int(fields[1]), fields[2:]
            shape = "none"
            while rest and rest[0] == "+":
                if rest[1] == "SHAPE":
                    shape = rest[2]
                elif rest[1] not in ("MASK", "STYLE"):
                    break
                rest = rest[3:]
            if "+" in rest:
                # Options of the net itself may follow its last wire
                cut = rest.index("+")
                if rest[cut + 1:cut + 2] and rest[cut + 1] not in NET_OPTIONS:
                    raise Failure(f"{path}: unparsed option {' '.join(rest[cut:cut + 2])} in a wire of net {name}")
                rest = rest[:cut]
            trail = points(rest, path, f"net {name}")
            located = [item for item in trail if not isinstance(item, str)]
            if not located or isinstance(trail[0], str):
                raise Failure(f"{path}: a wire of net {name} has no start point")
            for before, item in zip(trail, trail[1:]):
                if isinstance(item, str):
                    if isinstance(before, str):
                        raise Failure(f"{path}: via {item} of net {name} follows no point")
                    items[("via", item, (Fraction(before[0], units), Fraction(before[1], units)))] += 1
            for (x1, y1, start), (x2, y2, end) in zip(located, located[1:]):
                half = width // 2
                if x1 == x2:
                    low, high = min(y1, y2) - (start if y1 < y2 else end), max(y1, y2) + (end if y1 < y2 else start)
                    box = (x1 - half, low, x1 + half, high)
                elif y1 == y2:
                    low, high = min(x1, x2) - (start if x1 < x2 else end), max(x1, x2) + (end if x1 < x2 else start)
                    box = (low, y1 - half, high, y1 + half)
                else:
                    raise Failure(f"{path}: a diagonal wire of net {name} on {layer}")
                items[("wire", layer, shape, tuple(Fraction(value, units) for value in box))] += 1
        if not any(item[0] == "wire" for item in items):
            raise Failure(f"{path}: supply net {name} has no wires")
        grid[name] = items
    if not grid:
        raise Failure(f"{path} has no special net of USE POWER or GROUND")
    return grid


def read_def(path):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Failure(f"{path} ends without END DESIGN")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not design or not units or not die:
        raise Failure(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    units = int(units[1])
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die[1])]
    if len(corners) != 2:
        raise Failure(f"{path}: the die area is not a rectangle")
    die = tuple(Fraction(value, units) for value in (*map(min, zip(*corners)), *map(max, zip(*corners))))

    pins = {}
    for tokens in def_section(text, path, "PINS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise Failure(f"{path}: unparsed pin {' '.join(tokens[:4])}")
        name, pin = read_def_pin(tokens, path, units)
        pins[name] = pin
    grid = read_grid(def_section(text, path, "SPECIALNETS"), path, units)
    return Layout("DEF", design[1], die, pins, grid)


# Comparison

def compare_pins(reference, candidate, labels):
    differences = []
    for name in sorted(reference.pins.keys() - candidate.pins.keys()):
        differences.append(f"pin {name}: in {labels[0]} only")
    for name in sorted(candidate.pins.keys() - reference.pins.keys()):
        differences.append(f"pin {name}: in {labels[1]} only")
    for name in sorted(reference.pins.keys() & candidate.pins.keys()):
        ours, theirs = reference.pins[name], candidate.pins[name]
        for field in ("direction", "use"):
            if getattr(ours, field) != getattr(theirs, field):
                differences.append(f"pin {name}: {field} {getattr(ours, field)} in {labels[0]}, "
                                   f"{getattr(theirs, field)} in {labels[1]}")
        layers = [sorted({layer for layer, _ in pin.shapes}) for pin in (ours, theirs)]
        if layers[0] != layers[1]:
            differences.append(f"pin {name}: layers {layers[0]} in {labels[0]}, {layers[1]} in {labels[1]}")
        edges = [sorted({side for _, box in pin.shapes for side in sides(box, layout.die)})
                 for pin, layout in ((ours, reference), (theirs, candidate))]
        if edges[0] != edges[1]:
            differences.append(f"pin {name}: side {'/'.join(edges[0])} in {labels[0]}, {'/'.join(edges[1])} in {labels[1]}")
        if ours.shapes != theirs.shapes:
            only = [sorted(shape_text(shape) for shape in first - second)
                    for first, second in ((ours.shapes, theirs.shapes), (theirs.shapes, ours.shapes))]
            differences.append(f"pin {name}: position {'; '.join(only[0][:SHOWN]) or 'none'} in {labels[0]}, "
                               f"{'; '.join(only[1][:SHOWN]) or 'none'} in {labels[1]}"
                               f"{f' ({len(only[0])} and {len(only[1])} shapes differ)' if max(map(len, only)) > SHOWN else ''}")
    return differences


def item_text(item):
    if item[0] == "via":
        return f"via {item[1]} at ({microns(item[2][0])}, {microns(item[2][1])})"
    return f"{item[2].lower()} ({', '.join(microns(value) for value in item[3])})"


def grid_groups(items):
    """A net's wires by layer, and its vias as one group."""
    groups = collections.defaultdict(collections.Counter)
    for item, count in items.items():
        groups["vias" if item[0] == "via" else item[1]][item] = count
    return groups


def compare_grid(reference, candidate, labels):
    differences = []
    for net in sorted(reference.grid.keys() ^ candidate.grid.keys()):
        differences.append(f"supply net {net}: in {labels[0] if net in reference.grid else labels[1]} only")
    for net in sorted(reference.grid.keys() & candidate.grid.keys()):
        ours, theirs = grid_groups(reference.grid[net]), grid_groups(candidate.grid[net])
        for group in sorted(ours.keys() | theirs.keys()):
            mine, yours = ours.get(group, collections.Counter()), theirs.get(group, collections.Counter())
            if mine == yours:
                continue
            only = [sorted(item_text(item) for item in (first - second).elements())
                    for first, second in ((mine, yours), (yours, mine))]
            shown = [f" ({'; '.join(texts[:SHOWN])})" if texts else "" for texts in only]
            differences.append(f"supply net {net} {group}: {len(only[0])} of {sum(mine.values())} in {labels[0]} only"
                               f"{shown[0]}, {len(only[1])} of {sum(yours.values())} in {labels[1]} only{shown[1]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF or DEF of the level whose slot is taken")
    parser.add_argument("candidate", help="LEF or DEF of the level that takes it, of the same kind")
    parser.add_argument("--labels", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        help="names for the two layouts in the report (default: their paths)")
    arguments = parser.parse_args()
    labels = arguments.labels or [arguments.reference, arguments.candidate]

    try:
        layouts = []
        for path in (arguments.reference, arguments.candidate):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
            suffix = Path(path).suffix.lower()
            if suffix not in (".lef", ".def"):
                raise Failure(f"{path} is neither a .lef nor a .def file")
            layouts.append(read_lef(path) if suffix == ".lef" else read_def(path))
        reference, candidate = layouts
        if reference.kind != candidate.kind:
            raise Failure(f"{arguments.reference} is a {reference.kind} and {arguments.candidate} a {candidate.kind}")
        for layout, path in zip(layouts, (arguments.reference, arguments.candidate)):
            if not any(pin.use not in ("POWER", "GROUND") for pin in layout.pins.values()):
                raise Failure(f"{path}: no signal pin was read")
            if not any(pin.use in ("POWER", "GROUND") for pin in layout.pins.values()):
                raise Failure(f"{path}: no supply pin was read")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    # Die, pins and grid
    differences = []
    if reference.cell != candidate.cell:
        differences.append(f"cell: {reference.cell} in {labels[0]}, {candidate.cell} in {labels[1]}")
    size = [f"{microns(die[2] - die[0])} x {microns(die[3] - die[1])} um" for die in (reference.die, candidate.die)]
    if reference.die != candidate.die:
        where = [f"{text} from ({microns(die[0])}, {microns(die[1])})" for text, die in zip(size, (reference.die, candidate.die))]
        differences.append(f"die: {where[0]} in {labels[0]}, {where[1]} in {labels[1]}")
    differences += compare_pins(reference, candidate, labels)
    if reference.kind == "DEF":
        differences += compare_grid(reference, candidate, labels)

    supply = sum(pin.use in ("POWER", "GROUND") for pin in reference.pins.values())
    read = f"die {size[0]}, {len(reference.pins) - supply} signal and {supply} supply pins"
    if reference.kind == "DEF":
        items = sum(sum(items.values()) for items in reference.grid.values())
        read += f", {items} wires and vias of {', '.join(sorted(reference.grid))}"
    for line in differences:
        print(line)
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL {labels[1]} is no drop-in for {labels[0]}: {count} ({reference.kind}: {read})")
        return 1
    print(f"PASS {labels[1]} is a drop-in for {labels[0]} ({reference.kind}: {read})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
