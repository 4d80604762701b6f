#!/usr/bin/env python3
"""Cut a square out of a GDS, and count the kit deck's markers that lie inside it.

    drc_clip.py cut --input CHIP.gds --x X --y Y --half H --output CLIP.gds
    drc_clip.py markers --reports 'RUN_DIR/*.lyrdb' --x X --y Y --half H --margin M

'cut' writes every layer's shapes within H um of (X, Y), flat in one top cell of the same
name. Cells that the cut crosses leave slivers and open wells along the edges, which break
rules there, so 'markers' counts only the markers that lie wholly more than M um inside the
cut, lists them, and fails if there is any, or if no report can be read."""

import argparse
import glob
import sys

import klayout.db as db
import klayout.rdb as rdb


def square(arguments):
    return db.DBox(arguments.x - arguments.half, arguments.y - arguments.half,
                   arguments.x + arguments.half, arguments.y + arguments.half)


def cut(arguments):
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    box = square(arguments).to_itype(layout.dbu)
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    shapes = 0
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if not region.is_empty():
            cell.shapes(clip.layer(layout.get_info(index))).insert(region)
            shapes += region.count()
    if not shapes:
        print(f"FAIL: no shape of {arguments.input} within {square(arguments)}")
        return 1
    clip.write(arguments.output)
    print(f"{arguments.output}: {shapes} shapes within {square(arguments)}")
    return 0


def markers(arguments):
    inner = square(arguments).enlarged(-arguments.margin, -arguments.margin)
    paths = sorted(glob.glob(arguments.reports))
    if not paths:
        print(f"FAIL: no report matches {arguments.reports}")
        return 1
    total = 0
    inside = []
    for path in paths:
        report = rdb.ReportDatabase("")
        try:
            report.load(path)
        except RuntimeError as error:
            print(f"FAIL: {path} can't be read: {error}")
            return 1
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            extent = db.DBox()
            for value in item.each_value():
                if value.is_edge_pair():
                    extent += value.edge_pair().bbox()
                elif value.is_polygon():
                    extent += value.polygon().bbox()
                elif value.is_box():
                    extent += value.box()
                elif value.is_edge():
                    extent += value.edge().bbox()
                else:
                    print(f"FAIL: a marker of {rule} in {path} holds no geometry")
                    return 1
            total += 1
            if inner.contains(extent.p1) and inner.contains(extent.p2):
                inside.append((rule, extent))
    print(f"{len(paths)} reports, {total} markers, {len(inside)} more than {arguments.margin:g} um inside "
          f"the cut {square(arguments)}")
    for rule, extent in inside:
        print(f"  {rule} at {extent}")
    if inside:
        print("FAIL: markers inside the cut")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("cut", "markers"))
    parser.add_argument("--input")
    parser.add_argument("--output")
    parser.add_argument("--reports")
    parser.add_argument("--x", type=float, required=True)
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--half", type=float, required=True)
    parser.add_argument("--margin", type=float, default=5.0)
    arguments = parser.parse_args()
    needed = ("input", "output") if arguments.action == "cut" else ("reports",)
    missing = [name for name in needed if getattr(arguments, name) is None]
    if missing:
        parser.error(f"{arguments.action} needs --{' --'.join(missing)}")
    return cut(arguments) if arguments.action == "cut" else markers(arguments)


if __name__ == "__main__":
    sys.exit(main())
