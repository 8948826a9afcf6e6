#!/usr/bin/env python3
"""Puts the clock reports of one level's corners into reStructuredText tables."""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^Clocks of (\S+) at the (\S+) corner$")
SOURCES = ("layout", "parasitics", "constraints")
UNLOADED = "drivers without a load and without wires"
REGION_TITLE = "Clock pin arrival of the rising edge at each register, late, in ps"
REGION_COLUMNS = "clock region registers min max mean skew".split()
PATH_TITLES = {"Ten worst setup checks, in ps": "setup", "Ten worst hold checks, in ps": "hold"}
PATH_COUNT = 10
PATH_COLUMNS = "rank check slack launch latency capture latency crpr startpoint endpoint".split()


class ReportError(Exception):
    pass


def number(text, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"not a number: {text!r} in {line!r}") from None


def read_report(path):
    lines = [line for line in Path(path).read_text().splitlines()]
    if not lines:
        raise ReportError(f"{path} is empty")
    match = HEADER.match(lines[0])
    if not match:
        raise ReportError(f"{path}: no title line")
    report = {"top": match[1], "corner": match[2], "regions": [], "paths": {}}
    position = 1
    for key in SOURCES:
        words = lines[position].split(" ", 1) if position < len(lines) else []
        if len(words) != 2 or words[0] != key:
            raise ReportError(f"{path}: line {position + 1} does not name the {key}")
        report[key] = words[1]
        position += 1
    if position >= len(lines) or not lines[position].startswith(UNLOADED + " "):
        raise ReportError(f"{path}: line {position + 1} does not count the drivers without a load")
    report["unloaded"] = int(lines[position][len(UNLOADED) + 1:])
    position += 1

    section = None
    for line in lines[position:]:
        words = line.split()
        if not words:
            section = None
        elif line == REGION_TITLE:
            section = "regions"
        elif line in PATH_TITLES:
            section = PATH_TITLES[line]
            report["paths"][section] = []
        elif section == "regions" and words == REGION_COLUMNS:
            continue
        elif section in ("setup", "hold") and words == PATH_COLUMNS:
            continue
        elif section == "regions" and len(words) == len(REGION_COLUMNS):
            clock, region, registers = words[0], words[1], int(words[2])
            low, high, mean, skew = (number(word, line) for word in words[3:])
            report["regions"].append((clock, region, registers, low, high, mean, skew))
        elif section in ("setup", "hold") and len(words) == len(PATH_COLUMNS):
            report["paths"][section].append({
                "rank": int(words[0]), "check": words[1], "slack": number(words[2], line),
                "launch_clock": words[3], "launch": number(words[4], line),
                "capture_clock": words[5], "capture": number(words[6], line),
                "crpr": number(words[7], line), "startpoint": words[8], "endpoint": words[9]})
        else:
            raise ReportError(f"{path}: unexpected line {line!r}")
    if not report["regions"]:
        raise ReportError(f"{path}: no region table")
    for side in ("setup", "hold"):
        ranks = [entry["rank"] for entry in report["paths"].get(side, [])]
        if ranks != list(range(1, PATH_COUNT + 1)):
            raise ReportError(f"{path}: {len(ranks)} {side} paths, not the ten worst in order")
    return report


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    text.append(rule)
    return "\n".join(text)


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def clocks(path):
    if path["launch_clock"] == path["capture_clock"]:
        return path["launch_clock"]
    return f"{path['launch_clock']} to {path['capture_clock']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("reports", nargs="+", help="one report a corner, in the order of the columns")
    arguments = parser.parse_args()
    try:
        reports = [read_report(path) for path in arguments.reports]
    except (OSError, ReportError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    corners = [report["corner"] for report in reports]
    if len(set(corners)) != len(corners):
        print(f"FAIL: corners repeat: {corners}", file=sys.stderr)
        return 1
    for key in ("layout", "constraints", "top"):
        if len({report[key] for report in reports}) != 1:
            print(f"FAIL: the reports do not share their {key}", file=sys.stderr)
            return 1

    # Regions in the order of the first corner; each corner must have the same rows
    rows = []
    keyed = [{(row[0], row[1]): row for row in report["regions"]} for report in reports]
    for key in keyed[0]:
        if any(key not in other or other[key][2] != keyed[0][key][2] for other in keyed[1:]):
            print(f"FAIL: clock {key[0]} in region {key[1]} differs between corners", file=sys.stderr)
            return 1
        row = [key[0], key[1], keyed[0][key][2]]
        for figures in keyed:
            _, _, _, low, high, mean, skew = figures[key]
            row += [ps(low), ps(high), ps(mean), ps(skew)]
        rows.append(row)
    if any(len(figures) != len(keyed[0]) for figures in keyed):
        print("FAIL: the corners do not have the same regions", file=sys.stderr)
        return 1

    print(f"Clock pin arrival of {arguments.level}, late, at the rising edge, in ps")
    print()
    header = ["Clock", "Region", "Registers"]
    for corner in corners:
        header += [f"{corner} min", f"{corner} max", f"{corner} mean", f"{corner} skew"]
    print(table(header, rows))
    for report in reports:
        for side in ("setup", "hold"):
            print()
            print(f"Ten worst {side} checks of {arguments.level} at the {report['corner']} corner, in ps")
            print()
            print(table(["Rank", "Check", "Clocks", "Slack", "Launch", "Capture", "CRPR", "Startpoint", "Endpoint"], [
                [path["rank"], path["check"], clocks(path), ps(path["slack"]), ps(path["launch"]),
                 ps(path["capture"]), ps(path["crpr"]), f"``{path['startpoint']}``", f"``{path['endpoint']}``"]
                for path in report["paths"][side]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
