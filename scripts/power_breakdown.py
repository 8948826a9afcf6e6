#!/usr/bin/env python3
"""Power breakdown of one level from a sign-off power run.

Reads the run's per-instance power table (power/instances.tsv), the netlist that it was computed on
(layout/final.v), the workload's pin activity (activity/activity.tcl) and the figures of report.json, all in
the run's output folder, and writes three tables:

- units.csv: power of each unit, summed by hierarchy. Cells that the layout added without a hierarchical name
  (repair, hold and port buffers, ties) join the unit that most of their loads belong to, or else their
  driver's. The clock distribution (tree buffers, trunk, taps, tap-balancing pads and every clock gate) and
  the scan enable tree stand on their own, split by kind.
- registers.csv: for each register group (a variable of the RTL, bits and triplicated copies together), its
  bits, power, the share of the root clock's cycles that reach its clock pins, and the share of those clocked
  cycles that load a new value (output transitions over clock pulses, per bit: the mean over the group's bits
  and the largest bit). A per-bit share is a lower bound of the share of cycles in which any bit of the group
  changes.
- summary.txt: the class figures of report.json, the sum of the table against power_mw, and the largest units
  and register groups.

A missing file, an unparsed netlist statement or a table that does not add up to power_mw within 1% is an
error (exit 1).

Usage: power_breakdown.py RUN_FOLDER OUT_FOLDER
"""

import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|sg13g2_s?dfrbp|sg13g2_dfrbp|sg13g2_sdfbbp|sg13g2_dfrbpq|sg13g2_sdfrbpq)")
LATCH = re.compile(r"^(DLL|DHL|sg13g2_dl)")
GATE = re.compile(r"^(ICG|sg13g2_s?lgcp)")
BUFFER = re.compile(r"^(BUF|INV|HB|sg13g2_buf|sg13g2_inv|CKINV|sg13g2_dly)")
PHYSICAL = re.compile(r"^(FILL|TAP|DECAP|sg13g2_fill|sg13g2_decap|sg13g2_antenna|TAPCELL)")
TIE = re.compile(r"^(TIE|sg13g2_tie)")
CLOCK_INPUTS = {"CLK", "A"}
GATE_CLOCK_OUTPUT = "GCLK"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlist(path):
    """Returns {instance: (cell, {pin: net})} and the set of port names, from a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(1)
    statements = [s.strip() for s in re.split(r";\s*", body)]
    instances = {}
    ports = set()
    header = True
    for statement in statements:
        if header:
            header = False
            continue
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = re.sub(r"\[[^\]]*\]", "", words[1])
            for name in rest.split(","):
                ports.add(unescape(name))
            continue
        if keyword in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins_text):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def parse_activity(path):
    """Returns {pin name: transitions per second} from the run's activity script."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            # The loop that applies the values ends the file
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line[:120]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        rates[name] = float(match.group(2))
    return rates


def unit_of(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    engine = re.match(r"gen_engine\[(\d+)\]", head)
    if engine:
        return f"engine {engine.group(1)}"
    return head


def register_group(name):
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"copy_[012]", "copy_*", group)
    group = re.sub(r"(\[\d+\])+$", "", group)
    return group


def main():
    if len(sys.argv) != 3:
        fail("usage: power_breakdown.py RUN_FOLDER OUT_FOLDER")
    run = Path(sys.argv[1])
    out = Path(sys.argv[2])
    for needed in ("report.json", "power/instances.tsv", "layout/final.v", "activity/activity.tcl"):
        if not (run / needed).is_file():
            fail(f"{run / needed} is missing")
    out.mkdir(parents=True, exist_ok=True)

    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail("report.json has no power_mw")

    power = {}
    with open(run / "power/instances.tsv") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail("instances.tsv is empty")
    total_mw = sum(p[4] for p in power.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances sum to {total_mw:.3f} mW against power_mw {figures['power_mw']:.3f}")

    instances, ports = parse_netlist(run / "layout/final.v")
    # The netlist leaves out fill, tap, decap and antenna cells, which the power table lists
    missing = [name for name in power if name not in instances and not PHYSICAL.match(power[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    rates = parse_activity(run / "activity/activity.tcl")

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Q", "QN", "Y", "X", "Z", "ZN", "GCLK", "L", "H", "L_HI", "L_LO", "CON", "SN", "CO"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Clock distribution: from each clock port through buffers, inverters and clock gates
    clock_cells = set()
    frontier = [port for port in ("clk", "hclk") if port in ports]
    if len(frontier) != 2:
        fail("the netlist lacks the clk or hclk port")
    clock_root = {}
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if GATE.match(cell) and pin == "CLK":
                clock_cells.add(name)
                frontier.append(pins.get(GATE_CLOCK_OUTPUT))
            elif BUFFER.match(cell) and pin in CLOCK_INPUTS:
                clock_cells.add(name)
                for out_pin in ("Y", "X", "Z", "ZN"):
                    if out_pin in pins:
                        frontier.append(pins[out_pin])
    # Which root clock each clocked net belongs to
    for root in ("clk", "hclk"):
        stack = [root]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net is None:
                continue
            visited.add(net)
            clock_root[net] = root
            for name, pin in loads.get(net, []):
                if name in clock_cells:
                    cell, pins = instances[name]
                    for out_pin in ("Y", "X", "Z", "ZN", "GCLK"):
                        if out_pin in pins:
                            stack.append(pins[out_pin])

    def clock_kind(name, cell):
        if GATE.match(cell):
            hierarchy = unit_of(name)
            return "clock gates (RTL)" if hierarchy and "u_clock_gate" in name else "clock gates (inferred)"
        if name.startswith("clock_trunk_"):
            return "clock trunk"
        if name.startswith("clock_tap_"):
            return "clock taps"
        if name.startswith("clock_pad_"):
            return "clock tap balancing"
        return "clock tree buffers"

    # Scan enable tree: buffers from the scan_en port
    scan_cells = set()
    frontier = ["scan_en"]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if BUFFER.match(cell):
                scan_cells.add(name)
                for out_pin in ("Y", "X", "Z", "ZN"):
                    if out_pin in pins:
                        frontier.append(pins[out_pin])

    # Unit of every instance
    units = {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells:
            units[name] = clock_kind(name, cell)
        elif name in scan_cells:
            units[name] = "scan enable tree"
        elif PHYSICAL.match(cell):
            units[name] = "physical cells"
        else:
            units[name] = unit_of(name) or ("top" if FLOP.match(cell) or "$" in name else None)
    for _ in range(50):
        changed = False
        for name, unit in list(units.items()):
            if unit is not None:
                continue
            cell, pins = instances[name]
            votes = defaultdict(int)
            for pin, net in pins.items():
                if drivers.get(net, (None,))[0] == name:
                    for load, _pin in loads.get(net, []):
                        if units.get(load) and not units[load].startswith(("clock", "scan", "physical")):
                            votes[units[load]] += 1
            if not votes:
                for pin, net in pins.items():
                    driver = drivers.get(net)
                    if driver and driver[0] != name and units.get(driver[0]) \
                            and not units[driver[0]].startswith(("clock", "scan", "physical")):
                        votes[units[driver[0]]] += 1
            if votes:
                units[name] = max(sorted(votes), key=lambda key: votes[key])
                changed = True
        if not changed:
            break
    for name in units:
        if units[name] is None:
            units[name] = "top"

    # Units table
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0, 0, 0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        entry = sums[units.get(name, "physical cells")]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        if FLOP.match(cell) or LATCH.match(cell):
            entry[4] += total
            entry[6] += 1
        entry[5] += 1
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells", "registers", "internal_mw", "switching_mw", "leakage_uw", "total_mw",
                         "registers_mw", "share"])
        for unit, entry in sorted(sums.items(), key=lambda item: -item[1][3]):
            writer.writerow([unit, entry[5], entry[6], f"{entry[0]*1e3:.3f}", f"{entry[1]*1e3:.3f}",
                             f"{entry[2]*1e6:.3f}", f"{entry[3]*1e3:.3f}", f"{entry[4]*1e3:.3f}",
                             f"{entry[3]*1e3/total_mw:.4f}"])

    # Register groups
    root_rate = {root: rates.get(root) for root in ("clk", "hclk")}
    if None in root_rate.values():
        fail("the activity lacks the clk or hclk port")
    groups = defaultdict(lambda: {"bits": 0, "mw": 0.0, "clocked": [], "loads": [], "root": None})
    unmatched = 0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if not FLOP.match(cell):
            continue
        _cell, pins = instances[name]
        clock_net = pins.get("CLK")
        output = "Q" if "Q" in pins else "QN"
        clock_rate = rates.get(f"{name}.CLK")
        output_rate = rates.get(f"{name}.{output}")
        root = clock_root.get(clock_net)
        if clock_rate is None or output_rate is None or root is None:
            unmatched += 1
            continue
        group = groups[(units[name], register_group(name))]
        group["bits"] += 1
        group["mw"] += total * 1e3
        group["root"] = root
        group["clocked"].append(clock_rate / root_rate[root])
        group["loads"].append(output_rate / (clock_rate / 2) if clock_rate > 0 else 0.0)
    if unmatched:
        fail(f"{unmatched} registers have no clock root or no activity on their clock or output pin")
    with open(out / "registers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "group", "clock", "bits", "power_mw", "clocked_share", "load_share_mean",
                         "load_share_max"])
        for (unit, group), entry in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
            writer.writerow([unit, group, entry["root"], entry["bits"], f"{entry['mw']:.4f}",
                             f"{sum(entry['clocked'])/len(entry['clocked']):.4f}",
                             f"{sum(entry['loads'])/len(entry['loads']):.4f}", f"{max(entry['loads']):.4f}"])

    # Summary
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw",
            "internal_power_mw", "switching_power_mw", "workload_ns", "workload_energy_nj"]
    lines = [f"{key} = {figures[key]:.4f}" for key in keys if key in figures]
    lines.append(f"instances sum = {total_mw:.4f} mW")
    flops = [entry for entry in groups.values()]
    all_bits = sum(entry["bits"] for entry in flops)
    clocked = sum(sum(entry["clocked"]) for entry in flops)
    loaded = sum(sum(entry["loads"]) for entry in flops)
    lines.append(f"registers = {all_bits}, mean clocked share = {clocked/all_bits:.4f}, "
                 f"mean load share of clocked cycles = {loaded/all_bits:.4f}")
    lines.append("largest units:")
    for unit, entry in sorted(sums.items(), key=lambda item: -item[1][3])[:12]:
        lines.append(f"  {unit:28s} {entry[3]*1e3:9.3f} mW  ({entry[3]*1e3/total_mw*100:5.1f}%), "
                     f"registers {entry[4]*1e3:8.3f} mW")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
