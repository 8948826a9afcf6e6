#!/usr/bin/env python3
"""Feed points of the SoC's supply on each level's top straps, for the [power] table of its sign-off configuration."""
import argparse
import dataclasses
import difflib
import re
import sys
import tomllib
from pathlib import Path

import numpy


@dataclasses.dataclass(frozen=True)
class Feeds:
    """An array of feeds over the block, in um, with VDD and VSS alternating along both axes. A pitch or size of None
    is one feed across the whole die. A row offset fixes a VDD row that far above the die's centre line."""
    layer: str
    pitch_x: float | None
    pitch_y: float | None
    width: float | None
    height: float | None
    row_offset: float | None
    point_spacing: float | None
    search_step: float
    sample_step: float


# ASAP7: flip-chip bumps at a 40 um pitch with 25 um pads, two rows straddling the strip's centre line, and points
# 1.6 um apart along each strap under a pad. The speed grade sits in the slot of css_asap7, on the same bumps.
# IHP: the SoC's TopMetal2 straps, 10 um wide, VDD and VSS 50 um apart, and one point at each crossing with a
# TopMetal1 strap of the same net.
ASAP7_BUMPS = Feeds(layer="M9", pitch_x=40.0, pitch_y=40.0, width=25.0, height=25.0, row_offset=-20.0,
                    point_spacing=1.6, search_step=1.0, sample_step=2.0)
PLANS = {
    "css_asap7": ASAP7_BUMPS,
    "css_asap7_1180": ASAP7_BUMPS,
    "css_ihp": Feeds(layer="TopMetal1", pitch_x=None, pitch_y=50.0, width=None, height=10.0, row_offset=None,
                     point_spacing=None, search_step=1.0, sample_step=20.0),
}
NETS = ("VDD", "VSS")
MODE = "func"
BEGIN = "# Feed points written by scripts/power_sources.py from the routed DEF; do not edit by hand"
END = "# End of the feed points written by scripts/power_sources.py"


class Failure(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Strap:
    net: str
    low: tuple
    high: tuple


def read_def(path, layer):
    """Die and core boxes, and the straight wires of each supply net on one layer, in DEF units."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not corners:
        raise Failure(f"{path} has no rectangular die area")
    die = [int(value) for value in corners.groups()]
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ", text, re.M)]
    if not rows:
        raise Failure(f"{path} has no rows")

    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no special nets")
    straps = []
    for statement in section[1].split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name[1] not in NETS:
            continue
        for wire in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            fields = wire.split()
            if len(fields) < 2 or fields[0] != layer:
                continue
            half = int(fields[1]) // 2
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                last = points[-1] if points else (None, None)
                points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    straps.append(Strap(name[1], (x1 - half, min(y1, y2)), (x1 + half, max(y1, y2))))
                elif y1 == y2:
                    straps.append(Strap(name[1], (min(x1, x2), y1 - half), (max(x1, x2), y1 + half)))
    for net in NETS:
        if not any(strap.net == net for strap in straps):
            raise Failure(f"{path} has no {net} wire on {layer}")

    upright = {strap.high[1] - strap.low[1] > strap.high[0] - strap.low[0] for strap in straps}
    if len(upright) != 1:
        raise Failure(f"the supply wires on {layer} in {path} run both ways")
    heights = sorted({row[1] for row in rows})
    pitch = min((high - low for low, high in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + pitch)
    return units, die, core, straps, upright.pop()


def feed_boxes(plan, die, units, offset_x, offset_y):
    """Every feed of one placement that reaches the die, as (net, centre, low, high) in DEF units."""
    spans = []
    axes = [(plan.pitch_x, plan.width, offset_x), (plan.pitch_y, plan.height, offset_y)]
    for axis, (pitch, size, offset) in enumerate(axes):
        low, high = die[axis], die[axis + 2]
        if pitch is None:
            spans.append([(0, (low + high) // 2, low, high)])
            continue
        pitch, half = round(pitch * units), round(size * units) // 2
        indices = range(-((offset + half) // pitch) - 1, (high - low - offset + half) // pitch + 2)
        centres = [(index, low + offset + index * pitch) for index in indices]
        spans.append([(index, centre, centre - half, centre + half) for index, centre in centres
                      if centre + half > low and centre - half < high])
    return [(NETS[(column + row) % 2], (centre_x, centre_y), (low_x, low_y), (high_x, high_y))
            for column, centre_x, low_x, high_x in spans[0] for row, centre_y, low_y, high_y in spans[1]]


def feed_segments(plan, units, feeds, straps, upright, grid):
    """The part of each strap that lies under a feed of its net, as (net, across, from, to). A feed centred over the
    grid must find at least one strap."""
    across, along = (0, 1) if upright else (1, 0)
    spacing = round((plan.point_spacing or 0) * units)
    segments = []
    for net, centre, low, high in feeds:
        found = False
        for strap in straps:
            if strap.net != net or strap.low[across] < low[across] or strap.high[across] > high[across]:
                continue
            start, end = max(strap.low[along], low[along]), min(strap.high[along], high[along])
            width = strap.high[across] - strap.low[across]
            if end - start < max(width, spacing):
                continue
            segments.append((net, (strap.low[across] + strap.high[across]) // 2, start + width // 2, end - width // 2))
            found = True
        if not found and all(grid[0][axis] <= centre[axis] <= grid[1][axis] for axis in (0, 1)):
            where = f"({centre[0] / units:g}, {centre[1] / units:g}) um"
            raise Failure(f"the {net} feed centred at {where} finds no {net} strap under it")
    return segments


def farthest(segments, samples, upright):
    """The largest distance from a sample point of the core to the nearest fed segment of the same net."""
    worst = 0.0
    for net in NETS:
        mine = numpy.array([segment[1:] for segment in segments if segment[0] == net], dtype=float)
        if not len(mine):
            return numpy.inf
        across, along = (samples[:, 0], samples[:, 1]) if upright else (samples[:, 1], samples[:, 0])
        gap_across = across[:, None] - mine[None, :, 0]
        below, above = mine[None, :, 1] - along[:, None], along[:, None] - mine[None, :, 2]
        gap_along = numpy.maximum(numpy.maximum(below, above), 0)
        worst = max(worst, numpy.hypot(gap_across, gap_along).min(axis=1).max())
    return worst


def sources(level, def_path):
    """The worst placement of the plan's feeds over the die and its feed points, as {net: [(x, y)]} in um."""
    plan = PLANS[level]
    units, die, core, straps, upright = read_def(def_path, plan.layer)
    grid = ((min(strap.low[0] for strap in straps), min(strap.low[1] for strap in straps)),
            (max(strap.high[0] for strap in straps), max(strap.high[1] for strap in straps)))

    # Placements over one period of the array
    step = round(plan.search_step * units)
    period_x = 2 * round(plan.pitch_x * units) if plan.pitch_x else step
    period_y = round(plan.pitch_y * units) * (2 if plan.pitch_x is None else 1)
    if plan.row_offset is None:
        offsets_y = range(0, period_y, step)
    else:
        offsets_y = [((die[1] + die[3]) // 2 + round(plan.row_offset * units) - die[1]) % period_y]
    sample = round(plan.sample_step * units)
    samples = numpy.array([(x, y) for x in range(core[0], core[2] + 1, sample)
                           for y in range(core[1], core[3] + 1, sample)], dtype=float)

    # Worst placement: the one that leaves some part of the core farthest from a feed point of its net
    worst = None
    for offset_x in range(0, period_x, step):
        for offset_y in offsets_y:
            feeds = feed_boxes(plan, die, units, offset_x, offset_y)
            segments = feed_segments(plan, units, feeds, straps, upright, grid)
            distance = farthest(segments, samples, upright)
            if worst is None or distance > worst[0]:
                worst = (distance, offset_x, offset_y, segments)

    # Points along each fed segment
    distance, offset_x, offset_y, segments = worst
    spacing = round((plan.point_spacing or 0) * units)
    points = {net: [] for net in NETS}
    for net, across, start, end in segments:
        count = max(1, (end - start) // spacing + 1) if spacing else 1
        for index in range(count):
            along = start + (end - start) * index // (count - 1) if count > 1 else (start + end) // 2
            points[net].append((across, along) if upright else (along, across))

    # Every point on a wire of its net
    for net, located in points.items():
        for x, y in located:
            if not any(strap.net == net and strap.low[0] <= x <= strap.high[0] and strap.low[1] <= y <= strap.high[1]
                       for strap in straps):
                raise Failure(f"the point ({x / units:g}, {y / units:g}) um lies on no {net} wire")
    placement = (offset_x / units, offset_y / units, distance / units)
    in_um = {net: sorted((x / units, y / units) for x, y in located) for net, located in points.items()}
    return plan.layer, in_um, placement


def table(level, def_path):
    plan = PLANS[level]
    layer, points, (offset_x, offset_y, distance) = sources(level, def_path)
    axes = [("x", offset_x, plan.pitch_x), ("y", offset_y, plan.pitch_y)]
    anchor = ", ".join(f"{axis} = {offset:g} um" for axis, offset, pitch in axes if pitch)
    lines = [BEGIN,
             f"# Worst placement: a VDD feed centred at {anchor} from the die's lower left corner, which leaves",
             f"# part of the core {distance:.1f} um from the nearest feed point of its net",
             "[power]",
             f'mode = "{MODE}"']
    for net in NETS:
        entries = [f'["{layer}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        per_line = max(1, 116 // (max(map(len, entries), default=1) + 1))
        lines.append(f"sources.{net} = [")
        lines += ["    " + " ".join(entries[start:start + per_line]) for start in range(0, len(entries), per_line)]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def owned(text, config):
    """The part of the configuration between the two comment lines, and the text before and after it."""
    begin, end = text.find(BEGIN + "\n"), text.find(END + "\n")
    if begin < 0 and end < 0:
        if re.search(r"^\[power\]", text, re.M):
            raise Failure(f"{config} has a [power] table outside the lines that this script owns")
        return None, text.rstrip("\n") + "\n\n", ""
    if begin < 0 or end < begin:
        raise Failure(f"{config} has one of the two lines that enclose the feed points but not the other")
    return text[begin:end + len(END) + 1], text[:begin], text[end + len(END) + 1:]


def power_table(text):
    """The [power] table as flat keys, each net's sources as a set of points."""
    power = tomllib.loads(text).get("power", {})
    flat = {key: value for key, value in power.items() if key != "sources"}
    for net, points in power.get("sources", {}).items():
        flat[f"sources.{net}"] = {tuple(point) for point in points}
    return flat


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: build/LEVEL/final.def)")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/LEVEL.toml)")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    def_path = arguments.def_path or f"build/{arguments.level}/final.def"
    config = arguments.config or f"signoff/{arguments.level}.toml"

    try:
        if not Path(def_path).is_file():
            raise Failure(f"{def_path} is missing")
        wanted = table(arguments.level, def_path)
        text = Path(config).read_text()
        present, before, after = owned(text, config)
        if arguments.write:
            Path(config).write_text(before + wanted + after)
            print(f"{config}: wrote the feed points of {def_path}")
            return 0
        if present == wanted:
            print(f"PASS {config}: the feed points equal those of {def_path}")
            return 0
        if present is None:
            raise Failure(f"{config} has no feed points; run with --write")

        # Differences, point by point
        given, derived = power_table(present), power_table(wanted)
        for key in sorted(given.keys() | derived.keys()):
            if key.startswith("sources."):
                missing = sorted(derived.get(key, set()) - given.get(key, set()))
                extra = sorted(given.get(key, set()) - derived.get(key, set()))
                if missing:
                    print(f"power.{key}: {len(missing)} points of the DEF are missing, first {missing[:3]}")
                if extra:
                    print(f"power.{key}: {len(extra)} points are not the DEF's, first {extra[:3]}")
            elif given.get(key) != derived.get(key):
                print(f"power.{key}: {given.get(key)!r} here, {derived.get(key)!r} from the DEF")
        for line in difflib.unified_diff(present.splitlines(), wanted.splitlines(), config, def_path, n=0, lineterm=""):
            if line[1:].startswith("# "):
                print(line)
        print(f"FAIL {config}: the feed points differ from those of {def_path}")
        return 1
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
