#!/usr/bin/env python3
"""Holds one level to the specification's targets that sign-off does not measure."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's targets by kit. The starting utilization is held to one point, as the floorplan check holds it.
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
KIT_TARGETS = {
    "asap7": {"step_cycles": 8, "rvt_min_pct": 35.0, "slvt_max_pct": 25.0},
    "ihp-sg13g2": {"step_cycles": 6},
}
STAGES = ("placed", "cts")


def read_figures(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            name, value, _ = line.split()
            figures[name] = float(value)
    return figures


def step_cycles(design_path):
    design = json.loads(Path(design_path).read_text())
    for path in design["files"]:
        text = Path(path).read_text()
        if re.search(r"\bpackage\s+css_product_pkg\b", text):
            match = re.search(r"localparam\s+int\s+STEP_CYCLES\s*=\s*(\d+)\s*;", text)
            return (int(match[1]), path) if match else (None, path)
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="the level's limits file, for its kit")
    parser.add_argument("--design", required=True, help="the level's design file, for its product package")
    parser.add_argument("--figures", required=True, help="folder of the figures that targets.tcl wrote")
    parser.add_argument("--stage", choices=STAGES, default="cts",
                        help="the last stage expected to exist; clock items are not applicable before cts")
    parser.add_argument("--mix-stage", help="the name of the stage that the clock figures come from, where it is "
                        "not the clock tree's, as for a routed database")
    parser.add_argument("--utilization-ceiling", type=float,
                        help="the starting utilization's ceiling of a level in a fixed outline, in place of the target")
    parser.add_argument("--max-skew-ps", type=float, help="a skew limit, where one is set")
    parser.add_argument("--max-insertion-ps", type=float, help="an insertion delay limit, where one is set")
    arguments = parser.parse_args()

    kit = tomllib.loads(Path(arguments.limits).read_text())["kit"]
    targets = KIT_TARGETS[kit]
    figures_dir = Path(arguments.figures)
    floorplan = read_figures(figures_dir / "floorplan.txt")
    placed = read_figures(figures_dir / "placed.txt")
    tree = read_figures(figures_dir / "cts.txt")
    rows = []

    def row(name, figure, limit, result):
        rows.append((name, figure, limit, result))

    # Starting utilization, from the floorplan with scan flops
    if "utilization" in floorplan:
        value = floorplan["utilization"]
        if arguments.utilization_ceiling is not None:
            row("utilization_start", f"{value:.2f}%", f"at most {arguments.utilization_ceiling:.1f}%",
                "PASS" if value <= arguments.utilization_ceiling else "FAIL")
        else:
            row("utilization_start", f"{value:.2f}%", f"{UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point",
                "PASS" if abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL")
    else:
        row("utilization_start", "-", f"{UTILIZATION:.0f}%", "NOT RUN")

    # Cell mix of the latest stage
    stage, latest = (arguments.mix_stage or "cts", tree) if tree else ("placed", placed)
    if "utilization" in latest:
        row(f"utilization_{stage}", f"{latest['utilization']:.2f}%", "none, after repair", "INFO")
    if "rvt_min_pct" in targets:
        cells = latest.get("cells", 0)
        if cells and "cells_RVT" in latest and "cells_SLVT" in latest:
            rvt = 100.0 * latest["cells_RVT"] / cells
            slvt = 100.0 * latest["cells_SLVT"] / cells
            row(f"rvt_cells_{stage}", f"{rvt:.1f}% of {cells:.0f}", f"at least {targets['rvt_min_pct']:.0f}%",
                "PASS" if rvt >= targets["rvt_min_pct"] else "FAIL")
            row(f"slvt_cells_{stage}", f"{slvt:.1f}% of {cells:.0f}", f"at most {targets['slvt_max_pct']:.0f}%",
                "PASS" if slvt <= targets["slvt_max_pct"] else "FAIL")
        else:
            row("vt_mix", "-", "RVT and SLVT shares", "NOT RUN")
    else:
        row("vt_mix", "-", "ASAP7 only", "N/A")

    # Step loop, from the product package
    cycles, package = step_cycles(arguments.design)
    if cycles is None:
        row("step_cycles", "-", f"at most {targets['step_cycles']}", "NOT RUN")
    else:
        row("step_cycles", f"{cycles} in {package}", f"at most {targets['step_cycles']}",
            "PASS" if cycles <= targets["step_cycles"] else "FAIL")

    # Clock trees, per clock and corner
    clock_items = sorted(name for name in tree if name.startswith(("insertion_", "skew_")))
    if arguments.stage == "placed" and not tree:
        row("clock_skew", "-", "clock tree", "N/A at placement")
        row("clock_insertion", "-", "clock tree", "N/A at placement")
    elif not clock_items:
        row("clock_skew", "-", "clock tree", "NOT RUN, no clock tree database")
        row("clock_insertion", "-", "clock tree", "NOT RUN, no clock tree database")
    for name in clock_items:
        value = tree[name]
        if name.startswith("insertion_"):
            limit = arguments.max_insertion_ps
            earliest = tree.get(name.replace("insertion_", "earliest_"), 0.0)
            figure = f"{value:.1f} ps, earliest {earliest:.1f} ps"
        else:
            limit = arguments.max_skew_ps
            figure = f"{value:.1f} ps"
        if limit is None:
            row(name, figure, "none set", "INFO")
        else:
            row(name, figure, f"at most {limit:.1f} ps", "PASS" if value <= limit else "FAIL")

    width = max(len(name) for name, _, _, _ in rows)
    figure_width = max(len(figure) for _, figure, _, _ in rows)
    limit_width = max(len(limit) for _, _, limit, _ in rows)
    for name, figure, limit, result in rows:
        print(f"{name:<{width}}  {figure:<{figure_width}}  {limit:<{limit_width}}  {result}")
    missed = [name for name, _, _, result in rows if result == "FAIL" or result.startswith("NOT RUN")]
    if missed:
        print(f"FAIL: {len(missed)} targets missed or not run: {', '.join(missed)}")
        return 1
    print("PASS: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
