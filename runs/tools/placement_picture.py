#!/usr/bin/env python3
# Layout picture of a placed block
"""Draws the rectangles that dump_placement.tcl wrote as a small PNG, coloured by unit."""

import struct
import sys
import zlib

import numpy

SCALE = 2.0  # pixels per um

UNIT_COLOURS = [
    ("g_lane[0]", (70, 130, 220)),
    ("g_lane[1]", (60, 170, 110)),
    ("g_lane[2]", (220, 150, 50)),
    ("g_lane[3]", (170, 90, 200)),
    ("u_size_unit", (210, 70, 70)),
    ("u_payload_arbiter", (40, 190, 200)),
    ("u_config_registers", (230, 220, 60)),
]


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(rects_path, png_path):
    with open(rects_path) as rects:
        lines = [line.split() for line in rects]

    # size the picture from the die
    die = next(line for line in lines if line[0] == "die")
    units = float(die[5])
    width = int(int(die[3]) / units * SCALE) + 1
    height = int(int(die[4]) / units * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(line):
        x0, y0, x1, y1 = (int(int(value) / units * SCALE) for value in line[1:5])
        return x0, height - 1 - y1, max(x1, x0 + 1), height - 1 - y0 + 1

    # draw the notch, the cells and the macros
    for line in lines:
        if line[0] == "blockage":
            x0, y0, x1, y1 = box(line)
            image[y0:y1, x0:x1] = (60, 60, 60)
    for line in lines:
        if line[0] == "cell":
            x0, y0, x1, y1 = box(line)
            image[y0:y1, x0:x1] = colour_of(line[5])
    for line in lines:
        if line[0] == "macro":
            x0, y0, x1, y1 = box(line)
            image[y0:y1, x0:x1] = (110, 110, 110)
            image[y0:y1, x0] = image[y0:y1, x1 - 1] = (20, 20, 20)
            image[y0, x0:x1] = image[y1 - 1, x0:x1] = (20, 20, 20)

    # frame the die
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(png_path, image)
    print(f"placement picture: {width} x {height} pixels, {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
