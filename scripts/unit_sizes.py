#!/usr/bin/env python3
"""Cells and area of each unit at both levels, from the synthesized netlists, for the size table of the plan."""
import argparse
import csv
import difflib
import re
import sys
from pathlib import Path

PLAN = Path("doc/plan.rst")
BEGIN = ".. Table written by scripts/unit_sizes.py from the synthesized netlists; do not edit by hand"
END = ".. End of the table written by scripts/unit_sizes.py"

# Rows of the table and the top-level instances of hier_area.csv that each one sums
UNITS = [
    ("input skid", ["u_axis_in"]),
    ("front end", ["u_front"]),
    ("decimator", ["u_decimator"]),
    ("upsampler", ["u_upsampler"]),
    ("target buffer", ["u_target_buffer"]),
    ("dispatcher", ["u_dispatch"]),
    ("engines, 3 and 2", ["gen_engine[*].u_engine"]),
    ("packer", ["u_packer"]),
    ("registers", ["u_regs"]),
    ("crossings", ["u_config_sync", "u_status_sync", "u_reset_sync"]),
    ("top level: region stages, upset count", ["css_top", "u_front_flush", "u_upset_count"]),
]

# Compound adder cells of ASAP7, which SG13G2 does not have
ADDER_CELL = re.compile(r"^(FAx|HAxp|MAJx|MAJIx)")
CELL_LINE = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[\w$.\[\]]+)\s+\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)")


def read_units(folder):
    """Cells and area of each top-level instance, by hier_area.csv."""
    rows = {}
    with open(folder / "hier_area.csv", newline="") as file:
        for row in csv.DictReader(file):
            rows[row["instance"]] = (int(row["cells"]), float(row["area_um2"]))
    return rows


def read_cells(folder):
    """Each cell of the flat netlist as (master, instance name)."""
    cells = []
    with open(folder / "css_top.v") as file:
        for line in file:
            match = CELL_LINE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        sys.exit(f"unit_sizes: no cells found in {folder / 'css_top.v'}")
    return cells


def read_areas(liberty):
    areas = {}
    name = None
    with open(liberty) as file:
        for line in file:
            match = LIBERTY_CELL.match(line)
            if match:
                name = match.group(1)
                continue
            match = LIBERTY_AREA.match(line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def unit_of(name):
    """The top-level instance of a cell, as hier_area.csv names it."""
    parts = name.split(".")
    if len(parts) == 1:
        return "css_top"
    if parts[0].startswith("gen_engine[") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def row_of(instance):
    for label, instances in UNITS:
        for pattern in instances:
            if instance == pattern or (pattern.endswith("*].u_engine") and re.fullmatch(r"gen_engine\[\d+\]\.u_engine",
                                                                                          instance)):
                return label
    return None


def triplicated(cells):
    """Names of the triplicated registers: every instance path that holds a copy_0, copy_1 and copy_2."""
    paths = set()
    for _, name in cells:
        index = name.find(".triple.copy_")
        if index >= 0:
            paths.add(name[:index])
    return paths


def owned_by(name, paths):
    parts = name.split(".")
    return any(".".join(parts[:k]) in paths for k in range(1, len(parts)))


def sizes(asap7_folder, ihp_folder, liberty):
    asap7_units = read_units(asap7_folder)
    ihp_units = read_units(ihp_folder)
    asap7_cells = read_cells(asap7_folder)
    ihp_cells = read_cells(ihp_folder)
    areas = read_areas(liberty)

    table = {label: {"asap7": [0, 0.0], "ihp": [0, 0.0], "adders": 0, "tmr": [0, 0.0]} for label, _ in UNITS}
    for level, units in (("asap7", asap7_units), ("ihp", ihp_units)):
        for instance, (count, area) in units.items():
            label = row_of(instance)
            if label is None:
                sys.exit(f"unit_sizes: {level} instance {instance} belongs to no row")
            table[label][level][0] += count
            table[label][level][1] += area
    for level, units, cells in (("asap7", asap7_units, asap7_cells), ("ihp", ihp_units, ihp_cells)):
        if len(cells) != sum(count for count, _ in units.values()):
            sys.exit(f"unit_sizes: the {level} netlist has {len(cells)} cells and hier_area.csv "
                     f"{sum(count for count, _ in units.values())}")

    for master, name in asap7_cells:
        if ADDER_CELL.match(master):
            table[row_of(unit_of(name))]["adders"] += 1

    paths = triplicated(ihp_cells)
    if not paths:
        sys.exit("unit_sizes: the IHP netlist holds no triplicated register")
    for master, name in ihp_cells:
        if owned_by(name, paths):
            if master not in areas:
                sys.exit(f"unit_sizes: no area for {master} in {liberty}")
            entry = table[row_of(unit_of(name))]["tmr"]
            entry[0] += 1
            entry[1] += areas[master]
    table["summary"] = summary(asap7_cells, ihp_cells, paths)
    return table


def plain_cells(cells, paths, unit):
    """Cells of a unit outside the triplicated registers, buffers and ties."""
    return sum(1 for master, name in cells
               if unit_of(name) == unit and not owned_by(name, paths)
               and not re.match(r"^(BUF|TIE|sg13g2_buf|sg13g2_tie)", master))


def summary(asap7_cells, ihp_cells, paths):
    """The figures behind the plan's comparison of the two cell sets."""
    asap7_paths = set()
    for _, name in asap7_cells:
        index = name.find(".single.value")
        if index >= 0:
            asap7_paths.add(name[:index])
    lines = []
    for unit in ("u_front", "u_target_buffer", "u_decimator", "u_upsampler"):
        asap7 = plain_cells(asap7_cells, asap7_paths, unit)
        ihp = plain_cells(ihp_cells, paths, unit)
        adders = sum(1 for master, name in asap7_cells if unit_of(name) == unit and ADDER_CELL.match(master))
        lines.append(f"{unit}: {asap7} ASAP7 and {ihp} IHP cells outside the wrappers and buffers, "
                     f"{ihp / asap7:.2f} times, {adders} ASAP7 adder cells")
    for level, cells in (("asap7", asap7_cells), ("ihp", ihp_cells)):
        buffers = sum(1 for master, _ in cells if re.match(r"^(BUF|sg13g2_buf)", master))
        lines.append(f"{level}: {buffers} buffers")
    copies = sum(1 for _, name in ihp_cells if ".triple.copy_0" in name)
    lines.append(f"ihp: {copies} protected bits")
    return lines


def render(table):
    def share(part, whole):
        return f"{part:,} ({100.0 * part / whole:.0f}%)" if whole and part else f"{part:,}"

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - ASAP7 cells",
        "     - ASAP7 um2",
        "     - ASAP7 full adders and majority gates",
        "     - IHP cells",
        "     - IHP um2",
        "     - IHP triplicated registers and voters, cells",
        "     - IHP triplicated registers and voters, um2",
    ]
    total = {"asap7": [0, 0.0], "ihp": [0, 0.0], "adders": 0, "tmr": [0, 0.0]}
    rows = [(label, table[label]) for label, _ in UNITS]
    for _, entry in rows:
        for key in ("asap7", "ihp", "tmr"):
            total[key][0] += entry[key][0]
            total[key][1] += entry[key][1]
        total["adders"] += entry["adders"]
    rows.append(("all", total))
    for label, entry in rows:
        lines += [
            f"   * - {label}",
            f"     - {entry['asap7'][0]:,}",
            f"     - {entry['asap7'][1]:,.0f}",
            f"     - {share(entry['adders'], entry['asap7'][0])}",
            f"     - {entry['ihp'][0]:,}",
            f"     - {entry['ihp'][1]:,.0f}",
            f"     - {share(entry['tmr'][0], entry['ihp'][0])}",
            f"     - {share(round(entry['tmr'][1]), round(entry['ihp'][1]))}",
        ]
    return "\n".join(lines) + "\n"


def replace(text, table_text):
    start = text.find(BEGIN + "\n")
    end = text.find(END + "\n")
    if start < 0 or end < start:
        sys.exit(f"unit_sizes: {PLAN} lacks the lines that open and close the table")
    return text[:start] + BEGIN + "\n\n" + table_text + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--asap7", type=Path, default=Path("build/css_asap7/synth"))
    parser.add_argument("--ihp", type=Path, default=Path("build/css_ihp/synth"))
    parser.add_argument("--liberty", type=Path, required=True, help="the IHP Liberty that synthesis read, for areas")
    parser.add_argument("--plan", type=Path, default=PLAN)
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", action="store_true", help="write the table into the plan")
    action.add_argument("--check", action="store_true", help="fail when the plan's table differs")
    action.add_argument("--summary", action="store_true", help="print the figures that the plan's text quotes")
    args = parser.parse_args()

    table = sizes(args.asap7, args.ihp, args.liberty)
    if args.summary:
        print("\n".join(table["summary"]))
        return 0
    table_text = render(table)
    if not args.write and not args.check:
        sys.stdout.write(table_text)
        return 0

    text = args.plan.read_text()
    wanted = replace(text, table_text)
    if args.write:
        args.plan.write_text(wanted)
        return 0
    if wanted != text:
        sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), wanted.splitlines(True),
                                                   str(args.plan), "from the netlists"))
        print(f"FAIL {args.plan}: the size table differs from the synthesized netlists")
        return 1
    print(f"PASS {args.plan}: the size table matches the synthesized netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
