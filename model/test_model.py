#!/usr/bin/env python3
# Reference model self-check

import heapq
import random
import sys

import entropy_model as model

failures = []
sequence = [0]


def report(name, passed, detail=""):
    print("  %-52s %s%s" % (name, "ok" if passed else "FAIL", "  " + detail if detail and not passed else ""))
    if not passed:
        failures.append(name)


def huffman_cost(counts):
    heap = [count for count in counts if count]
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        weight = heapq.heappop(heap) + heapq.heappop(heap)
        cost += weight
        heapq.heappush(heap, weight)
    return cost


def code_problem(counts, limit):
    lengths, codes = model.build_codes(counts, limit)
    used = [(length, code) for length, code in zip(lengths, codes) if length]

    # check occupancy, limit and Kraft sum
    if [bool(length) for length in lengths] != [bool(count) for count in counts]:
        return "occupied bins and lengths differ"
    if any(length > limit for length, _ in used):
        return "length above limit"
    if sum(2.0 ** -length for length, _ in used) > 1:
        return "Kraft sum above 1"

    # check prefix-free codes
    words = sorted(format(code, "0%db" % length) for length, code in used)
    for first, second in zip(words, words[1:]):
        if second.startswith(first):
            return "%s is a prefix of %s" % (first, second)

    # check optimum when the limit does not bind
    _, length_counts = model.code_length_counts(counts)
    deepest = max(i for i, count in enumerate(length_counts) if count)
    if len(used) > 1 and deepest <= limit and model.payload_bits(counts, lengths) != huffman_cost(counts):
        return "payload above the Huffman optimum"
    return None


def random_counts(generator, bins, occupied, total):
    counts = [0] * bins
    for index in generator.sample(range(bins), occupied):
        counts[index] = 1
    for _ in range(total - occupied):
        counts[generator.choice([i for i in range(bins) if counts[i]])] += 1
    return counts


def saturate(values):
    return [max(-8192, min(8192, value)) for value in values]


def round_trip(name, coefficients, expected_kind=None, corrupt=False, limit=12, length_error=False):
    sequence[0] = (sequence[0] + 1) % 4096
    tag = model.make_tag(sequence[0], 2, 1, 9, 3, 5, 0)
    chunk = model.encode_chunk(coefficients, tag, limit, length_error)
    beats = list(chunk.beats)

    # flip one payload bit on request
    if corrupt:
        data, keep, last = beats[-1]
        beats[-1] = (data ^ 1, keep, last)

    try:
        decoded = model.decode_chunk(beats, len(coefficients))
    except ValueError as error:
        report(name, False, str(error))
        return chunk
    problems = []
    if decoded.coefficients != saturate(coefficients):
        problems.append("coefficients differ")
    if (decoded.tag, decoded.kind, decoded.limit) != (tag, chunk.kind, limit):
        problems.append("header differs")
    if decoded.length_error != length_error or decoded.sequence_error:
        problems.append("error flags differ")
    if decoded.run_start != (coefficients[0] == 0):
        problems.append("run start differs")
    if chunk.size_bytes != model.chunk_size_bytes(chunk.beats):
        problems.append("size differs")
    if chunk.saturated != sum(1 for value in coefficients if not -8192 <= value <= 8192):
        problems.append("saturated count differs")
    if expected_kind is not None and chunk.kind != expected_kind:
        problems.append("kind %d, expected %d" % (chunk.kind, expected_kind))
    detail = ", ".join(problems)
    report("%s (%d symbols, %d bytes)" % (name, chunk.symbol_count, chunk.size_bytes), not problems, detail)
    return chunk


def main():
    corrupt = "--corrupt" in sys.argv[1:]
    generator = random.Random(20240)

    print("code construction")
    problem = None
    for _ in range(400):
        bins = generator.choice([128, 256])
        occupied = generator.randint(1, bins)
        counts = random_counts(generator, bins, occupied, generator.randint(occupied, 2048))
        for limit in range(8, 13):
            problem = problem or code_problem(counts, limit)
    report("random counts, limits 8..12", problem is None, problem or "")

    # skewed counts over every bin
    counts = [1] * 255 + [2048 - 255]
    lengths, _ = model.build_codes(counts, 8)
    problem = code_problem(counts, 8)
    report("limit 8 with 256 occupied bins", problem is None and set(lengths) == {8}, problem or "")

    # Fibonacci counts give the deepest tree
    fibonacci = [1, 1]
    while sum(fibonacci) + fibonacci[-1] + fibonacci[-2] <= 2048:
        fibonacci.append(fibonacci[-1] + fibonacci[-2])
    counts = fibonacci + [0] * (256 - len(fibonacci))
    _, length_counts = model.code_length_counts(counts)
    deepest = max(i for i, count in enumerate(length_counts) if count)
    problem = None
    for limit in range(8, 13):
        problem = problem or code_problem(counts, limit)
    report("Fibonacci counts, depth %d, limits 8..12" % deepest, problem is None, problem or "")

    lengths, codes = model.build_codes([0] * 77 + [5] + [0] * 178, 8)
    report("one occupied bin", lengths[77] == 1 and codes[77] == 0 and sum(lengths) == 1)

    lengths, codes = model.build_codes([0, 3, 3, 1] + [0] * 252, 12)
    words = model.bin_words(lengths, codes)
    report("bin words", len(words) == 64 and words[0] == 0x2003_1000_2002_0000)

    print("chunk round trips")
    full = 8192
    round_trip("all zero", [0] * full, model.HUFFMAN)
    round_trip("single coefficient", [-3], model.HUFFMAN)
    round_trip("single zero", [0], model.HUFFMAN)
    round_trip("run of 127", [0] * 127 + [1], model.HUFFMAN)
    round_trip("run of 128", [0] * 128 + [5] + [0] * (full - 129), model.HUFFMAN)
    round_trip("run of 8191", [0] * 8191 + [-9000], model.HUFFMAN)
    round_trip("trailing run of 8191", [64] + [0] * 8191, model.HUFFMAN)
    round_trip("saturating values", [32767, -32768, 8192, -8192, 8193, -8193, 0, 0, 33, -32], model.HUFFMAN)
    round_trip("magnitude code 63 and 64", [32, -32, 33, 0, -33], model.HUFFMAN)
    round_trip("2,048 symbols", [1] * 2046 + [0] * (full - 2046), model.HUFFMAN)
    round_trip("2,049 symbols", [1] * 2047 + [0] * (full - 2047), model.RLE_ONLY)
    round_trip("worst-case table build", model.worst_case_table_coefficients(), model.HUFFMAN, limit=8)
    round_trip("short chunk with length error", [0, 0, 4, -4] * 100, model.HUFFMAN, length_error=True)
    round_trip("dense long coefficients", [generator.choice([-1, 1]) * generator.randint(33, 8192)
                                           for _ in range(full)], model.RLE_ONLY)

    # random chunks by density
    for density in (0.005, 0.05, 0.2, 0.5, 0.9):
        for limit in (8, 10, 12):
            length = generator.choice([full, 128 * 56, 64 * 28, generator.randint(1, full)])
            magnitude = generator.choice([3, 40, 300, 40000])
            coefficients = [generator.randint(-magnitude, magnitude) if generator.random() < density else 0
                            for _ in range(length)]
            round_trip("density %.3f, limit %d, %d coefficients" % (density, limit, length),
                       coefficients, limit=limit, corrupt=corrupt)

    # worst-case bin occupancy
    symbols, _, _ = model.coefficient_symbols(model.worst_case_table_coefficients())
    occupied = [len({symbol for symbol, context in symbols if context == c}) for c in range(3)]
    report("worst case: 2,048 symbols, bins %s" % occupied, len(symbols) == 2048 and occupied == [256, 256, 118])

    print("size fields")
    last_tag = model.make_tag(4095, 3, 1, 15, 7, 8, 1)
    for tiles in (1, 2, 255, 512):
        sizes = [generator.randint(17, 16400) for _ in range(tiles)]
        field = model.encode_size_field(sizes, last_tag, generator.randint(8, 12))
        try:
            decoded = model.decode_chunk(field.beats, tiles)
            tag = model.parse_tag(decoded.tag)
            passed = (decoded.sizes == sizes and decoded.kind == model.SIZE_FIELD
                      and tag == (4095, 3, 1, 15, 0, 0, 1) and len(field.beats) >= 14)
            report("%d tiles (%d bytes)" % (tiles, field.size_bytes), passed)
        except ValueError as error:
            report("%d tiles" % tiles, False, str(error))

    print("tags and geometry")
    tag = model.make_tag(1234, 2, 1, 11, 9, 30, 1)
    report("tag round trip", tuple(model.parse_tag(tag)) == (1234, 2, 1, 11, 9, 30, 1))
    loq0, loq1 = 0x0037FF0E, 0x001B7E87
    sizes = [model.tile_coefficients(model.make_tag(0, 0, plane, 0, column, row, 0), loq0, loq1)
             for plane, column, row in ((0, 0, 0), (0, 14, 0), (0, 0, 16), (1, 7, 8), (1, 0, 8), (1, 7, 0))]
    report("tile sizes %s" % sizes, sizes == [8192, 8192, 7168, 1792, 3584, 4096])

    chunk = model.encode_chunk([1, 0, 0, 2], model.make_tag(7, 0, 0, 0, 0, 0, 0), 12)
    decoded = model.decode_chunk(model.with_sequence_error(chunk).beats, 4)
    report("sequence error flag", decoded.sequence_error and decoded.coefficients == [1, 0, 0, 2])

    # set the first byte beyond tkeep of an RLE-only chunk's last beat
    chunk = model.encode_chunk([1] * 2047 + [-1000, 777], model.make_tag(8, 0, 0, 0, 0, 0, 0), 12)
    data, keep, last = chunk.beats[-1]
    beats = chunk.beats[:-1] + [(data | 0x41 << (8 * bin(keep).count("1")), keep, last)]
    try:
        model.decode_chunk(beats, 2049)
        report("byte beyond tkeep rejected", False, "decoded")
    except ValueError as error:
        report("byte beyond tkeep rejected", "beyond tkeep" in str(error), str(error))

    print("cycle budgets")
    report("table time 178 cycles", model.TABLE_CYCLES == 8 * (8 + 7 + 7) + 2)
    report("RLE-only layer at 0.78 symbols: 2.78", abs(model.rle_rate(full, 0.78, 3) - 2.78) < 0.01)
    report("RLE-only layer at 1 symbol: 2.00", round(model.rle_rate(full, 1.0, 3), 2) == 2.00)
    report("Huffman layer of 2,048 symbols at 12 bits: 3 lanes",
           model.huffman_rate(full, model.packed_words(12 * 2048), 3) == 3)
    rate = model.mixed_rate(full, 1.0, 2000, 860)
    report("mixed layer at 1 symbol and 2,000: %.3f" % rate, round(rate, 2) == 2.14)
    rate = model.mixed_rate(full, 0.53, 2000, 860)
    report("mixed layer at 0.53 symbols and 2,000: %.3f" % rate, rate >= 2.78)
    free = model.bank_free_cycles(850, 1229, 1645)
    report("bank free %d cycles after a 1,229-symbol chunk, within a 4,096 edge tile" % free, free <= 4096)

    # packed words ahead of the symbol words read
    lead = model.packed_lead(model.worst_case_table_coefficients(), 12)
    report("worst-case bins: packed lead of %d words" % lead, lead == 2)
    coefficients = model.early_rare_coefficients()
    lead = model.packed_lead(coefficients, 12)
    report("worst-case bins, longest codes first: packed lead of %d words" % lead, lead == 4)
    round_trip("worst-case bins, longest codes first", coefficients, model.HUFFMAN)

    if failures:
        print("FAIL: %d check(s) failed" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
