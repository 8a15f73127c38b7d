# Entropy encoder reference model

from collections import deque
from dataclasses import dataclass, replace
from typing import NamedTuple

MAX_DEPTH = 16
HUFFMAN_SYMBOLS = 2048
CODABLE = 8192
LSB, MSB, RUN = 0, 1, 2
HUFFMAN, RLE_ONLY, SIZE_FIELD = 0, 1, 2
FULL_KEEP = 0xFFFF


def code_length_counts(counts):
    # sort occupied bins by count, then bin
    leaves = sorted((count, index) for index, count in enumerate(counts) if count)
    length_counts = [0] * (MAX_DEPTH + 1)
    if len(leaves) == 1:
        length_counts[1] = 1
        return leaves, length_counts

    # merge two queues, leaf first on ties
    leaf_weights = deque(count for count, _ in leaves)
    node_weights = deque()
    taken_from_nodes = []
    for _ in range(len(leaves) - 1):
        weight = 0
        from_nodes = 0
        for _ in range(2):
            if leaf_weights and (not node_weights or leaf_weights[0] <= node_weights[0]):
                weight += leaf_weights.popleft()
            else:
                weight += node_weights.popleft()
                from_nodes += 1
        node_weights.append(weight)
        taken_from_nodes.append(from_nodes)

    # walk merges from the root
    depths = deque([0])
    for from_nodes in reversed(taken_from_nodes):
        depth = depths.popleft()
        depths.extend([depth + 1] * from_nodes)
        if depth + 1 > MAX_DEPTH:
            raise ValueError("code deeper than %d bits" % MAX_DEPTH)
        length_counts[depth + 1] += 2 - from_nodes
    return leaves, length_counts


def limit_lengths(length_counts, limit):
    length_counts = list(length_counts)
    for i in range(MAX_DEPTH, limit, -1):
        while length_counts[i]:
            j = i - 2
            while length_counts[j] == 0:
                j -= 1
            if j < 1:
                raise ValueError("no shorter leaf to split")
            length_counts[i] -= 2
            length_counts[i - 1] += 1
            length_counts[j + 1] += 2
            length_counts[j] -= 1
    return length_counts


def canonical_codes(lengths):
    length_counts = [0] * (MAX_DEPTH + 1)
    for length in lengths:
        if length:
            length_counts[length] += 1

    # first code of each length
    next_code = [0] * (MAX_DEPTH + 1)
    for k in range(2, MAX_DEPTH + 1):
        next_code[k] = (next_code[k - 1] + length_counts[k - 1]) << 1

    # number bins in increasing order
    codes = [0] * len(lengths)
    for index, length in enumerate(lengths):
        if length:
            codes[index] = next_code[length]
            next_code[length] += 1
    return codes


def build_codes(counts, limit):
    if not 8 <= limit <= 12:
        raise ValueError("code-length limit %d outside 8..12" % limit)
    lengths = [0] * len(counts)
    if not any(counts):
        return lengths, [0] * len(counts)
    leaves, length_counts = code_length_counts(counts)
    length_counts = limit_lengths(length_counts, limit)

    # hand out lengths from the longest to the rarest leaves
    position = 0
    for length in range(limit, 0, -1):
        for _ in range(length_counts[length]):
            lengths[leaves[position][1]] = length
            position += 1
    return lengths, canonical_codes(lengths)


def bin_words(lengths, codes):
    words = []
    for base in range(0, len(lengths), 4):
        word = 0
        for offset in range(4):
            entry = (lengths[base + offset] << 12) | codes[base + offset]
            word |= entry << (16 * offset)
        words.append(word)
    return words


def payload_bits(counts, lengths):
    return sum(count * length for count, length in zip(counts, lengths))


# Chunk tag

class Tag(NamedTuple):
    sequence: int
    stream: int
    plane: int
    layer: int
    column: int
    row: int
    last: int


def make_tag(sequence, stream, plane, layer, column, row, last):
    return ((sequence & 0xFFF) | stream << 12 | plane << 14 | layer << 15
            | column << 19 | row << 23 | int(last) << 28)


def parse_tag(tag):
    return Tag(tag & 0xFFF, tag >> 12 & 3, tag >> 14 & 1, tag >> 15 & 15,
               tag >> 19 & 15, tag >> 23 & 31, tag >> 28 & 1)


def tile_coefficients(tag, geometry_loq0, geometry_loq1):
    fields = parse_tag(tag)
    geometry = geometry_loq1 if fields.plane else geometry_loq0
    columns = (geometry & 15) + 1
    rows = (geometry >> 4 & 31) + 1
    width = (geometry >> 9 & 127) + 1 if fields.column == columns - 1 else 128
    height = (geometry >> 16 & 63) + 1 if fields.row == rows - 1 else 64
    return width * height


# Coefficient symbols

def magnitude_code(value):
    return 2 * value - 2 if value > 0 else -2 * value - 1


def coefficient_value(code):
    return code // 2 + 1 if code % 2 == 0 else -(code + 1) // 2


def coefficient_symbols(coefficients):
    # saturate to the codable range
    values = []
    saturated = 0
    for value in coefficients:
        if not -CODABLE <= value <= CODABLE:
            saturated += 1
            value = max(-CODABLE, min(CODABLE, value))
        values.append(value)

    symbols = []
    index = 0
    while index < len(values):
        value = values[index]

        # code a maximal zero run
        if value == 0:
            end = index
            while end < len(values) and values[end] == 0:
                end += 1
            run = end - index
            if run < 128:
                symbols.append((run, RUN))
            else:
                symbols.append((0x80 | run & 127, RUN))
                symbols.append((run >> 7, RUN))
            index = end
            continue

        # code a non-zero coefficient
        code = magnitude_code(value)
        run_flag = int(index + 1 < len(values) and values[index + 1] == 0)
        if code < 64:
            symbols.append((run_flag << 6 | code, LSB))
        else:
            symbols.append((0x80 | code & 127, LSB))
            symbols.append((run_flag << 7 | code >> 7, MSB))
        index += 1

    run_start = bool(values) and values[0] == 0
    return symbols, run_start, saturated


def next_context(symbol, context):
    if context == LSB:
        if symbol & 0x80:
            return MSB
        return RUN if symbol & 0x40 else LSB
    if context == MSB:
        return RUN if symbol & 0x80 else LSB
    return RUN if symbol & 0x80 else LSB


def symbols_to_coefficients(symbols):
    values = []
    index = 0
    while index < len(symbols):
        symbol, context = symbols[index]
        if symbol & 0x80 and index + 1 == len(symbols):
            raise ValueError("chunk ends inside a two-symbol code")

        # expand a zero run
        if context == RUN:
            run = symbol & 127
            if symbol & 0x80:
                index += 1
                run |= symbols[index][0] << 7
                if run < 128:
                    raise ValueError("long run shorter than 128")
            if run == 0:
                raise ValueError("empty run")
            values.extend([0] * run)

        # rebuild a non-zero coefficient
        elif context == LSB:
            code = symbol & 63
            if symbol & 0x80:
                index += 1
                code = (symbols[index][0] & 127) << 7 | symbol & 127
                if code < 64:
                    raise ValueError("long coefficient below 64")
            values.append(coefficient_value(code))
        else:
            raise ValueError("MSB symbol without LSB symbol")
        index += 1
    return values


# Beat framing

@dataclass
class Chunk:
    beats: list
    size_bytes: int
    kind: int
    symbol_count: int
    payload_bits: int
    run_start: bool
    tag: int = 0
    limit: int = 12
    length_error: bool = False
    saturated: int = 0
    lengths: list = None


def chunk_size_bytes(beats):
    return 16 * (len(beats) - 1) + bin(beats[-1][1]).count("1")


def header_word(tag, kind, run_start, length_error, symbol_count, bits, limit):
    return (tag | kind << 32 | int(run_start) << 34 | int(length_error) << 35
            | symbol_count << 40 | bits << 56 | limit << 80)


def table_words(lengths):
    words = [0] * (len(lengths) // 32)
    for index, length in enumerate(lengths):
        words[index // 32] |= length << (4 * (index % 32))
    return words


def pack_codes(codes):
    stream = 0
    position = 0
    for code, length in codes:
        for bit in range(length):
            stream |= (code >> (length - 1 - bit) & 1) << (position + bit)
        position += length
    return stream, position


def frame(words, stream, bits):
    count = (bits + 127) // 128
    words = words + [stream >> (128 * i) & ((1 << 128) - 1) for i in range(count)]
    tail_bytes = (bits - 128 * (count - 1) + 7) // 8
    beats = [(word, FULL_KEEP, False) for word in words[:-1]]
    beats.append((words[-1], (1 << tail_bytes) - 1, True))
    return beats


def huffman_payload(symbols, tables):
    codes = []
    for symbol, context in symbols:
        lengths, table = tables[context]
        codes.append((table[symbol], lengths[symbol]))
    return pack_codes(codes)


# Chunk encoder

def encode_chunk(coefficients, tag, limit, length_error=False):
    symbols, run_start, saturated = coefficient_symbols(coefficients)

    # send raw symbols beyond one buffer half
    if len(symbols) > HUFFMAN_SYMBOLS:
        raw = sum(symbol << (8 * i) for i, (symbol, _) in enumerate(symbols))
        # leave the length error out: the header goes before the chunk ends
        header = header_word(tag, RLE_ONLY, run_start, False, 0, 0, limit)
        beats = frame([header], raw, 8 * len(symbols))
        return Chunk(beats, chunk_size_bytes(beats), RLE_ONLY, len(symbols), 0,
                     run_start, tag, limit, length_error, saturated)

    # count bins and build one code per context
    counts = [[0] * 256 for _ in range(3)]
    for symbol, context in symbols:
        counts[context][symbol] += 1
    tables = [build_codes(context_counts, limit) for context_counts in counts]
    lengths = tables[LSB][0] + tables[MSB][0] + tables[RUN][0]

    stream, bits = huffman_payload(symbols, tables)
    header = header_word(tag, HUFFMAN, run_start, length_error, len(symbols), bits, limit)
    beats = frame([header] + table_words(lengths), stream, bits)
    return Chunk(beats, chunk_size_bytes(beats), HUFFMAN, len(symbols), bits,
                 run_start, tag, limit, length_error, saturated, lengths)


def with_sequence_error(chunk):
    data, keep, last = chunk.beats[0]
    beats = [(data | 1 << 36, keep, last)] + chunk.beats[1:]
    return replace(chunk, beats=beats)


def encode_size_field(sizes, tag_of_last_chunk, limit):
    last = parse_tag(tag_of_last_chunk)
    tag = make_tag(last.sequence, last.stream, last.plane, last.layer, 0, 0, 1)

    # split each size into LSB and MSB symbols
    symbols = []
    for size in sizes:
        if not 0 <= size < 1 << 15:
            raise ValueError("size %d does not fit the MSB context" % size)
        symbols += [(size & 255, LSB), (size >> 8, MSB)]

    counts = [[0] * 256, [0] * 128]
    for symbol, context in symbols:
        counts[context][symbol] += 1
    tables = [build_codes(context_counts, limit) for context_counts in counts]
    lengths = tables[LSB][0] + tables[MSB][0]

    stream, bits = huffman_payload(symbols, tables)
    header = header_word(tag, SIZE_FIELD, False, False, len(symbols), bits, limit)
    beats = frame([header] + table_words(lengths), stream, bits)
    return Chunk(beats, chunk_size_bytes(beats), SIZE_FIELD, len(symbols), bits,
                 False, tag, limit, False, 0, lengths)


# Payload decoder

@dataclass
class Decoded:
    tag: int
    kind: int
    run_start: bool
    length_error: bool
    sequence_error: bool
    limit: int
    symbol_count: int
    payload_bits: int
    size_bytes: int
    symbols: list
    lengths: list = None
    coefficients: list = None
    sizes: list = None


def check(condition, message):
    if not condition:
        raise ValueError(message)


def code_lookup(lengths, limit):
    check(all(length <= limit for length in lengths), "code length above the limit")
    check(sum(2 ** (MAX_DEPTH - length) for length in lengths if length) <= 2 ** MAX_DEPTH,
          "code lengths break the Kraft inequality")

    # recount canonical codes from the lengths alone
    lookup = {}
    code = 0
    for length in range(1, limit + 1):
        for index, entry in enumerate(lengths):
            if entry == length:
                lookup[(length, code)] = index
                code += 1
        code <<= 1
    return lookup


def decode_chunk(beats, coefficient_count=None):
    # check beat framing
    check(len(beats) >= 2, "chunk shorter than two beats")
    check(all(keep == FULL_KEEP and not last for _, keep, last in beats[:-1]),
          "partial or last beat inside the chunk")
    tail_keep, tail_last = beats[-1][1], beats[-1][2]
    check(tail_last and tail_keep and tail_keep & (tail_keep + 1) == 0,
          "bad last beat")
    check(beats[-1][0] >> (8 * bin(tail_keep).count("1")) == 0, "bytes beyond tkeep are not zero")

    # parse header
    header = beats[0][0]
    tag = header & 0xFFFFFFFF
    kind = header >> 32 & 3
    run_start = bool(header >> 34 & 1)
    length_error = bool(header >> 35 & 1)
    sequence_error = bool(header >> 36 & 1)
    symbol_count = header >> 40 & 0xFFFF
    bits = header >> 56 & 0xFFFFFF
    limit = header >> 80 & 15
    check(kind != 3, "unknown chunk kind")
    check(header >> 37 & 7 == 0 and header >> 84 == 0 and tag >> 29 == 0,
          "reserved header bits set")
    size = chunk_size_bytes(beats)
    body = [data for data, _, _ in beats[1:]]
    stream = sum(word << (128 * i) for i, word in enumerate(body))

    # read raw symbols
    if kind == RLE_ONLY:
        check(symbol_count == 0 and bits == 0, "RLE-only header with a count")
        symbols = []
        context = RUN if run_start else LSB
        for index in range(size - 16):
            symbol = stream >> (8 * index) & 255
            symbols.append((symbol, context))
            context = next_context(symbol, context)
        check(context == LSB, "chunk ends inside a coefficient")
        return finish(Decoded(tag, kind, run_start, length_error, sequence_error, limit,
                              len(symbols), 0, size, symbols), coefficient_count)

    # read code tables
    table_beats = 24 if kind == HUFFMAN else 12
    check(8 <= limit <= 12, "code-length limit outside 8..12")
    check(len(body) == table_beats + (bits + 127) // 128, "beat count disagrees with payload length")
    check(size == 16 * (1 + table_beats) + (bits + 7) // 8, "last keep disagrees with payload length")
    lengths = [body[index // 32] >> (4 * (index % 32)) & 15 for index in range(32 * table_beats)]
    if kind == HUFFMAN:
        lookups = [code_lookup(lengths[256 * c:256 * c + 256], limit) for c in range(3)]
    else:
        check(not run_start and not length_error, "size field with lane flags")
        check(symbol_count % 2 == 0, "odd symbol count in a size field")
        lookups = [code_lookup(lengths[:256], limit), code_lookup(lengths[256:], limit)]

    # decode the bit stream
    stream >>= 128 * table_beats
    position = 0
    symbols = []
    context = RUN if run_start else LSB
    for index in range(symbol_count):
        if kind == SIZE_FIELD:
            context = index % 2
        code = 0
        for length in range(1, limit + 1):
            code = code << 1 | (stream >> position & 1)
            position += 1
            symbol = lookups[context].get((length, code))
            if symbol is not None:
                break
        check(symbol is not None, "undecodable code at bit %d" % position)
        symbols.append((symbol, context))
        if kind == HUFFMAN:
            context = next_context(symbol, context)
    check(position == bits, "payload length disagrees with the codes")
    check(stream >> bits == 0, "padding is not zero")

    decoded = Decoded(tag, kind, run_start, length_error, sequence_error, limit,
                      symbol_count, bits, size, symbols, lengths)
    if kind == SIZE_FIELD:
        decoded.sizes = [symbols[i][0] | symbols[i + 1][0] << 8 for i in range(0, symbol_count, 2)]
        check(coefficient_count is None or len(decoded.sizes) == coefficient_count,
              "size count differs")
        return decoded
    check(context == LSB, "chunk ends inside a coefficient")
    return finish(decoded, coefficient_count)


def finish(decoded, coefficient_count):
    decoded.coefficients = symbols_to_coefficients(decoded.symbols)
    check(coefficient_count is None or len(decoded.coefficients) == coefficient_count,
          "coefficient count differs")
    return decoded


# Worst-case table build

def worst_case_table_coefficients():
    # occupy every LSB and MSB bin with r=0 and r=1, runs of 1..117 and 223 zeros
    long_codes = [high * 128 + (high + 64) % 128 for high in range(128)]
    with_run = list(range(64)) + long_codes
    runs = list(range(1, 118)) + [223] + [1] * 74
    alone = list(range(64)) + long_codes + [64] * 607 + [0]

    coefficients = []
    for code, run in zip(with_run, runs):
        coefficients += [coefficient_value(code)] + [0] * run
    coefficients += [coefficient_value(code) for code in alone]
    return coefficients


def early_rare_coefficients(limit=12):
    # the worst-case bins with the coefficients of the longest codes first
    values = worst_case_table_coefficients()
    units = []
    start = 0
    while start < len(values):
        end = start + 1
        while end < len(values) and values[end] == 0:
            end += 1
        units.append(values[start:end])
        start = end

    symbols, _, _ = coefficient_symbols(values)
    counts = [[0] * 256 for _ in range(3)]
    for symbol, context in symbols:
        counts[context][symbol] += 1
    lengths = [build_codes(context_counts, limit)[0] for context_counts in counts]

    def bits_a_symbol(unit):
        unit_symbols = coefficient_symbols(unit)[0]
        return sum(lengths[context][symbol] for symbol, context in unit_symbols) / len(unit_symbols)

    return [value for unit in sorted(units, key=bits_a_symbol, reverse=True) for value in unit]


# Cycle budgets of the lane and the arbiter

TABLE_CYCLES = 178
CLEAR_CYCLES = 128
PACK_LATENCY = 6
ARBITER_GAP = 8
RING_SYMBOLS = 4096


def packed_words(bits):
    return (bits + 127) // 128


def packed_lead(coefficients, limit):
    # most packed words finished ahead of the symbol words read, over the chunk
    symbols, _, _ = coefficient_symbols(coefficients)
    counts = [[0] * 256 for _ in range(3)]
    for symbol, context in symbols:
        counts[context][symbol] += 1
    lengths = [build_codes(context_counts, limit)[0] for context_counts in counts]
    bits = 0
    lead = 0
    for index, (symbol, context) in enumerate(symbols):
        bits += lengths[context][symbol]
        lead = max(lead, bits // 128 - (index + 1) // 16)
    return lead


def huffman_hold(words, symbols_left=0):
    return 1 + TABLE_CYCLES + max(words, symbols_left)


def bank_free_cycles(build, symbols, wait):
    # last coefficient to the bank free again
    return build + max(symbols + PACK_LATENCY, wait + 1 + TABLE_CYCLES) + CLEAR_CYCLES


def huffman_rate(coefficients, words, lanes):
    return min(lanes, coefficients / (huffman_hold(words) + ARBITER_GAP))


def rle_rate(coefficients, density, lanes):
    hold = max(coefficients - RING_SYMBOLS / density, density * coefficients / 16)
    return min(lanes, coefficients / hold)


def mixed_rate(coefficients, density, huffman_symbols, build):
    # three lanes, RLE-only and Huffman chunks in turn
    latency = build + 1 + TABLE_CYCLES + huffman_symbols + ARBITER_GAP
    return min(3, 2 * coefficients / (coefficients - RING_SYMBOLS / 2 / density + latency / 2))
