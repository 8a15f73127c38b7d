#!/usr/bin/env python3
# Encoder lane unit cases

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import entropy_model as model  # noqa: E402

GEOMETRY_LOQ0 = 0x0037FF0E
GEOMETRY_LOQ1 = 0x001B7E87


def geometry_fields(geometry):
    return {
        "columns": (geometry & 15) + 1,
        "rows": (geometry >> 4 & 31) + 1,
        "last_width": (geometry >> 9 & 127) + 1,
        "last_height": (geometry >> 16 & 63) + 1,
    }


def make_geometry(columns, rows, last_width, last_height):
    return (columns - 1) | (rows - 1) << 4 | (last_width - 1) << 9 | (last_height - 1) << 16


def random_value(rng, long_share):
    if rng.random() < long_share:
        magnitude = rng.randint(33, 9000)
    else:
        magnitude = 1 + min(int(rng.expovariate(0.6)), 31)
    return magnitude if rng.random() < 0.5 else -magnitude


def sparse_coefficients(rng, count, density, long_share=0.03):
    return [random_value(rng, long_share) if rng.random() < density else 0 for _ in range(count)]


def blocks_coefficients(rng, count, symbols):
    # Build blocks of one short coefficient and a short run, two symbols each
    blocks = symbols // 2
    tail = symbols % 2
    zeros = count - blocks - tail
    if zeros < blocks or zeros > 127 * blocks:
        raise ValueError("cannot place %d symbols in %d coefficients" % (symbols, count))
    runs = [1] * blocks
    for _ in range(zeros - blocks):
        while True:
            index = rng.randrange(blocks)
            if runs[index] < 127:
                runs[index] += 1
                break
    values = []
    for run in runs:
        values.append(random_value(rng, 0.0))
        values += [0] * run
    if tail:
        values.append(random_value(rng, 0.0))
    return values


def dense_coefficients(rng, count, long_share):
    return [random_value(rng, 1.0) if rng.random() < long_share else random_value(rng, 0.0)
            for _ in range(count)]


def fibonacci_coefficients(rng, kinds):
    # Fibonacci counts give the deepest trees for their total
    counts = [1, 1]
    while len(counts) < kinds:
        counts.append(counts[-1] + counts[-2])
    values = []
    for index, count in enumerate(counts):
        values += [index + 1] * count
    rng.shuffle(values)
    return values


def skewed_coefficients(rng, count):
    # Geometric magnitudes over many values, so that limits of 8 to 12 bind
    values = []
    for _ in range(count):
        if rng.random() < 0.2:
            magnitude = 1 + min(int(rng.expovariate(0.08)), 31)
            values.append(magnitude if rng.random() < 0.5 else -magnitude)
        else:
            values.append(0)
    return values


class Writer:
    def __init__(self, folder):
        self.inputs = open(os.path.join(folder, "inputs.txt"), "w")
        self.expected = open(os.path.join(folder, "expected.txt"), "w")
        self.symbols = open(os.path.join(folder, "symbols.txt"), "w")
        self.counts = open(os.path.join(folder, "counts.txt"), "w")
        self.sequence = 0
        self.limit = 12
        self.geometry = [GEOMETRY_LOQ0, GEOMETRY_LOQ1]
        self.chunks = 0
        self.huffman = 0
        self.totals = {"chunks": 0, "length_errors": 0, "rle": 0, "saturated": 0, "beats": 0}

    def settings(self, ready_percent, grant_delay, gap_percent, grant_delay_min=0):
        self.inputs.write("S %d %d %d %d\n" % (ready_percent, grant_delay, gap_percent, grant_delay_min))

    def config(self, limit, geometry_loq0, geometry_loq1, kind="C"):
        self.limit = limit
        self.geometry = [geometry_loq0, geometry_loq1]
        self.inputs.write("%s %x %x %x\n" % (kind, limit, geometry_loq0, geometry_loq1))

    def marker(self, text):
        self.inputs.write(text + "\n")

    def tag(self, plane, column, row, last=0):
        tag = model.make_tag(self.sequence, 1, plane, 3, column, row, last)
        self.sequence = (self.sequence + 1) % 4096
        return tag

    def tile_tag(self, plane, edge_column=False, edge_row=False):
        fields = geometry_fields(self.geometry[plane])
        column = fields["columns"] - 1 if edge_column else 0
        row = fields["rows"] - 1 if edge_row else 0
        return self.tag(plane, column, row)

    def chunk(self, coefficients, tag, beats=None, early=False, change=None):
        # Beats that the lane sees, then the coefficients that it codes
        size = model.tile_coefficients(tag, *self.geometry)
        limit = self.limit
        if beats is None:
            beats = coefficients
        coded = beats[:size]
        length_error = len(beats) != size
        for index, value in enumerate(beats):
            # Change the settings inside the chunk, which keeps its snapshot
            if change is not None and index == change[0]:
                self.config(*change[1:])
            last = index == len(beats) - 1
            self.inputs.write("B %x %d %x\n" % (value & 0xFFFF, int(last), tag if index == 0 else 0))
        self.totals["beats"] += len(beats)

        chunk = model.encode_chunk(coded, tag, limit, length_error)
        symbols, run_start, saturated = model.coefficient_symbols(coded)
        assert chunk.symbol_count == len(symbols) or chunk.kind == model.RLE_ONLY

        self.expected.write("H %x %d %d %d %d\n" % (tag, len(chunk.beats), chunk.kind,
                                                     int(length_error), len(symbols)))
        for data, keep, last in chunk.beats:
            self.expected.write("D %032x %04x %d\n" % (data, keep, int(last)))

        words = [0] * ((len(symbols) + 15) // 16)
        for index, (symbol, _) in enumerate(symbols):
            words[index // 16] |= symbol << (8 * (index % 16))
        self.symbols.write("W %d\n" % len(words))
        for word in words:
            self.symbols.write("%032x\n" % word)

        if chunk.kind == model.HUFFMAN:
            counts = {}
            for symbol, context in symbols:
                key = 256 * context + symbol
                counts[key] = counts.get(key, 0) + 1
            self.counts.write("K %d\n" % len(counts))
            for key in sorted(counts):
                self.counts.write("%x %x\n" % (key, counts[key]))
            self.huffman += 1

        self.totals["chunks"] += 1
        self.totals["length_errors"] += int(length_error)
        self.totals["rle"] += int(chunk.kind == model.RLE_ONLY)
        self.totals["saturated"] += saturated
        self.chunks += 1
        return chunk

    def close(self):
        self.inputs.write("E\n")
        self.expected.write("T %d %d %d %d\n" % (self.totals["chunks"], self.totals["length_errors"],
                                                   self.totals["rle"], self.totals["saturated"]))
        for handle in (self.inputs, self.expected, self.symbols, self.counts):
            handle.close()


def describe(name, chunk):
    kind = ["huffman", "rle-only", "size"][chunk.kind]
    print("  %-34s %-8s %5d symbols %4d beats" % (name, kind, chunk.symbol_count, len(chunk.beats)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--short", action="store_true", help="small tiles only, for a four-state run")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    out = Writer(arguments.folder)
    full = 128 * 64

    # Small and edge tiles with backpressure
    out.settings(70, 20, 20)
    out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
    if not arguments.short:
        describe("sparse full tile", out.chunk(sparse_coefficients(rng, full, 0.08), out.tile_tag(0)))
        describe("edge column loq1", out.chunk(sparse_coefficients(rng, 64 * 64, 0.1), out.tile_tag(1, True)))
        describe("corner loq1", out.chunk(sparse_coefficients(rng, 64 * 28, 0.2), out.tile_tag(1, True, True)))
        describe("edge row loq0", out.chunk(sparse_coefficients(rng, 128 * 56, 0.05), out.tile_tag(0, False, True)))
    tiny = make_geometry(4, 3, 1, 1)
    out.config(10, tiny, make_geometry(2, 2, 3, 5))
    describe("one coefficient tile, zero", out.chunk([0], out.tile_tag(0, True, True)))
    describe("one coefficient tile, value", out.chunk([-5], out.tile_tag(0, True, True)))
    describe("one coefficient tile, long", out.chunk([700], out.tile_tag(0, True, True)))
    describe("3x5 tile", out.chunk(sparse_coefficients(rng, 15, 0.5, 0.3), out.tile_tag(1, True, True)))
    describe("3x64 tile", out.chunk(sparse_coefficients(rng, 192, 0.4, 0.2), out.tile_tag(1, True, False)))

    if arguments.short:
        out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
        describe("RLE-only, early tlast", out.chunk(dense_coefficients(rng, 1100, 1.0), out.tile_tag(0)))
        describe("early tlast at 300", out.chunk(sparse_coefficients(rng, 300, 0.3), out.tile_tag(0)))
        out.close()
        print("  %d chunks, %d beats" % (out.totals["chunks"], out.totals["beats"]))
        return

    # One occupied bin in the LSB and MSB contexts
    describe("one leaf a context, 3x64", out.chunk([20000] * 192, out.tile_tag(1, True, False)))

    # Settings written while a first beat waits in the skid buffer for a free bank
    narrow = make_geometry(1, 5, 3, 64)
    out.settings(100, 0, 0, 1500)
    out.config(12, narrow, GEOMETRY_LOQ1)
    for index in range(2):
        describe("ahead of a waiting chunk %d" % index, out.chunk(sparse_coefficients(rng, 192, 0.3), out.tile_tag(0)))
    describe("limit and loq1 written at beat 1", out.chunk(sparse_coefficients(rng, 192, 0.3), out.tile_tag(0),
                                                           change=(1, 9, narrow, make_geometry(1, 1, 5, 7), "G")))
    describe("loq0 written at beat 1", out.chunk(sparse_coefficients(rng, 192, 0.3), out.tile_tag(0),
                                                 change=(1, 12, make_geometry(1, 5, 2, 8), GEOMETRY_LOQ1, "G")))

    # Early and late tlast
    out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
    values = sparse_coefficients(rng, full, 0.1)
    describe("early tlast at 4000", out.chunk(values[:4000], out.tile_tag(0)))
    values = sparse_coefficients(rng, 64 * 28 + 37, 0.1)
    describe("late tlast, 37 extra beats", out.chunk(values, out.tile_tag(1, True, True)))
    describe("early tlast at 1", out.chunk([3], out.tile_tag(0)))
    describe("late tlast, 1 extra beat", out.chunk(sparse_coefficients(rng, 64 * 28 + 1, 0.1),
                                                   out.tile_tag(1, True, True)))

    # Symbol counts at the RLE-only boundary
    out.settings(60, 50, 5)
    describe("2,047 symbols", out.chunk(blocks_coefficients(rng, full, 2047), out.tile_tag(0)))
    describe("2,048 symbols", out.chunk(blocks_coefficients(rng, full, 2048), out.tile_tag(0)))
    describe("2,049 symbols", out.chunk(blocks_coefficients(rng, full, 2049), out.tile_tag(0)))
    describe("2,040 symbols", out.chunk(blocks_coefficients(rng, full, 2040), out.tile_tag(0)))

    # Dense RLE-only chunks
    describe("1 symbol a coefficient", out.chunk(dense_coefficients(rng, full, 0.0), out.tile_tag(0)))
    describe("2 symbols a coefficient", out.chunk(dense_coefficients(rng, full, 1.0), out.tile_tag(0)))
    describe("0.5 symbols, late tlast", out.chunk(blocks_coefficients(rng, 64 * 28 + 3, 900),
                                                  out.tile_tag(1, True, True)))
    describe("RLE-only, early tlast", out.chunk(dense_coefficients(rng, 3000, 0.5), out.tile_tag(0)))
    describe("sparse after RLE-only", out.chunk(sparse_coefficients(rng, full, 0.05), out.tile_tag(0)))

    # Code-length limits and saturation
    out.settings(80, 10, 10)
    for limit in (8, 9, 10, 11, 12):
        out.config(limit, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
        describe("skewed, limit %d" % limit, out.chunk(skewed_coefficients(rng, 64 * 64),
                                                        out.tile_tag(1, True)))
    for limit in (12, 11, 10):
        values = fibonacci_coefficients(rng, 15)
        out.config(limit, GEOMETRY_LOQ0, make_geometry(8, 9, 38, 42))
        describe("fibonacci counts, limit %d" % limit, out.chunk(values, out.tile_tag(1, True, True)))
    out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
    values = sparse_coefficients(rng, 64 * 64, 0.1)
    for index in rng.sample(range(len(values)), 40):
        values[index] = rng.choice([8193, -8193, 32767, -32768, 8192, -8192, 20000])
    describe("saturated coefficients", out.chunk(values, out.tile_tag(1, True)))

    # Table build latency with every bin occupied
    out.settings(100, 0, 0)
    worst = model.worst_case_table_coefficients()
    side = geometry_fields(GEOMETRY_LOQ1)
    height = 1
    while len(worst) % height or len(worst) // height > 128 or height > 64:
        height += 1
    width = len(worst) // height
    out.config(12, GEOMETRY_LOQ0, make_geometry(side["columns"], side["rows"], width, height))
    out.marker("L %d" % out.huffman)
    describe("every bin occupied (%dx%d)" % (width, height), out.chunk(worst, out.tile_tag(1, True, True)))
    out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)

    # Longest codes first, with the packed words four words ahead of the symbol words consumed
    out.settings(100, 0, 0, 6000)
    describe("longest codes first, late grant", out.chunk(model.early_rare_coefficients(), out.tile_tag(0)))
    out.settings(60, 0, 0)
    describe("longest codes first, slow sink", out.chunk(model.early_rare_coefficients(), out.tile_tag(0)))

    # The packer's view of the words read held to three, so that it waits at the reader before a late grant
    out.marker("F 3")
    out.settings(100, 0, 0, 6000)
    describe("reader held to three words", out.chunk(sparse_coefficients(rng, full, 0.2), out.tile_tag(0)))
    out.settings(70, 20, 0, 3000)
    describe("reader held, slow sink", out.chunk(model.early_rare_coefficients(), out.tile_tag(0)))
    out.marker("F 0")

    # Back-to-back full sparse chunks for the rate
    out.settings(100, 0, 0)
    out.marker("M 1")
    for index in range(6):
        density = 0.045 + 0.01 * index
        describe("rate chunk %d" % index, out.chunk(sparse_coefficients(rng, full, density), out.tile_tag(0)))
    out.marker("M 0")

    # The same rate with the arbiter serving three other lanes first
    wait = 3000
    out.settings(100, 0, 0, wait)
    out.marker("M %d" % (wait + 1))
    for index, symbols in enumerate([820, 1230, 1640, 2040, 2048, 1640]):
        describe("rate chunk %d, wait" % index, out.chunk(blocks_coefficients(rng, full, symbols), out.tile_tag(0)))
    out.marker("M 0")

    # Back-to-back tiny and dense chunks with backpressure
    out.settings(50, 30, 0)
    out.config(11, tiny, GEOMETRY_LOQ1)
    for index in range(6):
        describe("tiny %d" % index, out.chunk([rng.choice([0, 1, -2, 100])], out.tile_tag(0, True, True)))
    out.config(12, GEOMETRY_LOQ0, GEOMETRY_LOQ1)
    describe("2 symbols a coefficient, slow sink", out.chunk(dense_coefficients(rng, full, 1.0), out.tile_tag(0)))
    describe("sparse behind RLE-only", out.chunk(sparse_coefficients(rng, full, 0.1), out.tile_tag(0)))
    describe("long runs", out.chunk([0] * 5000 + [9] + [0] * 3000 + [-70] + [0] * 190, out.tile_tag(0)))
    describe("all zero", out.chunk([0] * full, out.tile_tag(0)))

    # Long arbiter wait, so that an RLE-only chunk fills the whole ring
    out.marker("R 256")
    out.settings(100, 0, 0, 6000)
    describe("sparse, long wait", out.chunk(sparse_coefficients(rng, full, 0.08), out.tile_tag(0)))
    describe("2 symbols a coefficient, long wait", out.chunk(dense_coefficients(rng, full, 1.0), out.tile_tag(0)))
    out.settings(3, 0, 0)
    describe("1 symbol a coefficient, 3% sink", out.chunk(dense_coefficients(rng, 3000, 0.0), out.tile_tag(0)))
    describe("sparse, 3% sink", out.chunk(sparse_coefficients(rng, 2000, 0.1), out.tile_tag(0)))

    # Lane disabled while idle, then used again
    out.settings(100, 0, 0)
    out.marker("X 300")
    describe("after disable", out.chunk(sparse_coefficients(rng, full, 0.1), out.tile_tag(0)))

    out.close()
    print("  %d chunks, %d beats" % (out.totals["chunks"], out.totals["beats"]))


if __name__ == "__main__":
    main()
