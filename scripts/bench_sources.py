#!/usr/bin/env python3
"""Writes the source list and the runs of a level's bench for the project's own simulations of it."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run; default: the design file's")
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY: run a copy in place of an RTL file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    replaced = dict(pair.split("=", 1) for pair in arguments.replace)
    unknown = set(replaced) - set(design["files"])
    if unknown:
        print(f"FAIL: {', '.join(sorted(unknown))} not in {arguments.design}")
        return 1
    sources = [replaced.get(path, path) for path in design["files"]] + bench["files"]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sources.f", "w") as listing:
        for include in (design.get("inc") or []) + (bench.get("inc") or []):
            listing.write(f"+incdir+{include}\n")
        for define in (design.get("defines") or []) + (bench.get("defines") or []):
            listing.write(f"+define+{define}\n")
        for path in sources:
            listing.write(f"{path}\n")

    # The first clock's period goes last, as the sign-off bench check gives it
    period = design["clocks"][0]["period_ns"]
    with open(out / "runs.txt", "w") as runs:
        for run in arguments.run or bench["plusargs"]:
            runs.write(f"{run} +period_ns={period}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
