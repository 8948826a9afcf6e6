#!/usr/bin/env python3
"""Write the platform's metal fill rules without the layers that the SoC keeps for itself."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("output")
parser.add_argument("--drop", nargs="+", required=True)
args = parser.parse_args()

with open(args.rules) as source:
    rules = json.load(source)
missing = [layer for layer in args.drop if layer not in rules["layers"]]
if missing:
    sys.exit(f"FAIL: no fill rules for {' '.join(missing)} in {args.rules}")
for layer in args.drop:
    del rules["layers"][layer]
with open(args.output, "w") as output:
    json.dump(rules, output, indent=2)
