#!/usr/bin/env python3
"""Compare the floorplan stage of a layout with a released floorplan."""
import argparse
import hashlib
import json
import re
import sys


def stop(message):
    print(f"floorplan compare: FAIL: {message}")
    sys.exit(1)


def records(section_text):
    body = re.sub(r"\s+", " ", section_text)
    return [record.strip() for record in body.split(" ;") if record.strip().startswith("- ")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        stop(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path, trunk_def=None):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"can't read {path}: {error}")

    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not die:
        stop(f"{path} has no DIEAREA")
    rows = re.findall(r"^ROW \S+ (.*) ;$", text, re.M)
    tracks = re.findall(r"^TRACKS (.*) ;$", text, re.M)
    if not rows or not tracks:
        stop(f"{path} has no rows or tracks")

    # fixed instances: pads, corners, pad fillers and macros
    fixed = {}
    for record in records(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", record)
        if match:
            name, master, x, y, orient = match.groups()
            fixed[name.replace("\\/", "/")] = [master, int(x), int(y), orient]
    if not any(master.startswith("RM_IHPSG13") for master, *_ in fixed.values()):
        stop(f"{path} has no fixed macro")

    pins = {}
    for record in records(section(text, "PINS")):
        pins[record.split()[1]] = record

    blockages = records(section(text, "BLOCKAGES"))
    grid = {}
    for record in records(section(text, "SPECIALNETS")):
        grid[record.split()[1]] = hashlib.sha256(record.encode()).hexdigest()
    if not grid:
        stop(f"{path} has no power grid")

    result = {
        "die": die.group(1),
        "rows": hashlib.sha256("\n".join(rows).encode()).hexdigest(),
        "row_count": len(rows),
        "tracks": tracks,
        "fixed": fixed,
        "pins": pins,
        "blockages": blockages,
        "grid": grid,
    }

    # clk trunk: its buffer's place and the pad it starts from
    if trunk_def:
        try:
            cts = open(trunk_def).read()
        except OSError as error:
            stop(f"can't read {trunk_def}: {error}")
        match = re.search(r"^\s*- clock_trunk\d* (\S+) .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", cts, re.M)
        if not match:
            stop(f"{trunk_def} has no clock_trunk buffer")
        master, x, y, orient = match.groups()
        result["trunk"] = [master, int(x), int(y), orient]
    return result


def compare(reference, layout):
    faults = []
    for key in ("die", "rows", "row_count", "tracks"):
        if reference[key] != layout[key]:
            faults.append(f"{key} differs: {reference[key]} against {layout[key]}")

    for name, place in sorted(reference["fixed"].items()):
        if name not in layout["fixed"]:
            faults.append(f"{name} ({place[0]}) is missing or no longer fixed")
        elif layout["fixed"][name] != place:
            faults.append(f"{name} moved: {place} released, {layout['fixed'][name]} now")
    for name in sorted(set(layout["fixed"]) - set(reference["fixed"])):
        faults.append(f"{name} is a new fixed instance at {layout['fixed'][name]}")

    for name, record in sorted(reference["pins"].items()):
        if layout["pins"].get(name) != record:
            faults.append(f"pin {name} differs or is missing")
    for name in sorted(set(layout["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} is new")

    if reference["blockages"] != layout["blockages"]:
        faults.append("the placement and routing blockages differ (keep-out)")
    for net in sorted(set(reference["grid"]) | set(layout["grid"])):
        if reference["grid"].get(net) != layout["grid"].get(net):
            faults.append(f"power grid net {net} differs")

    if "trunk" in reference:
        if "trunk" not in layout:
            faults.append("no clock tree database was given for the clk trunk")
        elif reference["trunk"] != layout["trunk"]:
            faults.append(f"clk trunk buffer moved: {reference['trunk']} released, {layout['trunk']} now")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract")
    extract.add_argument("floorplan_def")
    extract.add_argument("--cts-def")
    extract.add_argument("--release", required=True)
    check = commands.add_parser("check")
    check.add_argument("reference")
    check.add_argument("floorplan_def")
    check.add_argument("--cts-def")
    arguments = parser.parse_args()

    if arguments.command == "extract":
        result = read_def(arguments.floorplan_def, arguments.cts_def)
        result["generated"] = (f"by scripts/floorplan_compare.py extract from the floorplan stage of "
                               f"release {arguments.release}")
        json.dump(result, sys.stdout, indent=1, sort_keys=True)
        print()
        return

    try:
        reference = json.load(open(arguments.reference))
    except (OSError, ValueError) as error:
        stop(f"can't read the released floorplan {arguments.reference}: {error}")
    layout = read_def(arguments.floorplan_def, arguments.cts_def)
    faults = compare(reference, layout)
    print(f"floorplan compare: {len(reference['fixed'])} fixed instances, {len(reference['pins'])} pins, "
          f"{reference['row_count']} rows, {len(reference['blockages'])} blockages, "
          f"{len(reference['grid'])} supply nets{', clk trunk' if 'trunk' in reference else ''} "
          f"against {arguments.reference}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        stop(f"{len(faults)} difference(s) from the released floorplan")
    print("floorplan compare: PASS, the floorplan is the released one")


if __name__ == "__main__":
    main()
