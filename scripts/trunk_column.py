#!/usr/bin/env python3
"""Detours of the clk trunk on Metal4 in a routed DEF, and the nets in the trunk's column."""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def nets_of(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if not units or start < 0 or end < 0:
        sys.exit('FAIL: %s has no units or no NETS section' % path)
    nets = {}
    for block in text[start:end].split(';\n')[1:]:
        head = re.match(r'\s*- (\S+)', block)
        if not head:
            continue
        name = head.group(1)
        segments = []
        for statement in re.split(r'\+ ROUTED |\+ FIXED |\bNEW ', block)[1:]:
            if not statement.startswith('Metal4 '):
                continue
            points = []
            for x, y in POINT.findall(statement.split('RECT')[0]):
                px = points[-1][0] if x == '*' else int(x)
                py = points[-1][1] if y == '*' else int(y)
                points.append((px, py))
            if len(points) == 1:
                points.append(points[0])
            segments += list(zip(points, points[1:]))
        nets[name] = ('NONDEFAULTRULE clock_trunk' in block, segments)
    return int(units.group(1)), nets


def detours(segments):
    """Vertical Metal4 pieces of the trunk off its column, one finding per piece.

    Vertical pieces joined by wrong-way Metal4 pieces form a run. The run's column is the
    one that holds most of the run's length, where the router laid the trunk, and every
    other vertical piece of the run is off the column: an out-and-back detour round a
    blocker, or a step aside that the trunk never takes back. The trunk may still step
    to its pin within the pin's reach, which the clock check allows.
    """
    verticals = [s for s in segments if s[0][0] == s[1][0] and s[0][1] != s[1][1]]
    flat = [s for s in segments if s[0][1] == s[1][1] and s[0][0] != s[1][0]]
    if not flat:
        return []

    def ends(segment):
        return {segment[0], segment[1]}

    # runs of vertical pieces joined by wrong-way pieces
    runs = []
    for index in range(len(verticals)):
        runs.append({index})
    for piece in flat:
        joined = [i for i, v in enumerate(verticals) if ends(v) & ends(piece)]
        if len(joined) < 2:
            continue
        merged = set()
        for run in [r for r in runs if r & set(joined)]:
            merged |= run
            runs.remove(run)
        runs.append(merged)

    found = []
    for run in runs:
        if len(run) < 2:
            continue
        pieces = [verticals[i] for i in sorted(run)]
        lengths = {}
        for piece in pieces:
            lengths[piece[0][0]] = lengths.get(piece[0][0], 0) + abs(piece[1][1] - piece[0][1])
        column = max(sorted(lengths), key=lambda x: lengths[x])
        for piece in pieces:
            side = piece[0][0]
            if side != column:
                low, high = sorted((piece[0][1], piece[1][1]))
                found.append((column, low, high, side))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--reach', type=float, default=0.8,
                        help='half width of the column in um, the trunk rule and a wire of another net')
    args = parser.parse_args()
    units, nets = nets_of(args.def_file)
    trunks = [name for name, (trunk, _) in nets.items() if trunk]
    if not trunks:
        sys.exit('FAIL: no net of the clock_trunk rule in %s' % args.def_file)
    reach = round(args.reach * units)
    for name in trunks:
        for column, low, high, side in detours(nets[name][1]):
            print('detour %s %d %d %d %d' % (name, column, low, high, side))
            for other, (trunk, segments) in sorted(nets.items()):
                if trunk:
                    continue
                for (x0, y0), (x1, y1) in segments:
                    if (min(x0, x1) <= column + reach and max(x0, x1) >= column - reach
                            and min(y0, y1) <= high and max(y0, y1) >= low):
                        print('blocker %s' % other)
                        break


if __name__ == '__main__':
    main()
