#!/usr/bin/env python3
"""Worst slack and the endpoints within a share of their clock's period, from a whole sign-off run's timing.

Reads timing/MODE/CORNER/sta.tsv of the run folder, in which the sign-off command lists each endpoint's slack,
each register's clock and the constraints as applied, and prints one row for each mode, corner and check: the
worst slack and the count of endpoints whose slack is below the share (2% by default) of their clock's period.
Endpoints without a capturing clock (a max delay from an input to a gate) are counted apart. A missing or empty
table fails (exit 1).

Usage: slack_margin.py RUN_FOLDER [--share 0.02]
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path):
    periods = {}
    pin_clock = {}
    port_clock = {}
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            name = fields[fields.index("-name") + 1]
            periods[name] = float(fields[fields.index("-period") + 1])
        elif kind == "sdc" and fields[1] == "set_output_delay":
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            port_clock[fields[-1].removeprefix("ports:")] = clock
        elif kind == "sink":
            pin_clock[fields[2]] = fields[1]
        elif kind == "slack":
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5]))
    if not periods or not slacks:
        fail(f"{path}: no clocks or no slack rows")
    return periods, pin_clock, port_clock, slacks


def clock_of(endpoint, pin_clock, port_clock):
    if "/" in endpoint:
        instance = endpoint.rsplit("/", 1)[0]
        for pin in ("CLK", "CK", "GCLK"):
            if f"{instance}/{pin}" in pin_clock:
                return pin_clock[f"{instance}/{pin}"]
        return None
    return port_clock.get(endpoint)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--share", type=float, default=0.02)
    arguments = parser.parse_args()
    timing = Path(arguments.run) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        fail(f"no timing tables under {timing}")
    print(f"{'mode':6s} {'corner':22s} {'check':6s} {'worst_ns':>9s} {'endpoints':>9s} "
          f"{'within_' + str(int(arguments.share * 100)) + '%':>10s} {'unclocked':>9s}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        periods, pin_clock, port_clock, slacks = read_table(table)
        for check, label in (("max", "setup"), ("min", "hold")):
            rows = [row for row in slacks if row[0] == check]
            within = 0
            unclocked = 0
            for _kind, _check, slack, endpoint in rows:
                clock = clock_of(endpoint, pin_clock, port_clock)
                if clock is None or clock not in periods:
                    # Gating checks end on a clock gate's enable pin, which has no sink row of its own
                    instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
                    candidates = [value for key, value in pin_clock.items() if key.startswith(instance + "/")]
                    clock = candidates[0] if candidates else None
                if clock is None or clock not in periods:
                    # A path from an input to a gate under a max delay (the reset bypass) has no capturing clock
                    unclocked += 1
                    continue
                if slack < arguments.share * periods[clock]:
                    within += 1
            worst = min(row[2] for row in rows) if rows else float("nan")
            print(f"{mode:6s} {corner:22s} {label:6s} {worst:9.4f} {len(rows):9d} {within:10d} {unclocked:9d}")


if __name__ == "__main__":
    main()
