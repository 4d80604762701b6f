#!/usr/bin/env python3
"""Netlist without its spare cells, for checks that compare function."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--output", required=True)
parser.add_argument("--cells-per-group", type=int, default=15)
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# An instance statement runs from its cell and name to the first ");" after them.
instance = re.compile(r"^\s*(\w+)\s+\\?(spare_(\d+)_\w+)\s*\(.*?\);\s*$\n?", re.M | re.S)
removed = []
groups = {}
for match in instance.finditer(text):
    removed.append(match.group(2))
    groups.setdefault(match.group(3), []).append(match.group(2))
stripped = instance.sub("", text)

if not removed:
    sys.exit(f"FAIL: no spare cells in {arguments.netlist}")
short = {group: len(names) for group, names in groups.items() if len(names) != arguments.cells_per_group}
if short:
    sys.exit(f"FAIL: spare groups without {arguments.cells_per_group} cells: {short}")
if re.search(r"\bspare_\d+_\w+\s*\(", stripped):
    sys.exit("FAIL: a spare instance was not understood")

open(arguments.output, "w").write(stripped)
print(f"spares: {len(removed)} cells in {len(groups)} groups left out of {arguments.netlist}")
