#!/usr/bin/env python3
"""Summary of the strict antenna deck's report, with the cell at each marker."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# every rule of the kit's antenna table must be in the report
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])
# The allowance stands only against the rules with a limit of 200 (poly and cumulative metal
# area), and any marker of another rule counts.
RATIO_RULES = re.compile(r"^Ant\.(a$|b_)")


def read_components(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        components.append((name, master, left, bottom, left + width, bottom + height))
    return components


def marker_box(item):
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if (value.text or "").startswith(("polygon", "box")) and len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def marker_ratio(item):
    for value in item.iter("value"):
        match = re.match(r"\s*(?:float|real|int)\s*:\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?)", value.text or "")
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--allowance", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lines = []
    failed = False

    try:
        root = ElementTree.parse(arguments.report).getroot()
        categories = [category.findtext("name") for category in root.find("categories")]
        items = list(root.find("items"))
    except (OSError, ElementTree.ParseError, TypeError) as error:
        lines.append(f"FAIL: the antenna report {arguments.report} can't be read ({error})")
        categories, items = [], []
        failed = True

    missing = [rule for rule in RULES if rule not in categories]
    if not failed and missing:
        lines.append(f"FAIL: the report has no category {', '.join(missing)}, so the deck did not run in full")
        failed = True

    components = read_components(arguments.def_path, arguments.lef) if items else []
    counts = {rule: 0 for rule in categories}
    over = 0
    for item in items:
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        box = marker_box(item)
        ratio = marker_ratio(item)
        cells = []
        if box:
            cells = [f"{name} ({master})" for name, master, left, bottom, right, top in components
                     if left <= box[0] and bottom <= box[1] and box[2] <= right and box[3] <= top]
        where = f"at ({box[0]:.2f}, {box[1]:.2f})" if box else "at no location"
        stands = RATIO_RULES.match(rule) and ratio is not None and ratio <= arguments.allowance
        verdict = "within the allowance" if stands else "over the allowance"
        lines.append(f"{rule} {where}, ratio {ratio if ratio is not None else 'not given'}, "
                     f"in {', '.join(cells) or 'no cell'}: {verdict}")
        if not stands:
            over += 1

    lines.append(f"rules in the report: {len(categories)}, markers: {len(items)}")
    lines.extend(f"  {rule:16s} {counts[rule]}" for rule in categories)
    if over:
        lines.append(f"FAIL: {over} markers over the allowance of {arguments.allowance:g}")
        failed = True
    elif not failed:
        lines.append(f"PASS: no marker over the allowance of {arguments.allowance:g}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
