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
    """Pairs of wrong-way Metal4 pieces that take the trunk off its column and back."""
    flat = [s for s in segments if s[0][1] == s[1][1] and s[0][0] != s[1][0]]
    found = []
    for first in flat:
        for second in flat:
            xs = sorted((first[0][0], first[1][0]))
            if sorted((second[0][0], second[1][0])) != xs or second[0][1] <= first[0][1]:
                continue
            low, high = first[0][1], second[0][1]
            inside = [s for s in segments if s[0][0] == s[1][0] and min(s[0][1], s[1][1]) >= low
                      and max(s[0][1], s[1][1]) <= high]
            if not inside:
                continue
            side = inside[0][0][0]
            column = xs[0] if side == xs[1] else xs[1]
            found.append((column, low, high, side))
    return found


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
