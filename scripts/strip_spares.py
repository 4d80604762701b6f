#!/usr/bin/env python3
"""Netlist without its unused spare cells, for checks that compare function."""
import argparse
import re
import sys

import spares as spare_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--output", required=True)
parser.add_argument("--cells-per-group", type=int, default=15)
arguments = parser.parse_args()

try:
    cells, external = spare_cells.read_verilog(arguments.netlist)
    spares = spare_cells.sort_spares(cells, external)
except ValueError as error:
    sys.exit(f"FAIL: {error}")
if not spares:
    sys.exit(f"FAIL: no spare cells in {arguments.netlist}")
print("\n".join(spare_cells.summary(spares, arguments.netlist)))
short = spare_cells.short_groups(spares, arguments.cells_per_group)
if short:
    sys.exit(f"FAIL: spare groups without {arguments.cells_per_group} cells, unused and used together: "
             + ", ".join(f"{group} has {count}" for group, count in sorted(short.items())))

# An instance statement runs from its cell and name to the first ");" after them. The used
# spares stay, since an ECO made them logic.
text = open(arguments.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+\\?(spare_\d+_\w+)\s*\(.*?\);\s*$\n?", re.M | re.S)
removed = []


def drop_unused(match):
    if spares[match.group(2)].used:
        return match.group(0)
    removed.append(match.group(2))
    return ""


stripped = instance.sub(drop_unused, text)
unused = sorted(name for name, spare in spares.items() if not spare.used)
if sorted(removed) != unused:
    sys.exit("FAIL: the unused spare instances and the statements removed differ")
left = sorted(re.findall(r"\b(spare_\d+_\w+)\s*\(", stripped))
if left != sorted(name for name, spare in spares.items() if spare.used):
    sys.exit("FAIL: a spare instance was not understood")

open(arguments.output, "w").write(stripped)
print(f"spares: {len(removed)} unused cells left out, {len(left)} used cells kept")
