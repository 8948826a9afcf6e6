#!/usr/bin/env python3
"""Vt-mix report of the ASAP7 level, before and after Vt recovery, from the figures that vt_mix.tcl wrote."""
import argparse
import csv
import re
import sys
from pathlib import Path

VTS = ("R", "L", "SL")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_figures(path):
    units = {}
    total = None
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["unit"] == "total":
                total = float(row["leakage_w"])
                continue
            unit = units.setdefault(row["unit"], {})
            unit[row["vt"]] = (int(row["cells"]), float(row["area_um2"]), float(row["leakage_w"]))
    if total is None or not units:
        raise ValueError(f"{path} holds no total leakage or no units")
    return units, total


def unit_order(name):
    match = re.match(r"engine (\d+) (loop|rest)", name)
    if match:
        return (2, int(match[1]), match[2] != "loop")
    return (3, 0, False) if name == "clock tree" else (1, 0, name != "top", name)


def mix(figures, index):
    values = {vt: figures.get(vt, (0, 0.0, 0.0))[index] for vt in VTS}
    whole = sum(values.values())
    return whole, {vt: (100.0 * values[vt] / whole if whole else 0.0) for vt in VTS}


def leakage(figures):
    return sum(value[2] for value in figures.values())


def merged(units):
    whole = {}
    for figures in units.values():
        for vt, (cells, area, power) in figures.items():
            old = whole.get(vt, (0, 0.0, 0.0))
            whole[vt] = (old[0] + cells, old[1] + area, old[2] + power)
    return whole


def shares(figures, index):
    _, percent = mix(figures, index)
    return " ".join(f"{percent[vt]:5.1f}" for vt in VTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="figures of the routed database before recovery")
    parser.add_argument("--after", required=True, help="figures of the recovered database")
    parser.add_argument("--changes", help="the recovery's list of changed cells, for the count of swaps")
    parser.add_argument("--level", default="css_asap7", help="the level's name, for the report's title")
    parser.add_argument("--label-before", default="before")
    parser.add_argument("--label-after", default="after")
    arguments = parser.parse_args()

    before, before_total = read_figures(arguments.before)
    after, after_total = read_figures(arguments.after)
    if set(before) != set(after):
        print(f"FAIL: the two databases have different units: {sorted(set(before) ^ set(after))}")
        return 1

    lines = []
    out = lines.append
    out(f"Vt mix and leakage of {arguments.level}")
    out("")
    out(f"Before: {arguments.label_before}")
    out(f"After:  {arguments.label_after}")
    out("Cells are logic cells and flops (filler, decap, tap and tie cells aside). Leakage is the timer's")
    out("power report at the typical corner (TT Liberty), with the functional mode's constants and no")
    out("workload; each unit's figure is the sum of its cells' leakage.")
    out("")

    whole_before = merged(before)
    whole_after = merged(after)
    out("Whole level                  RVT %  LVT % SLVT %")
    for label, figures in (("before", whole_before), ("after", whole_after)):
        cells, _ = mix(figures, 0)
        area, _ = mix(figures, 1)
        out(f"  by count, {label:<7} {cells:>6}  {shares(figures, 0)}")
        out(f"  by area,  {label:<7} {area:>6.0f}  {shares(figures, 1)}")
    out("  specification's limits          at least 35.0 RVT, at most 25.0 SLVT, by count")
    out("")
    out(f"Leakage at the typical corner: {before_total * 1e6:.2f} uW before, {after_total * 1e6:.2f} uW after "
        f"({100.0 * (after_total - before_total) / before_total:+.1f}%)")
    out("")

    header = (f"{'unit':<20} {'cells':>6}  {'count % R/L/SL before':<21}  {'after':<17}  "
              f"{'area % R/L/SL before':<20}  {'after':<17}  {'leakage uW':>10} {'after':>7}")
    out(header)
    out("-" * len(header))
    for name in sorted(before, key=unit_order):
        cells, _ = mix(after[name], 0)
        out(f"{name:<20} {cells:>6}  {shares(before[name], 0):<21}  {shares(after[name], 0):<17}  "
            f"{shares(before[name], 1):<20}  {shares(after[name], 1):<17}  "
            f"{leakage(before[name]) * 1e6:>10.3f} {leakage(after[name]) * 1e6:>7.3f}")
    out("-" * len(header))
    cells, _ = mix(whole_after, 0)
    out(f"{'whole level':<20} {cells:>6}  {shares(whole_before, 0):<21}  {shares(whole_after, 0):<17}  "
        f"{shares(whole_before, 1):<20}  {shares(whole_after, 1):<17}  "
        f"{leakage(whole_before) * 1e6:>10.3f} {leakage(whole_after) * 1e6:>7.3f}")

    if arguments.changes:
        steps = {}
        for line in Path(arguments.changes).read_text().splitlines():
            fields = line.split()
            if len(fields) == 3:
                old, new = (re.search(r"_(R|L|SL)$", master)[1] for master in fields[1:])
                steps[(old, new)] = steps.get((old, new), 0) + 1
        out("")
        out("Cells swapped: " + ", ".join(f"{count} from {VT_NAMES[old]} to {VT_NAMES[new]}"
                                           for (old, new), count in sorted(steps.items())))

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
