#!/usr/bin/env python3
"""Traces the scan chains of a placed netlist for the shift simulation, and judges the simulation's log."""
import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path

CHAINS = 8


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)


def read_liberty(paths, wanted):
    """Pins, directions, functions and flip-flop groups of the cells in wanted."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        text = liberty_text(path)
        position = 0
        for match in re.finditer(r"[{};]", text):
            segment = text[position:match.start()].strip()
            position = match.end()
            if match.group() == "{":
                header = re.match(r"(\w+)\s*\(\s*(.*?)\s*\)\s*$", segment, re.S)
                kind, argument = (header[1], header[2].strip('"')) if header else (segment, "")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "clock_gate": False} if argument in wanted else None
                    if cell is not None:
                        cells[argument] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = cell["pins"].setdefault(argument, {})
                elif cell is not None and kind == "ff" and len(stack) == 3:
                    cell["ff"] = {"state": [name.strip().strip('"') for name in argument.split(",")]}
            elif match.group() == "}":
                if stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
            elif cell is not None:
                attribute = re.match(r"(\w+)\s*:\s*(.*)$", segment, re.S)
                if not attribute:
                    continue
                name, value = attribute[1], attribute[2].strip().strip('"')
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif len(stack) == 3 and stack[-1] == "pin" and pin is not None:
                    pin[name] = value
                elif len(stack) == 3 and stack[-1] == "ff" and name == "next_state":
                    cell["ff"]["next_state"] = value
    return cells


def evaluate(expression, values):
    """Value of a Liberty function: ! and ' negate, * & or a space join by and, + | by or, ^ by xor."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    tokens.append("")
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in ("", ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return either()


def shift_polarity(cell, data_pin, enable_pin, output_pin):
    """True where the output inverts the scan data input in shift, None where the cell does not shift it."""
    ff = cell["ff"]
    if ff is None or "next_state" not in ff or output_pin not in cell["pins"]:
        return None
    names = set(re.findall(r"[A-Za-z_]\w*", ff["next_state"])) - {data_pin, enable_pin}
    outputs = set()
    for data in (0, 1):
        for others in range(2 ** len(names)):
            values = {name: (others >> index) & 1 for index, name in enumerate(sorted(names))}
            values.update({data_pin: data, enable_pin: 1})
            state = evaluate(ff["next_state"], values)
            states = {ff["state"][0]: state}
            if len(ff["state"]) > 1:
                states[ff["state"][1]] = not state
            outputs.add((data, evaluate(cell["pins"][output_pin]["function"], states)))
    if outputs == {(0, False), (1, True)}:
        return False
    if outputs == {(0, True), (1, False)}:
        return True
    return None


def single_input(cell):
    """The input pin, output pin and inversion of a buffer or inverter, or None."""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output" and "function" in pin]
    if len(inputs) != 1 or len(outputs) != 1 or cell["ff"] is not None:
        return None
    function = cell["pins"][outputs[0]]["function"]
    low, high = (evaluate(function, {inputs[0]: value}) for value in (0, 1))
    if low == high:
        return None
    return inputs[0], outputs[0], low


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def read_netlist(path):
    """Instances as (cell, name, pins) of the netlist's one module, with the nets of its ports."""
    text = Path(path).read_text()
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head or head[1] in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", head[3])}
        instances.append((head[1], plain(head[2]), pins))
    return instances


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5:
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                      "first": plain(fields[3]), "last": plain(fields[4])}
    return chains


def trace(arguments):
    instances = read_netlist(arguments.netlist)
    cells = read_liberty(arguments.liberty, {cell for cell, _, _ in instances})
    # Physical cells such as taps connect nothing
    missing = sorted({cell for cell, _, pins in instances if pins} - set(cells))
    faults = []
    if missing:
        faults.append(f"cells without a Liberty model: {' '.join(missing[:10])}")

    # Drivers of each net
    driver = {}
    scan_flops = set()
    for cell, name, pins in instances:
        model = cells.get(cell)
        if model is None:
            continue
        for pin, net in pins.items():
            if model["pins"].get(pin, {}).get("direction") == "output" and net:
                driver[net] = (cell, name, pin)
        if arguments.data_pin in pins and model["ff"] is not None:
            scan_flops.add(name)
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    # Clock of a net, through buffers, inverters and clock gates
    roots = {}

    def clock_root(net):
        path = []
        while net not in roots:
            path.append(net)
            if net not in driver:
                roots[net] = net
                break
            cell, name, _ = driver[net]
            model = cells[cell]
            through = single_input(model)
            if through:
                net = by_name[name][1].get(through[0], "")
            elif model["clock_gate"]:
                clock_pins = [pin for pin, data in model["pins"].items() if data.get("clock_gate_clock_pin") == "true"]
                net = by_name[name][1].get(clock_pins[0], "") if clock_pins else ""
            else:
                roots[net] = f"logic at {name}"
                break
            if net in path:
                roots[net] = "a loop"
                break
        root = roots[net]
        for step in path:
            roots[step] = root
        return root

    # Each chain from its scan_out back to its scan_in
    report = read_report(arguments.report)
    chains = {}
    on_chains = set()
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        fault = None
        while net != f"scan_in[{chain}]":
            if net.startswith("scan_in["):
                fault = f"starts at {net}"
                break
            if net not in driver:
                fault = f"traces back to {net or 'an open pin'}, not to scan_in[{chain}]"
                break
            cell, name, pin = driver[net]
            if name in seen:
                fault = f"runs in a loop at {name}"
                break
            seen.add(name)
            model = cells[cell]
            pins = by_name[name][1]
            if name in scan_flops:
                polarity = shift_polarity(model, arguments.data_pin, arguments.enable_pin, pin)
                if polarity is None:
                    fault = f"{name} ({cell}) does not shift its {arguments.data_pin} to {pin}"
                    break
                flops.append(name)
                inversions += polarity
                net = pins.get(arguments.data_pin, "")
                continue
            through = single_input(model)
            if through is None:
                fault = f"passes through {name} ({cell})"
                break
            inversions += through[2]
            net = pins.get(through[0], "")
        flops.reverse()
        on_chains.update(flops)
        clocks = sorted({clock_root(by_name[flop][1].get(arguments.clock_pin, "")) for flop in flops})
        expected = report.get(chain)
        if fault is None and expected is None:
            fault = "missing from the scan report"
        if fault is None and len(flops) != expected["length"]:
            fault = f"{len(flops)} flops, the scan report gives {expected['length']}"
        if fault is None and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
            fault = f"runs from {flops[0]} to {flops[-1]}, the scan report gives {expected['first']} to {expected['last']}"
        if fault is None and clocks != [expected["clock"]]:
            fault = f"clocked by {', '.join(clocks)}, the scan report gives {expected['clock']}"
        chains[chain] = {"length": len(flops), "inverting": inversions % 2, "clocks": clocks, "fault": fault,
                         "clock": expected["clock"] if expected else "?"}
        state = "FAIL " + fault if fault else "PASS"
        print(f"chain {chain}: {len(flops)} flops on {', '.join(clocks) or 'no clock'}, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}, {state}")
    left = scan_flops - on_chains
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    faults.extend(f"chain {chain} {data['fault']}" for chain, data in chains.items() if data["fault"])
    return chains, faults


def shift_period(limits):
    for clock in tomllib.loads(Path(limits).read_text())["timing"]["clock"]:
        if "shift" in clock.get("modes", []):
            return clock["period_ns"]
    raise SystemExit(f"{limits}: no shift clock")


def prepare(arguments):
    chains, faults = trace(arguments)
    expected = chains
    if arguments.expect:
        # A netlist whose chains are broken is simulated against the chains of a good one
        expected = {}
        for line in Path(arguments.expect).read_text().splitlines():
            chain, clock, length, inverting = line.split()
            expected[int(chain)] = {"clock": clock, "length": int(length), "inverting": int(inverting)}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.expect:
        with open(out / "chains.txt", "w") as table:
            for chain, data in sorted(chains.items()):
                table.write(f"{chain} {data['clock']} {data['length']} {data['inverting']}\n")
    longest = max(data["length"] for data in expected.values())
    with open(out / "sources.f", "w") as sources:
        for path in arguments.models + [arguments.netlist, arguments.bench]:
            sources.write(f"{path}\n")
        sources.write(f"+period_ns={shift_period(arguments.limits)}\n")
        sources.write(f"+pattern_bits={longest + arguments.extra_bits}\n")
        for chain, data in sorted(expected.items()):
            sources.write(f"+length{chain}={data['length']}\n")
            sources.write(f"+inverting{chain}={data['inverting']}\n")
            sources.write(f"+hclk{chain}={int(data['clock'] == 'hclk')}\n")
    for fault in faults:
        print(f"FAIL trace: {fault}")
    if faults:
        return 1
    print(f"PASS trace: {CHAINS} chains hold all scan flops and match the scan report")
    return 0


def judge(arguments):
    lines = Path(arguments.log).read_text().splitlines()
    results = [line for line in lines if re.match(r"chain \d+ ", line)]
    for line in results:
        print(line)
    passed = [line for line in results if line.endswith(" PASS")]
    if len(results) == CHAINS and len(passed) == CHAINS and f"scan flush: all {CHAINS} chains passed" in lines:
        print(f"PASS shift: {CHAINS} chains")
        return 0
    print(f"FAIL shift: {len(passed)} of {CHAINS} chains passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="trace the chains and write the simulation's sources")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--liberty", nargs="+", required=True)
    prepare_parser.add_argument("--report", required=True, help="the scan report of the stitching step")
    prepare_parser.add_argument("--limits", required=True, help="the level's limits, for the shift clock")
    prepare_parser.add_argument("--models", nargs="*", default=[], help="cell models for the simulation")
    prepare_parser.add_argument("--bench", required=True)
    prepare_parser.add_argument("--data-pin", required=True)
    prepare_parser.add_argument("--enable-pin", required=True)
    prepare_parser.add_argument("--clock-pin", default="CLK")
    prepare_parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits beyond the longest chain")
    prepare_parser.add_argument("--expect", help="chains.txt of a good netlist, to simulate a broken one against")
    prepare_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge", help="read the simulation's log")
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
