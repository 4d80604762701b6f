#!/usr/bin/env python3
"""Static drop map of one rail, from the sign-off run's voltage file, as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue through green and yellow to red
    stops = numpy.array([[40, 40, 160], [40, 170, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--die", type=float, required=True, help="die edge in um")
    parser.add_argument("--scale", type=float, default=1.6, help="drop in % of the supply at full colour")
    parser.add_argument("--pixels", type=int, default=160, help="bins across the die, each drawn 3 pixels wide")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    # drop per terminal, the worst one in each pixel
    worst = numpy.full((arguments.pixels, arguments.pixels), -1.0)
    count = 0
    with open(arguments.voltage) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if arguments.rail == "VSS" else arguments.supply - volts
            column = min(int(x / arguments.die * arguments.pixels), arguments.pixels - 1)
            line = min(int((1 - y / arguments.die) * arguments.pixels), arguments.pixels - 1)
            worst[line, column] = max(worst[line, column], 100 * drop / arguments.supply)
            count += 1
    if count == 0:
        print(f"no terminals in {arguments.voltage}", file=sys.stderr)
        return 1

    pixels = colour(worst / arguments.scale)
    pixels[worst < 0] = (0, 0, 0)
    pixels = pixels.repeat(3, axis=0).repeat(3, axis=1)
    write_png(arguments.png, numpy.ascontiguousarray(pixels))
    print(f"{arguments.rail}: {count} terminals, worst {worst.max():.3f}% of {arguments.supply} V, "
          f"full colour at {arguments.scale}%, written to {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
