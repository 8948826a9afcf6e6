#!/usr/bin/env python3
"""Writes the sources of the four-state reset run of one level, and judges the run's log."""
import argparse
import json
import sys
from pathlib import Path

PASSED = "xcheck: no control output was unknown after reset"


def prepare(arguments):
    design = json.loads(Path(arguments.design).read_text())
    replaced = dict(pair.split("=", 1) for pair in arguments.replace)
    unknown = set(replaced) - set(design["files"])
    if unknown:
        print(f"FAIL: {', '.join(sorted(unknown))} not in {arguments.design}")
        return 1
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if arguments.netlist:
        sources = arguments.models + [arguments.netlist]
    else:
        # Kit cells that the RTL instantiates take the bench's models
        models = [path for path in design["bench"]["files"] if path.startswith("tb/models/")]
        sources = models + [replaced.get(path, path) for path in design["files"]]
    missing = [path for path in sources + [arguments.bench] if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sources.f", "w") as listing:
        for include in design.get("inc") or []:
            listing.write(f"+incdir+{include}\n")
        for path in sources + [arguments.bench]:
            listing.write(f"{path}\n")
        listing.write(f"+clk_period_ns={periods['clk']}\n")
        listing.write(f"+hclk_period_ns={periods['hclk']}\n")
    return 0


def judge(arguments):
    lines = Path(arguments.log).read_text().splitlines()
    for line in lines:
        if line.startswith("xcheck:") or "ERROR" in line or "error" in line:
            print(line)
    if PASSED in lines:
        print("PASS xcheck")
        return 0
    print("FAIL xcheck")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--design", required=True, help="the level's design file")
    prepare_parser.add_argument("--bench", required=True)
    prepare_parser.add_argument("--replace", action="append", default=[], help="FILE=COPY: run a copy in place of an RTL file")
    prepare_parser.add_argument("--netlist", help="run this netlist in place of the RTL")
    prepare_parser.add_argument("--models", nargs="*", default=[], help="cell models for a netlist")
    prepare_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
