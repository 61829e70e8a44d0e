#!/usr/bin/env python3
# Heat map of gcells or bins as a PNG
#
# Usage: heatmap.py MAP.csv OUTLINE.csv OUT.png
#
# MAP.csv has a box (x0, y0, x1, y1 in um) and a percentage on each line,
# as OpenROAD dumps its routing congestion heat map: the usage of a gcell's
# tracks, or the cell area of a placement bin. OUTLINE.csv lists the boxes
# of the tiles and SRAMs (name, x0, y0, x1, y1, closed), drawn as
# outlines; a closed box (a tile, which the top never routes across) is
# filled grey. The picture has one pixel per um, north up.

import csv
import struct
import sys
import zlib

# Colours: blue up to half, then green, yellow, and red from 100%
SCALE = ((0, (20, 30, 90)), (50, (30, 150, 60)), (80, (230, 210, 40)),
         (100, (220, 40, 30)), (1000, (220, 40, 30)))
OUTLINE = (255, 255, 255)
CLOSED = (90, 90, 90)


def colour(value):
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low) if high > low else 0.0
            share = max(0.0, min(1.0, share))
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def read_boxes(path, first_column):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    boxes = []
    for row in rows[1:]:
        values = [float(field) for field in row[first_column:first_column + 4]]
        boxes.append((values, row))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for rgb in pixels[y] for v in rgb) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: heatmap.py MAP.csv OUTLINE.csv OUT.png")
    cells = read_boxes(sys.argv[1], 0)
    outlines = read_boxes(sys.argv[2], 1)
    width = int(max(box[2] for box, _ in cells + outlines) + 0.5)
    height = int(max(box[3] for box, _ in cells + outlines) + 0.5)
    pixels = [[SCALE[0][1]] * width for _ in range(height)]

    # Fill each box with its colour
    peak = 0.0
    for (x0, y0, x1, y1), row in cells:
        value = float(row[4])
        peak = max(peak, value)
        rgb = colour(value)
        for y in range(int(y0), min(height, int(y1 + 0.5))):
            line = pixels[height - 1 - y]
            for x in range(int(x0), min(width, int(x1 + 0.5))):
                line[x] = rgb

    # Draw the macro outlines
    for (x0, y0, x1, y1), row in outlines:
        left, right = int(x0), min(width - 1, int(x1))
        bottom, top = int(y0), min(height - 1, int(y1))
        if row[5] == "1":
            for y in range(bottom, top + 1):
                pixels[height - 1 - y][left:right + 1] = [CLOSED] * (right + 1 - left)
        for x in range(left, right + 1):
            pixels[height - 1 - bottom][x] = OUTLINE
            pixels[height - 1 - top][x] = OUTLINE
        for y in range(bottom, top + 1):
            pixels[height - 1 - y][left] = OUTLINE
            pixels[height - 1 - y][right] = OUTLINE

    write_png(sys.argv[3], width, height, pixels)
    print(f"heatmap {sys.argv[3]}: {len(cells)} boxes, peak {peak:.1f}%, {width} x {height} px")


main()
