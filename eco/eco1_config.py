#!/usr/bin/env python3
"""Writes the sign-off configuration of a level's functional ECO 1 from the level's own configuration.

The ECO's configuration includes its locked limits, reads the patched design, judges the ECO's layout and freezes
it against release 1.3's final layout. Each cell that the ECO removed is an exception of the frozen check.
"""
import argparse
import re
import sys
from pathlib import Path

REASON = ("functional ECO 1 removes the logic that it replaces: the interrupt flags' comparators, the bit that "
          "marked the first copy after hresetn, and the gates of the cones that the new status flags, the "
          "interrupt bits and, on IHP, the upset counts and the engines' gate enables read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the output differs instead of writing it")
    arguments = parser.parse_args()

    level = arguments.level
    text = Path(f"signoff/{level}.toml").read_text()
    replacements = [
        (f'include = "signoff/{level}.limits.toml"', f'include = "signoff/{level}_eco1.limits.toml"'),
        (f'design = "designs/{level}.json"', f'design = "designs/{level}_eco1.json"'),
        ("# Layout of the level, made by make gds", "# Layout of the ECO, made by make LEVEL-eco1, and the patched RTL's synthesis"
         .replace("LEVEL", level)),
        (f'synth = "build/{level}/synth/css_top.v"', f'synth = "build/{level}_eco1/synth/css_top.v"'),
        (f'def = "build/{level}/final.def"', f'def = "build/{level}_eco1/final.def"'),
        (f'gds = "build/{level}/{level}.gds"', f'gds = "build/{level}_eco1/{level}_eco1.gds"'),
    ]
    for old, new in replacements:
        if text.count(old) != 1:
            sys.exit(f"eco1_config: signoff/{level}.toml has {text.count(old)} lines '{old}'")
        text = text.replace(old, new)

    removed = [line.strip() for line in Path(arguments.removed).read_text().splitlines() if line.strip()]
    if not removed:
        sys.exit(f"eco1_config: {arguments.removed} lists no cell")
    names = ", ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in removed)
    frozen = (f"\n# Release 1.3's final layout, against which the ECO is frozen. The exceptions are written by "
              f"eco/eco1_config.py\n# from the ECO's list of removed cells; do not edit by hand.\n"
              f"[frozen]\nstart = \"build/{level}/final.def\"\n"
              f"keep = [\"ports\", \"placement\", \"pins\", \"pin_order\", \"outline\"]\n"
              f"except = [{names}]\nreason = \"{REASON}\"\n")
    marker = "\n# Feed points written by scripts/power_sources.py"
    if text.count(marker) != 1:
        sys.exit("eco1_config: no feed point table")
    text = text.replace(marker, frozen + marker)
    header = f"# Functional ECO 1 of {level}. Written by eco/eco1_config.py from signoff/{level}.toml; do not edit by hand.\n"
    text = header + text

    output = Path(arguments.output)
    if arguments.check:
        if not output.exists() or output.read_text() != text:
            sys.exit(f"eco1_config: {output} differs from what eco/eco1_config.py writes")
        print(f"eco1_config: {output} is current")
        return
    output.write_text(text)
    print(f"eco1_config: wrote {output} with {len(removed)} removed cells")


if __name__ == "__main__":
    main()
