#!/usr/bin/env python3
"""Counts three flip-flops per protected bit of the triplicated registers in a gate-level netlist."""
import argparse
import re
import sys
from collections import defaultdict

# css_tmr_reg names its copies copy_0, copy_1 and copy_2; the bit index follows the copy's name,
# and synthesis appends the register's kind after a '$'
COPY = re.compile(r"^(?P<register>.*\btriple\.)copy_(?P<copy>[0-9]+)(?P<bit>[^$]*)")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP = re.compile(r"(^|_)s?df|^S?DFF|^SDF|^DFF|^ASYNC_DFF")


def netlist_bits(path):
    triplets = defaultdict(set)
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            copy = COPY.match(match["name"].lstrip("\\"))
            # Tie cells that the layout adds for a flop's reset pin carry the flop's name too
            if copy and FLOP.search(match["cell"]):
                triplets[(copy["register"], copy["bit"])].add(copy["copy"])
    return triplets


def record_bits(path):
    """Protected bits of the RTL, from the register record that synthesis writes."""
    bits = set()
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            # The record joins kept levels with '/', the flat netlist with '.'
            copy = COPY.match(line.split("\t")[0].replace("/", "."))
            if copy:
                bits.add((copy["register"], copy["bit"]))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--reference", help="the register record (.tsv) or an earlier netlist, whose protected bits must all be found")
    arguments = parser.parse_args()

    triplets = netlist_bits(arguments.netlist)
    faults = []
    for (register, bit), copies in sorted(triplets.items()):
        if copies != {"0", "1", "2"}:
            faults.append(f"{register}copy_*{bit}: copies {', '.join(sorted(copies))}")
    expected = set()
    if arguments.reference:
        if arguments.reference.endswith(".tsv"):
            expected = record_bits(arguments.reference)
        else:
            expected = set(netlist_bits(arguments.reference))
        for register, bit in sorted(expected - set(triplets)):
            faults.append(f"{register}copy_*{bit}: no flip-flop left")

    flops = sum(len(copies) for copies in triplets.values())
    print(f"{arguments.netlist}: {len(triplets)} protected bits in {flops} flip-flops"
          + (f", {len(expected)} expected" if arguments.reference else ""))
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults or not triplets:
        print(f"FAIL: {len(faults)} protected bits without three flip-flops")
        return 1
    print("PASS: three flip-flops for every protected bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
