#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port of its top turned into a plain wire."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_output.py NETLIST TOP PORT OUTPUT")
    source, top, port, target = sys.argv[1:]
    text = open(source).read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_output.py: no module {top} in {source}")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"remove_output.py: {top} has no port {port}")
    ports.remove(port)
    text = text[:match.start(2)] + ", ".join(ports) + text[match.end(2):]

    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_output.py: no output declaration of {port} in {source}")

    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
