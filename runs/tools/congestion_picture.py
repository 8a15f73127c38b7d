#!/usr/bin/env python3
# Routing demand picture from global-route guides
"""Draws how many guides of M2 to M7 cover each 2 um bin, from the flow's route.guide, as a small PNG."""

import struct
import sys
import zlib

import numpy

BIN = 2.0  # um per pixel
DBU = 1000  # database units per um in the flow's ASAP7 technology LEF
LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}


def read_guides(path):
    """Yields (x1, y1, x2, y2) in um for every guide on a signal layer."""
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                x1, y1, x2, y2 = (int(value) / DBU for value in fields[:4])
                yield x1, y1, x2, y2


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    guide_path, width_um, height_um, out_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    columns = int(width_um / BIN) + 1
    rows = int(height_um / BIN) + 1
    demand = numpy.zeros((rows, columns))

    # Add each guide's cover of every bin it touches
    count = 0
    for x1, y1, x2, y2 in read_guides(guide_path):
        count += 1
        for row in range(max(int(y1 / BIN), 0), min(int(y2 / BIN) + 1, rows)):
            for column in range(max(int(x1 / BIN), 0), min(int(x2 / BIN) + 1, columns)):
                overlap_x = min(x2, (column + 1) * BIN) - max(x1, column * BIN)
                overlap_y = min(y2, (row + 1) * BIN) - max(y1, row * BIN)
                if overlap_x > 0 and overlap_y > 0:
                    demand[row, column] += overlap_x * overlap_y / (BIN * BIN)
    print(f"congestion_picture: {count} guides, peak {demand.max():.1f} guides a bin, mean {demand.mean():.1f}")

    # Map demand to black, red, yellow and white
    scale = numpy.clip(demand / numpy.percentile(demand[demand > 0], 99), 0, 1)
    pixels = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    pixels[..., 0] = numpy.clip(scale * 3, 0, 1) * 255
    pixels[..., 1] = numpy.clip(scale * 3 - 1, 0, 1) * 255
    pixels[..., 2] = numpy.clip(scale * 3 - 2, 0, 1) * 255
    write_png(out_path, pixels)
    print(f"congestion_picture: wrote {out_path}, {columns} x {rows} pixels")


if __name__ == "__main__":
    main()
