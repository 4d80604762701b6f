#!/usr/bin/env python3
"""Hand-off LEF of the chip: OpenROAD's abstract moved to the seal ring's box, with a pin on every bond pad."""

import argparse
import json
import re
import sys

# The bond pads are squares of the top metal, and nothing lies above them.
PAD_LAYER = "TopMetal2"


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def rect(box):
    return "RECT " + " ".join(number(value) for value in box) + " ;"


# The chip's box without the bond pads, as rectangles: columns between the pads' edges,
# each cut around the pads that span it, and neighbours with the same cuts merged.
def box_without(outer, holes):
    xs = sorted({outer[0], outer[2]} | {x for hole in holes for x in (hole[0], hole[2])})
    columns = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = outer[1]
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < outer[3]:
            free.append((bottom, outer[3]))
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF written by write_abstract_lef")
    parser.add_argument("--bond-pads", required=True, help="bond pad record of the finished GDS")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: no MACRO in {args.abstract}")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for pin, content in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", content).group(1)
        use = re.search(r"USE (\w+) ;", content).group(1)
        pins[pin] = (direction, use)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    if not pins or not size or PAD_LAYER not in layers:
        sys.exit(f"FAIL: {args.abstract} has no pins, SIZE or {PAD_LAYER} obstruction")

    record = json.load(open(args.bond_pads))
    die, chip, pads = record["die"], record["chip"], record["pads"]
    if die != [0, 0, float(size.group(1)), float(size.group(2))]:
        sys.exit(f"FAIL: the bond pad record's die {die} is not the abstract's SIZE {size.groups()}")

    # every pin on its bond pads, signals on exactly one
    shapes = {pin: [] for pin in pins}
    for pad in pads:
        pin = pad["port"] if pad["port"] is not None else pad["net"]
        if pin not in pins:
            sys.exit(f"FAIL: bond pad of {pad['instance']} is on {pin}, which is no pin of the abstract")
        shapes[pin].append(pad["metal"])
    for pin, (direction, use) in pins.items():
        supply = use in ("POWER", "GROUND")
        if not shapes[pin] or (not supply and len(shapes[pin]) != 1):
            sys.exit(f"FAIL: {use.lower()} pin {pin} has {len(shapes[pin])} bond pads")

    lines = ["# plrx_chip abstract over the seal ring, written by flow/views.tcl and scripts/chip_lef.py (make views)"]
    lines += re.match(r"(.*?)^MACRO ", text, re.M | re.S).group(1).rstrip("\n").split("\n")
    lines += ["", f"MACRO {name}", "  CLASS BLOCK ;",
              f"  ORIGIN {number(-chip[0])} {number(-chip[1])} ;",
              f"  FOREIGN {name} 0 0 ;",
              f"  SIZE {number(chip[2] - chip[0])} BY {number(chip[3] - chip[1])} ;"]
    for pin, (direction, use) in pins.items():
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        for box in sorted(shapes[pin]):
            lines += ["    PORT", f"      LAYER {PAD_LAYER} ;", f"        {rect(box)}", "    END"]
        lines.append(f"  END {pin}")

    # The whole chip is obstructed on every layer but the bond pads themselves, which are
    # reached from above.
    lines.append("  OBS")
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        boxes = box_without(chip, [pad["metal"] for pad in pads]) if layer == PAD_LAYER else [chip]
        lines += [f"     {rect(box)}" for box in boxes]
    lines += ["  END", f"END {name}", "END LIBRARY", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    signals = sum(1 for pin in pins if pins[pin][1] not in ("POWER", "GROUND"))
    print(f"{args.output}: {number(chip[2] - chip[0])} by {number(chip[3] - chip[1])} um from "
          f"({number(chip[0])}, {number(chip[1])}), {len(pins)} pins on {len(pads)} bond pads "
          f"({signals} signals), obstructions on {len(layers)} layers")


if __name__ == "__main__":
    main()
