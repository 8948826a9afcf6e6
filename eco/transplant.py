#!/usr/bin/env python3
"""Writes the logic of a functional ECO as edits of a routed database.

The patched RTL is synthesized with the level's own settings. For each register that the ECO adds or changes, and
each clock gate whose enable changes, we copy its input cone from that netlist into the database, down to the
outputs of registers that both netlists share, the input ports, and the data inputs of shared registers whose next
state is unchanged. The database's nets are found by instance and pin at run time, since gate and net names differ
between the two netlists while register names match.
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"transplant: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_directions(paths):
    """Direction of every pin of every cell, and the cells that are flops, latches or clock gates."""
    directions = {}
    sequential = set()
    gates = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_match.group(2))
                if direction:
                    pins[pin_match.group(1)] = direction.group(1)
            directions[name] = pins
            if re.search(r"\b(ff|latch)\s*\(", body):
                sequential.add(name)
            if re.search(r"clock_gating_integrated_cell", body):
                gates.add(name)
    if not directions:
        fail("no cells read from the Liberty files")
    return directions, sequential, gates


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: net}), and the input ports."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    inputs = set()
    instances = {}
    token = r"(\\\S+|[\w$]+(?:\[\d+\])?)"
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "input":
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not read: {statement[:80]}")
        instance = re.match(r"([\w$]+)\s+" + token + r"\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"unread statement in {path}: {statement[:120]}")
        master, name, connections = instance.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + token + r"?\s*\)", connections):
            if net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, pins)
    return instances, inputs


def read_registers(path):
    """RTL register -> (instance, output pin, polarity, clock gate) of a synthesis register table."""
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"unread line in {path}: {line}")
        source, fate, instance, pin, polarity, detail = fields[:6]
        if fate == "kept":
            registers[source] = (instance, pin, polarity, detail)
    return registers


def supports(cells, inputs, sources, directions, sequential):
    """A function that gives the registers and ports that a register's data input reads."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                driver[net] = name
    memo = {}

    def of_net(net):
        if net in memo:
            return memo[net]
        if net in inputs:
            memo[net] = frozenset([net])
            return memo[net]
        cell = driver.get(net)
        if cell is None:
            memo[net] = frozenset()
            return memo[net]
        master, pins = cells[cell]
        if master in sequential:
            memo[net] = frozenset([sources.get(cell, cell)])
            return memo[net]
        # Iterative walk, so that deep cones do not exhaust the stack
        pending = [net]
        while pending:
            top = pending[-1]
            top_cell = driver.get(top)
            top_master, top_pins = cells[top_cell]
            missing = []
            for pin, value in top_pins.items():
                if directions[top_master].get(pin) != "input" or value in memo:
                    continue
                if value in inputs:
                    memo[value] = frozenset([value])
                elif driver.get(value) is None:
                    memo[value] = frozenset()
                elif cells[driver[value]][0] in sequential:
                    memo[value] = frozenset([sources.get(driver[value], driver[value])])
                else:
                    missing.append(value)
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            union = set()
            for pin, value in top_pins.items():
                if directions[top_master].get(pin) == "input":
                    union |= memo[value]
            memo[top] = frozenset(union)
        return memo[net]

    # A register behind clock gates also reads their enables
    def of_clock(net):
        found = set()
        while net is not None and net not in inputs and net in driver:
            master, pins = cells[driver[net]]
            if "GATE" in pins:
                found |= of_net(pins["GATE"])
            clocks = [value for pin, value in pins.items() if directions[master].get(pin) == "input"
                      and pin in ("CLK", "A")]
            net = clocks[0] if clocks else None
        return frozenset(found)

    def of_register(instance):
        master, pins = cells[instance]
        data = of_net(pins["D"]) if "D" in pins else frozenset()
        return data | of_clock(pins.get("CLK"))

    of_register.of_net = of_net
    return of_register


def liberty_functions(paths):
    """Python expressions of every output pin's Liberty function, on words of bits."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            depth, position = 1, cell_match.end()
            while depth and position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            body = text[cell_match.end():position]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_match.group(2))
                if function:
                    functions[(name, pin_match.group(1))] = python_expression(function.group(1))
    return functions


def python_expression(function):
    """A Liberty function (! and ' negate, * & or a space join by and, + | by or, ^ by xor) as Python on words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = "MASK" if token == "1" else "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or peek() not in ("", ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return compile(either(), function, "eval")


WIDTH = 2048
MASK = (1 << WIDTH) - 1


def register_values(sources, apart):
    """A random word for each register, keyed by its RTL name. The copies of a triplicated bit agree but for a few
    flips of each copy, so that the voters' disagreement signals carry information instead of being nearly always
    high. The registers in apart take words of their own, so that no net that reads them can pass for one that
    doesn't."""
    generator = random.Random(1)
    bases = {}
    values = {}
    # Counters and comparators act on a whole register: in an eighth of the words each register reads all ones and
    # in another eighth all zeros, so that saturation and wrap show
    forced = {}

    def word_of(register):
        if register not in forced:
            ones = zeros = 0
            for _ in range(3):
                ones |= generator.getrandbits(WIDTH)
            ones = MASK ^ ones
            for _ in range(3):
                zeros |= generator.getrandbits(WIDTH)
            zeros = (MASK ^ zeros) & ~ones
            forced[register] = (ones, zeros)
        ones, zeros = forced[register]
        return (generator.getrandbits(WIDTH) & ~zeros) | ones

    for source in sorted(sources):
        match = re.match(r"(.*\btriple\.)copy_(\d)(.*)$", source)
        register = re.sub(r"\[\d+\]$", "", re.sub(r"\bcopy_\d\b", "copy", source))
        if match and source not in apart:
            key = match.group(1) + match.group(3)
            if key not in bases:
                bases[key] = word_of(register)
            flips = 0
            for _ in range(3):
                flips |= 1 << generator.randrange(WIDTH)
            values[source] = bases[key] ^ flips
        elif source in apart:
            values[source] = generator.getrandbits(WIDTH)
        else:
            values[source] = word_of(register)
    return values


def fanout(cells, directions, sequential, registers):
    """Nets that the outputs of the given registers reach through logic."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads.setdefault(net, []).append(name)
    pending = []
    for name in registers:
        if name not in cells:
            continue
        master, pins = cells[name]
        pending += [net for pin, net in pins.items() if directions[master].get(pin) == "output"]
    reached = set()
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for name in loads.get(net, []):
            master, pins = cells[name]
            if master in sequential:
                continue
            pending += [value for pin, value in pins.items() if directions[master].get(pin) == "output"]
    return reached


def simulate(cells, inputs, sources, directions, sequential, functions, values):
    """Words of every net that the cells drive, with registers and ports as the leaves."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                driver[net] = (name, pin)
    port_generator = random.Random(2)
    words = {net: port_generator.getrandbits(WIDTH) for net in sorted(inputs)}

    def leaf(net):
        if net in words:
            return True
        if net not in driver:
            words[net] = 0
            return True
        cell, pin = driver[net]
        master = cells[cell][0]
        if master in sequential:
            state = values.get(sources.get(cell), 0)
            words[net] = MASK ^ state if pin.startswith("Q") and pin != "Q" else state
            return True
        return False

    for start in driver:
        pending = [start]
        while pending:
            net = pending[-1]
            if net in words or leaf(net):
                pending.pop()
                continue
            cell, pin = driver[net]
            master, pins = cells[cell]
            operands = {name: value for name, value in pins.items() if directions[master].get(name) == "input"}
            missing = [value for value in operands.values() if value not in words and not leaf(value)]
            if missing:
                pending.extend(missing)
                continue
            if (master, pin) not in functions:
                # A clock gate's output, which no data cone reads
                words[net] = 0
                pending.pop()
                continue
            words[net] = eval(functions[(master, pin)],
                              {"MASK": MASK, "v": {name: words[value] for name, value in operands.items()}})
            pending.pop()
    return words, driver


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's table of changed registers and gates")
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--start-netlist", required=True, help="the start layout's synthesized netlist")
    parser.add_argument("--start-registers", required=True, help="register table of the start layout's synthesis")
    parser.add_argument("--start-layout", required=True, help="the start layout's netlist, for the cells it still has")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="+", required=True, help="pairs of plain and scan master prefixes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--no-sharing", action="store_true", help="copy whole cones, sharing no logic")
    parser.add_argument("--explain", action="store_true", help="print each changed register's support difference")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changes = tomllib.loads(Path(arguments.changes).read_text())
    level_changes = changes.get(arguments.level)
    if level_changes is None:
        fail(f"no [{arguments.level}] table in {arguments.changes}")
    changed_patterns = level_changes.get("changed", [])
    clock_patterns = level_changes.get("clock", [])
    gate_pins = level_changes.get("gate_enables", [])

    directions, sequential, clock_gates = liberty_directions(arguments.liberty)
    new_cells, inputs = read_netlist(arguments.new_netlist)
    new_registers = read_registers(arguments.new_registers)
    start_registers = read_registers(arguments.start_registers)

    def outputs_of(master):
        if master not in directions:
            fail(f"cell {master} is in no Liberty file")
        return [pin for pin, direction in directions[master].items() if direction == "output"]

    # Driver of every net of the new netlist
    driver = {}
    for name, (master, pins) in new_cells.items():
        for pin in outputs_of(master):
            if pin in pins:
                driver[pins[pin]] = (name, pin)

    # Registers by instance, in both netlists
    new_by_instance = {value[0]: source for source, value in new_registers.items()}
    added = sorted(source for source in new_registers if source not in start_registers)
    removed = sorted(source for source in start_registers if source not in new_registers)

    # A shared register changes where the table names it, or where the registers and ports that its next state
    # reads differ between the two syntheses. Equivalence then proves the rest.
    start_cells, start_inputs = read_netlist(arguments.start_netlist)
    new_support = supports(new_cells, inputs, new_by_instance, directions, sequential)
    start_support = supports(start_cells, start_inputs, {value[0]: source for source, value in
                                                         start_registers.items()}, directions, sequential)
    # Syntheses differ in structure, so only a difference in what a register reads of the added, removed or listed
    # registers marks it
    listed = {source for source in new_registers if source in start_registers and matches(source, changed_patterns)}
    moved = set(added) | set(removed) | listed
    changed = sorted(source for source in new_registers if source in start_registers and source not in added
                     and (source in listed or (new_support(new_registers[source][0])
                                               ^ start_support(start_registers[source][0])) & moved))
    reclocked = sorted(source for source in new_registers if source in start_registers
                       and matches(source, clock_patterns))
    for pattern in changed_patterns + clock_patterns:
        if not any(fnmatch.fnmatchcase(source, pattern) for source in new_registers):
            fail(f"pattern {pattern} matches no register")
    for source in added + changed + reclocked:
        if source in start_registers and start_registers[source][1:3] != new_registers[source][1:3]:
            fail(f"register {source} has output {start_registers[source][1:3]} at the start and "
                 f"{new_registers[source][1:3]} in the new netlist")

    # Nets of the new netlist that the start layout already has: both netlists are simulated on the same random
    # register and port values, and a net of the layout whose words equal a new net's stands in for it. Words that
    # are nearly constant say too little and are not taken. Equivalence then proves every net taken.
    shared = {}
    alike_words = {}
    alike_of_ref = {}
    alike_net = {}
    layout_support = None
    if not arguments.no_sharing:
        functions = liberty_functions(arguments.liberty)
        layout_cells, layout_inputs = read_netlist(arguments.start_layout)
        start_by_instance = {value[0]: source for source, value in start_registers.items()}
        everything = set(new_registers) | set(start_registers)
        values = register_values(everything, set(added) | set(removed))
        new_words, _ = simulate(new_cells, inputs, new_by_instance, directions, sequential, functions, values)
        layout_words, layout_driver = simulate(layout_cells, layout_inputs, start_by_instance, directions,
                                               sequential, functions, values)
        # A second simulation, with every register and every copy drawn on its own, must agree too: the first one's
        # agreeing copies hide what a voter does when two copies differ
        values = register_values(everything, everything)
        new_second, _ = simulate(new_cells, inputs, new_by_instance, directions, sequential, functions, values)
        layout_second, _ = simulate(layout_cells, layout_inputs, start_by_instance, directions, sequential, functions,
                                    values)
        # Random words can miss a difference that few values show, such as a carry into a counter's top bits, so
        # no net that reads a register whose state the ECO changes is taken on either side
        new_taint = fanout(new_cells, directions, sequential,
                           {value[0] for source, value in new_registers.items() if source in set(added) | set(changed)})
        layout_taint = fanout(layout_cells, directions, sequential,
                              {value[0] for source, value in start_registers.items()
                               if source in set(removed) | set(changed)})
        layout_support = supports(layout_cells, layout_inputs, start_by_instance, directions, sequential).of_net
        by_word = {}
        for net, word in layout_words.items():
            if (net in layout_driver and net not in layout_taint
                    and layout_cells[layout_driver[net][0]][0] not in sequential):
                by_word.setdefault((word, layout_second[net]), net)

        # Every net of the layout that carries the same words, buffered copies among them, so that the layout can
        # hang each new load on the copy nearest to it
        for net, word in layout_words.items():
            if net in layout_taint:
                continue
            if net in layout_inputs:
                alike_words.setdefault((word, layout_second[net]), []).append(("port", net))
            elif net in layout_driver:
                alike_words.setdefault((word, layout_second[net]), []).append(("pin",) + layout_driver[net])
            else:
                continue
            alike_of_ref[alike_words[(word, layout_second[net])][-1]] = (word, layout_second[net])
            alike_net[alike_words[(word, layout_second[net])][-1]] = net
        least = WIDTH // 256
        # A net is taken only where it also reads exactly the same registers and ports as its match
        for net, word in new_words.items():
            ones = bin(word).count("1")
            if (not level_changes.get("share", True) or net in inputs or net in new_taint or ones < least
                    or ones > WIDTH - least or (word, new_second[net]) not in by_word):
                continue
            match = by_word[(word, new_second[net])]
            if new_support.of_net(net) != layout_support(match):
                continue
            shared[net] = ("pin",) + layout_driver[match]

    # Boundary of the copied cones
    # The cones of the listed gate enables are copied whole where the level asks for it (gate_share = false): the
    # gate samples its enable early, and the layout's own logic there was sized for a full cycle
    unshared = set()
    if not level_changes.get("gate_share", True):
        pending = [new_cells[entry.rsplit("/", 1)[0]][1][entry.rsplit("/", 1)[1]] for entry in gate_pins]
        while pending:
            net = pending.pop()
            if net in unshared or net in inputs or net not in driver:
                continue
            unshared.add(net)
            cell = driver[net][0]
            master, pins = new_cells[cell]
            if master in sequential:
                continue
            pending += [value for pin, value in pins.items() if directions[master].get(pin) == "input"]

    def boundary(net):
        if net in inputs:
            return ("port", net)
        if net not in driver:
            fail(f"net {net} of the new netlist has no driver")
        cell, pin = driver[net]
        master = new_cells[cell][0]
        if master in sequential and master not in clock_gates:
            source = new_by_instance.get(cell)
            if source is None:
                fail(f"flop {cell} is in no register table")
            if source in start_registers and source not in added:
                return ("pin", start_registers[source][0], pin)
            return None
        if net in shared and net not in unshared:
            return shared[net]
        if master in clock_gates:
            fail(f"data cone reaches the clock gate {cell}")
        return None

    copied = {}
    order = []
    nets = {}
    stack = []

    def reference(net):
        found = boundary(net)
        if found is not None:
            return found
        if net not in nets:
            nets[net] = f"{arguments.prefix}_net_{len(nets)}"
            cell = driver[net][0]
            if cell not in copied and new_cells[cell][0] not in sequential:
                stack.append(cell)
        return ("new", nets[net])

    def copy_cones():
        while stack:
            cell = stack.pop()
            if cell in copied:
                continue
            copied[cell] = f"{arguments.prefix}_cell_{len(copied)}"
            order.append(cell)
            master, pins = new_cells[cell]
            for pin, net in pins.items():
                if directions[master].get(pin) == "input":
                    reference(net)

    # New flops: every pin but the clock and the scan pins, which the layout connects
    scan_twins = dict(zip(arguments.scan_map[0::2], arguments.scan_map[1::2]))

    def scan_master(master):
        for plain_prefix, scan_prefix in scan_twins.items():
            if master.startswith(plain_prefix):
                return scan_prefix + master[len(plain_prefix):]
        fail(f"flop master {master} has no scan twin")

    lines = [f"# Generated by eco/transplant.py for {arguments.level} from {arguments.new_netlist}; do not edit",
             "source $::env(FLOW_SCRIPTS)/eco_edits.tcl"]

    # The clock of each new or moved flop: the clock gate or port at the root of its clock net, through buffers
    def clock_root(net):
        while net not in inputs:
            cell, _pin = driver[net]
            master, pins = new_cells[cell]
            if master in clock_gates:
                return cell
            data = [value for pin, value in pins.items() if directions[master].get(pin) == "input"]
            if len(data) != 1:
                fail(f"clock net {net} passes {master} {cell}")
            net = data[0]
        return net

    # A new flop behind an inferred gate whose registers the start layout clocks freely, with their enable in a
    # multiplexer, takes the same form: the free clock, and its enable in an and-or of the kit's cells
    hold = level_changes.get("hold", {})
    held_by_mux = {}
    for source in added:
        instance = new_registers[source][0]
        root = clock_root(new_cells[instance][1]["CLK"])
        if root in inputs or "clockgate$" not in root:
            continue
        siblings = sorted(other for other, value in new_registers.items()
                          if other in start_registers and other not in added
                          and new_cells[value[0]][1].get("CLK") == new_cells[instance][1]["CLK"])
        if siblings and start_registers[siblings[0]][3] == "-":
            if not hold:
                fail(f"{source} needs the [{arguments.level}.hold] cells, since its siblings are clocked freely")
            held_by_mux[source] = (new_cells[root][1][hold.get("gate_enable", "GATE")],
                                   clock_root(new_cells[root][1]["CLK"]))
    for source in added:
        instance = new_registers[source][0]
        master, pins = new_cells[instance]
        lines.append(f"eco_cell {tcl_word(instance)} {scan_master(master)} flop")
    for source in added + changed:
        instance = new_registers[source][0]
        target = instance if source in added else start_registers[source][0]
        master, pins = new_cells[instance]
        for pin, net in sorted(pins.items()):
            if pin == "CLK" or directions[master].get(pin) != "input":
                continue
            # A changed register keeps its other inputs, such as a tied reset pin
            if source in changed and pin != "D":
                continue
            if source in held_by_mux and pin == "D":
                enable, _root = held_by_mux[source]
                output = [name for name in outputs_of(master) if name in pins][0]
                stem = f"{arguments.prefix}_hold_{len(lines)}"
                lines.append(f"eco_cell {stem}_enable_n {hold['inverter']} logic")
                lines.append(f"eco_cell {stem}_select {hold['and_or']} logic")
                lines.append(f"eco_net {stem}_enable_n_net")
                lines.append(f"eco_net {stem}_next_net")
                lines.append(("connect", f"{stem}_enable_n", "A", reference(enable)))
                lines.append(("connect", f"{stem}_enable_n", "Y", ("new", f"{stem}_enable_n_net")))
                lines.append(("connect", f"{stem}_select", "A1", reference(enable)))
                lines.append(("connect", f"{stem}_select", "A2", reference(net)))
                lines.append(("connect", f"{stem}_select", "B1", ("new", f"{stem}_enable_n_net")))
                # The flop's own state, through an inverter where its output inverts
                if output == "QN":
                    lines.append(f"eco_cell {stem}_state {hold['inverter']} logic")
                    lines.append(f"eco_net {stem}_state_net")
                    lines.append(("connect", f"{stem}_state", "A", reference(pins[output])))
                    lines.append(("connect", f"{stem}_state", "Y", ("new", f"{stem}_state_net")))
                    lines.append(("connect", f"{stem}_select", "B2", ("new", f"{stem}_state_net")))
                else:
                    lines.append(("connect", f"{stem}_select", "B2", reference(pins[output])))
                lines.append(("connect", f"{stem}_select", "Y", ("new", f"{stem}_next_net")))
                lines.append(("connect", target, pin, ("new", f"{stem}_next_net")))
                continue
            lines.append(("connect", target, pin, reference(net)))
    for source in added:
        instance = new_registers[source][0]
        master, pins = new_cells[instance]
        for pin in outputs_of(master):
            if pin in pins:
                lines.append(("output", instance, pin, reference(pins[pin])))

    # Changed clock gate enables
    for entry in gate_pins:
        instance, pin = entry.rsplit("/", 1)
        if instance not in new_cells:
            fail(f"clock gate {instance} is not in the new netlist")
        lines.append(("connect", instance, pin, reference(new_cells[instance][1][pin])))
    copy_cones()

    joins = []
    for source in added + reclocked:
        instance = new_registers[source][0]
        target = instance if source in added else start_registers[source][0]
        root = clock_root(new_cells[instance][1]["CLK"])
        if source in held_by_mux:
            root = held_by_mux[source][1]
        if root in inputs:
            join = ("port", root)
        elif "clockgate$" not in root:
            join = ("gate", root)
        else:
            # An inferred gate has no name of the RTL's, so it is known by another register behind it in both
            # netlists, whose enable is taken to be the same in the start layout
            siblings = sorted(other for other, value in new_registers.items()
                              if other in start_registers and other not in added
                              and new_cells[value[0]][1].get("CLK") == new_cells[instance][1]["CLK"])
            if not siblings:
                fail(f"no register shares the inferred clock gate {root} of {source}")
            join = ("flop", start_registers[siblings[0]][0])
        joins.append((target, join, source in reclocked))

    # Tcl
    out = lines[:2]
    for cell in order:
        master, _pins = new_cells[cell]
        out.append(f"eco_cell {copied[cell]} {master} logic ;# {cell}")
    out += [line for line in lines[2:] if isinstance(line, str)]
    for net in sorted(nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])):
        out.append(f"eco_net {net}")

    def word(ref):
        return "{" + " ".join(tcl_word(part) for part in ref) + "}"

    for cell in order:
        master, pins = new_cells[cell]
        for pin, net in sorted(pins.items()):
            direction = directions[master].get(pin)
            if direction == "input":
                out.append(f"eco_connect {copied[cell]} {pin} {word(reference(net))}")
            elif direction == "output":
                out.append(f"eco_connect {copied[cell]} {pin} {word(('new', nets[net]))}"
                           if net in nets else f"# {copied[cell]}/{pin} drives nothing that the ECO reads")
    for line in lines[2:]:
        if isinstance(line, tuple):
            kind, instance, pin, ref = line
            out.append(f"eco_connect {tcl_word(instance)} {pin} {word(ref)}")
    for source in removed:
        out.append(f"eco_remove_flop {tcl_word(start_registers[source][0])}")
    for target, join, moved in joins:
        out.append(f"eco_clock_join {tcl_word(target)} {word(join)}{' moved' if moved else ''}")

    # Triplicated copies of one protected bit
    groups = {}
    for source in added:
        match = re.match(r"(.*\btriple\.)copy_(\d)(.*)$", source.replace("/", "."))
        if match:
            groups.setdefault(match.group(1) + match.group(3), []).append(new_registers[source][0])
    for key, members in sorted(groups.items()):
        if len(members) != 3:
            fail(f"protected bit {key} has {len(members)} new copies")
        out.append("eco_tmr " + " ".join(tcl_word(member) for member in sorted(members)))
    # Copies of each net that the edits read, for the layout to choose among
    used = set()
    for line in out:
        for ref in re.findall(r"\{\{(pin|port)\} ((?:\{[^{}]*\} ?)+)\}", line):
            used.add((ref[0],) + tuple(re.findall(r"\{([^{}]*)\}", ref[1])))
    for ref in sorted(used):
        key = alike_of_ref.get(ref)
        if key is None or len(alike_words[key]) < 2:
            continue
        # Copies that read other registers or ports than the net itself are left out, as for shared nets
        own = layout_support(alike_net[ref])
        others = [other for other in alike_words[key] if layout_support(alike_net[other]) == own]
        if len(others) >= 2:
            out.append("eco_alike " + " ".join(word(other) for other in others))
    out.append("eco_finish")

    Path(arguments.output).write_text("\n".join(out) + "\n")
    if arguments.explain:
        for source in changed:
            old_support = start_support(start_registers[source][0])
            new_support_set = new_support(new_registers[source][0])
            print(f"{source}: reads {sorted(new_support_set - old_support)[:6]} "
                  f"and no longer {sorted(old_support - new_support_set)[:6]}")
    print(f"transplant {arguments.level}: {len(added)} registers added, {len(removed)} removed, "
          f"{len(changed)} changed, {len(reclocked)} moved to another clock, {len(gate_pins)} gate enables, "
          f"{len(order)} cells copied, {len(nets)} nets")
    for source in added:
        print(f"  added   {source}")
    for source in removed:
        print(f"  removed {source}")
    for source in changed:
        print(f"  changed {source}")
    for source in reclocked:
        print(f"  clock   {source}")


if __name__ == "__main__":
    main()
