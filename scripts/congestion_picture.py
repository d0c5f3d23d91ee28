#!/usr/bin/env python3
"""Draws the global router's guide use per gcell as a PNG (runs/congestion.png).

Each net's guide on a layer takes one track in every gcell it covers. A gcell's
use on a layer is that count over the layer's tracks in the gcell (the gcell's
width over the layer's pitch, ASAP7's 1x pitches); the picture shows the
largest use over M2 to M7, from dark blue (empty) through green and yellow to
red (every track taken or more). Power straps, pin shapes and the router's
capacity adjustments are not subtracted, so this is guide demand, not the
router's own overflow figure.

usage: congestion_picture.py ROUTE_GUIDE OUT.png
"""
import struct
import sys
import zlib

import numpy

PITCH_NM = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
SCALE = 4  # pixels per gcell


def read_guides(path):
    guides = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH_NM:
                guides.append((*map(int, fields[:4]), fields[4]))
    return guides


def colour(use):
    # dark blue, blue, green, yellow, red at 0, 0.25, 0.5, 0.75, 1
    stops = numpy.array([[10, 10, 60], [30, 80, 220], [40, 190, 80], [240, 220, 40], [230, 30, 30]], float)
    position = numpy.clip(use, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    guides = read_guides(sys.argv[1])
    if not guides:
        print(f"congestion_picture: no guides on M2 to M7 in {sys.argv[1]}")
        return 2
    # the gcell is the smallest guide edge
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in guides)
    x0 = min(g[0] for g in guides)
    y0 = min(g[1] for g in guides)
    columns = (max(g[2] for g in guides) - x0) // gcell
    rows = (max(g[3] for g in guides) - y0) // gcell
    use = {layer: numpy.zeros((rows, columns)) for layer in PITCH_NM}
    for x1, y1, x2, y2, layer in guides:
        use[layer][(y1 - y0) // gcell:(y2 - y0) // gcell, (x1 - x0) // gcell:(x2 - x0) // gcell] += 1
    # guide coordinates are in database units of 1 nm in this platform
    worst = numpy.max([use[layer] * PITCH_NM[layer] / gcell for layer in PITCH_NM], axis=0)
    pixels = colour(worst[::-1]).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    write_png(sys.argv[2], pixels)
    full = int((worst >= 0.7).sum())
    print(f"congestion_picture: {columns} x {rows} gcells of {gcell / 1000:.2f} um, "
          f"{full} at 70% or more of their tracks on some layer, worst {worst.max():.0%}; {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
