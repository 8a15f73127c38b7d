#!/usr/bin/env python3
# Size unit cases from the reference model

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import entropy_model as model

MAX_TILES = 256


def layer_sizes(rng, tiles, style):
    # draw sizes of one layer
    if style == "uniform":
        return [rng.randrange(16, 25000) for _ in range(tiles)]
    if style == "skewed":
        return [min(int(rng.expovariate(1 / 600)) + 16, 0x7FFF) for _ in range(tiles)]
    if style == "edges":
        values = [0, 16, 255, 256, 257, 0x7F00, 0x7FFF, 400, 401, 402]
        return [rng.choice(values) for _ in range(tiles)]
    return [rng.choice([416, 417, 2064, 24976]) for _ in range(tiles)]


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)

    chunks = []
    fields = []
    order_errors = 0
    sequence = 0

    # open layer state, as the size unit keeps it
    open_key = None
    open_sizes = []

    def send(key, size, last):
        nonlocal sequence, open_key, open_sizes, order_errors
        stream, plane, layer = key
        tag = model.make_tag(sequence, stream, plane, layer, rng.randrange(16), rng.randrange(32), last)
        sequence = (sequence + 1) % 4096
        chunks.append((tag, size))
        if open_key is not None and (key != open_key or len(open_sizes) == MAX_TILES):
            order_errors += 1
            open_sizes = []
        open_key = key
        open_sizes.append(size)
        if last:
            limit = rng.randrange(8, 13)
            fields.append((model.encode_size_field(open_sizes, tag, limit), limit))
            open_key = None
            open_sizes = []

    def layer(key, tiles, style, close=True):
        sizes = layer_sizes(rng, tiles, style)
        for index, size in enumerate(sizes):
            send(key, size, close and index == tiles - 1)

    # single tiles and short layers
    layer((0, 0, 0), 1, "uniform")
    layer((0, 0, 1), 2, "edges")
    layer((0, 0, 2), 3, "skewed")
    layer((1, 1, 0), 72, "skewed")

    # full LoQ-0 layers, back to back
    layer((1, 0, 0), 255, "skewed")
    layer((1, 0, 1), 255, "uniform")
    layer((1, 0, 2), MAX_TILES, "few")
    layer((2, 0, 3), 17, "edges")

    # layer order errors: layer, plane and stream change while a layer is open
    layer((2, 0, 4), 5, "uniform", close=False)
    layer((2, 0, 5), 4, "skewed")
    layer((2, 1, 5), 6, "uniform", close=False)
    layer((2, 0, 5), 3, "uniform")
    layer((3, 0, 5), 9, "edges", close=False)
    layer((2, 0, 5), 2, "skewed")

    # a layer that runs past the size store
    layer((3, 1, 7), MAX_TILES + 1, "skewed", close=False)
    layer((3, 1, 7), 3, "uniform")

    # many short layers to fill both slots
    for index in range(12):
        layer((index % 4, index % 2, index % 16), rng.randrange(1, 9), rng.choice(["uniform", "skewed", "edges"]))

    # write the cases
    with open(os.path.join(out, "chunks.hex"), "w") as file:
        for tag, size in chunks:
            file.write("%04x%08x\n" % (size, tag))
    beats = 0
    with open(os.path.join(out, "beats.hex"), "w") as file, open(os.path.join(out, "fields.hex"), "w") as info:
        for chunk, limit in fields:
            for data, keep, last in chunk.beats:
                file.write("%01x%04x%032x\n" % (int(last), keep, data))
            info.write("%04x%01x\n" % (len(chunk.beats), limit))
            beats += len(chunk.beats)
    with open(os.path.join(out, "summary.hex"), "w") as file:
        for value in (len(chunks), len(fields), order_errors, beats):
            file.write("%08x\n" % value)
    print("%d chunks, %d size fields, %d layer order errors, %d field beats" %
          (len(chunks), len(fields), order_errors, beats))


if __name__ == "__main__":
    main()
