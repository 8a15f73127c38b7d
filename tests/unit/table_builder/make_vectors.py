#!/usr/bin/env python3
# Table builder unit vectors

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import entropy_model as model  # noqa: E402

TOTAL = model.HUFFMAN_SYMBOLS


def context_bins(contexts, index):
    # the size unit keeps only 128 MSB bins
    return 128 if contexts == 2 and index == 1 else 256


def empty(contexts):
    return [[0] * context_bins(contexts, c) for c in range(contexts)]


def spread(rng, bins, total, weights):
    # one symbol in every bin, the rest in proportion to the weights
    counts = [1] * bins
    rest = total - bins
    scale = sum(weights)
    for b in range(bins):
        counts[b] += int(rest * weights[b] / scale)
    counts[rng.randrange(bins)] += total - sum(counts)
    return counts


def scatter(rng, bins, occupied, total, shape):
    # put a total over randomly chosen bins
    chosen = rng.sample(range(bins), occupied)
    if shape == "flat":
        weights = [rng.random() for _ in chosen]
    elif shape == "steep":
        weights = [rng.random() ** 8 for _ in chosen]
    elif shape == "few":
        heavy = rng.randint(1, max(1, occupied // 8))
        weights = [rng.random() if i < heavy else 0.0 for i in range(occupied)]
    else:
        weights = [1.0 / (i + 1) ** rng.uniform(0.5, 3.0) for i in range(occupied)]
    counts = [0] * bins
    for bin_index, count in zip(chosen, spread(rng, occupied, total, weights)):
        counts[bin_index] = count
    return counts


def fibonacci_counts(bins, occupied):
    # counts that give the deepest tree for their total
    counts = [0] * bins
    series = [1, 1]
    while len(series) < occupied:
        series.append(series[-1] + series[-2])
    for i, count in enumerate(series[:occupied]):
        counts[(i * 37) % bins] = count
    return counts


def runs_counts(runs, total=None):
    # counts given as (count, bins) runs over all 256 bins, in a scrambled bin order
    values = [count for count, bins in runs for _ in range(bins)]
    assert len(values) == 256
    while total is not None and sum(values) > total:
        index = max(range(256), key=lambda i: values[i])
        values[index] -= 1
    counts = [0] * 256
    for i, count in enumerate(values):
        counts[(i * 101 + 7) % 256] = count
    return counts


# Count shapes that keep the length limit busy, found by a search on the model
LIMIT_HARD_768 = [(18, 2), (15, 2), (14, 1), (13, 2), (12, 2), (11, 6), (10, 7), (9, 16), (6, 10), (5, 15),
                  (3, 1), (2, 28), (1, 164)]
LIMIT_HARD_683 = [(19, 2), (18, 3), (12, 1), (11, 2), (10, 7), (9, 16), (6, 7), (5, 13), (3, 3), (2, 25),
                  (1, 177)]


def worst_chunk_counts(contexts):
    # histogram of the model's worst-case chunk
    symbols, _, _ = model.coefficient_symbols(model.worst_case_table_coefficients())
    counts = [[0] * 256 for _ in range(3)]
    for symbol, context in symbols:
        counts[context][symbol] += 1
    return counts[:contexts]


def directed_cases(contexts):
    cases = []
    last = contexts - 1
    bins = [context_bins(contexts, c) for c in range(contexts)]

    cases.append(("all bins empty", 12, empty(contexts)))

    counts = empty(contexts)
    counts[0][0] = 1
    cases.append(("one bin of count 1", 8, counts))

    counts = empty(contexts)
    counts[last][bins[last] - 1] = TOTAL
    cases.append(("one bin of 2048", 12, counts))

    counts = empty(contexts)
    counts[0][5] = 1
    counts[0][200] = 1
    cases.append(("two bins of 1", 12, counts))

    counts = empty(contexts)
    counts[last][3] = TOTAL - 1
    counts[last][bins[last] - 2] = 1
    cases.append(("two bins, 2047 and 1", 8, counts))

    counts = empty(contexts)
    counts[0][7] = 64
    counts[0][6] = 64
    cases.append(("two large equal bins", 10, counts))

    counts = empty(contexts)
    for c in range(contexts):
        counts[c][c + 1] = 3
    cases.append(("one bin in every context", 12, counts))

    counts = empty(contexts)
    counts[0] = [8] * 256
    cases.append(("256 bins of 8", 8, counts))

    counts = empty(contexts)
    counts[0] = [8] * 256
    cases.append(("256 bins of 8, limit 12", 12, counts))

    counts = empty(contexts)
    for b in range(0, 256, 8):
        counts[0][b] = 64
    cases.append(("32 bins of 64", 9, counts))

    counts = empty(contexts)
    large = [64, 64, 100, 64, 100, 65, 64, 64] * 2
    for i, count in enumerate(large):
        counts[0][255 - i * 5] = count
    for b in range(100):
        counts[0][b] = 1 + b % 8
    cases.append(("large counts with ties", 8, counts))

    counts = empty(contexts)
    for b in range(256):
        counts[0][b] = 5 + b % 3
    cases.append(("many equal counts", 8, counts))

    counts = empty(contexts)
    for c in range(contexts):
        for b in range(bins[c]):
            counts[c][b] = 1
    cases.append(("every bin of 1", 8, counts))

    counts = empty(contexts)
    fib = fibonacci_counts(256, 15)
    counts[0] = fib
    cases.append(("Fibonacci counts, limit 8", 8, counts))
    cases.append(("Fibonacci counts, limit 12", 12, [list(row) for row in counts]))

    counts = empty(contexts)
    counts[0][0] = 1500
    for b in range(1, 256):
        counts[0][b] = 1
    cases.append(("one heavy bin and 255 of 1", 8, counts))

    counts = empty(contexts)
    for b in range(3):
        counts[0][b * 50] = 400
    for b in range(253):
        counts[0][(b * 3 + 1) % 256] += 0 if counts[0][(b * 3 + 1) % 256] else 1
    cases.append(("three heavy bins", 8, counts))

    if contexts == 3:
        counts = [runs_counts(LIMIT_HARD_768), runs_counts(LIMIT_HARD_683), runs_counts(LIMIT_HARD_683, 597)]
        cases.append(("every bin, hard length limit", 8, counts))

        counts = empty(contexts)
        counts[0] = [1] * 239 + [80 - i for i in range(17)]
        counts[1] = [1] * 256
        counts[2] = [1] * 256
        cases.append(("every bin, large counts falling", 8, counts))

        cases.append(("model worst-case chunk", 12, worst_chunk_counts(3)))
        cases.append(("model worst-case chunk, limit 8", 8, worst_chunk_counts(3)))
    return cases


def random_cases(rng, contexts, number):
    cases = []
    bins = [context_bins(contexts, c) for c in range(contexts)]
    shapes = ["flat", "steep", "few", "power"]
    for index in range(number):
        limit = rng.choice([8, 8, 9, 10, 11, 12, 12])
        kind = index % 4
        counts = []
        if kind == 0:
            # every bin occupied, 2048 symbols over the build
            share = [rng.random() ** 2 for _ in range(contexts)]
            totals = [bins[c] for c in range(contexts)]
            rest = TOTAL - sum(totals)
            for c in range(contexts):
                totals[c] += int(rest * share[c] / sum(share))
            totals[0] += TOTAL - sum(totals)
            for c in range(contexts):
                counts.append(scatter(rng, bins[c], bins[c], totals[c], rng.choice(shapes)))
        else:
            # random occupancy and totals
            budget = rng.randint(1, TOTAL)
            for c in range(contexts):
                occupied = rng.choice([0, 1, 2, 3, rng.randint(1, bins[c]), bins[c]])
                total = min(budget, rng.randint(occupied, max(occupied, TOTAL // contexts)))
                if total < occupied:
                    occupied = total
                budget -= total
                if occupied == 0:
                    counts.append([0] * bins[c])
                else:
                    counts.append(scatter(rng, bins[c], occupied, total, rng.choice(shapes)))
        cases.append(("random %d" % index, limit, counts))
    return cases


def expected_words(counts, limit):
    lengths, codes = model.build_codes(counts, limit)
    return model.bin_words(lengths, codes), model.payload_bits(counts, lengths)


def count_words(counts):
    words = []
    for base in range(0, len(counts), 4):
        word = 0
        for offset in range(4):
            word |= counts[base + offset] << (16 * offset)
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--contexts", type=int, default=3)
    parser.add_argument("--random", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed * 10 + arguments.contexts)
    cases = directed_cases(arguments.contexts) + random_cases(rng, arguments.contexts, arguments.random)

    # one record per case: limit, payload, count words, expected words
    lines = ["%016x" % len(cases)]
    names = []
    for index, (name, limit, counts) in enumerate(cases):
        assert sum(map(sum, counts)) <= TOTAL, name
        before = []
        after = []
        payload = 0
        for context_counts in counts:
            words, bits = expected_words(context_counts, limit)
            payload += bits
            before += count_words(context_counts) + [0] * (64 - len(words))
            after += words + [0] * (64 - len(words))
        if arguments.corrupt and index == len(cases) // 2:
            after[17] ^= 1 << 12
            name += " (expected word corrupted)"
        lines.append("%016x" % limit)
        lines.append("%016x" % payload)
        lines += ["%016x" % word for word in before + after]
        occupied = "/".join(str(sum(1 for count in row if count)) for row in counts)
        names.append("%s: limit %d, occupied %s, %d symbols" % (name, limit, occupied, sum(map(sum, counts))))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(arguments.output)[0] + ".txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("wrote %d cases to %s" % (len(cases), arguments.output))


if __name__ == "__main__":
    main()
