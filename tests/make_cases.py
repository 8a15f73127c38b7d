#!/usr/bin/env python3
# Testbench case generator

import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import entropy_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
DEFAULT_LOQ0 = 0x0037FF0E
DEFAULT_LOQ1 = 0x001B7E87
LANES = 3
ALL_LANES = (1 << LANES) - 1

SIZE_STORE_TILES = 256

LANE_ENABLE = 0x04
CODE_LIMIT = 0x08
LOQ0_GEOMETRY = 0x14
LOQ1_GEOMETRY = 0x18

SEQUENCE_ERROR = 1 << 1
LENGTH_ERROR = 1 << 2
ORDER_ERROR = 1 << 3
SATURATED = 1 << 4


def geometry(columns, rows, last_width, last_height):
    return (columns - 1) | (rows - 1) << 4 | (last_width - 1) << 9 | (last_height - 1) << 16


def geometry_fields(value):
    columns = (value & 15) + 1
    rows = (value >> 4 & 31) + 1
    return columns, rows, (value >> 9 & 127) + 1, (value >> 16 & 63) + 1


def symbol_count(values):
    return len(model.coefficient_symbols(values)[0])


# Coefficient sources

def magnitude(rng, long_share):
    if rng.random() < long_share:
        return rng.randint(33, 400)
    return 1 + min(31, int(rng.expovariate(0.9)))


def residuals(rng, count, probability, long_share=0.03):
    values = []
    for _ in range(count):
        if rng.random() < probability:
            values.append(rng.choice((-1, 1)) * magnitude(rng, long_share))
        else:
            values.append(0)
    return values


def with_symbols(rng, count, target, limit=None, long_share=0.03):
    # tune the non-zero share until the symbol count is near the target
    probability = min(0.95, target / (2.0 * count))
    best = None
    for _ in range(40):
        seed = rng.random()
        values = residuals(random.Random(seed), count, probability, long_share)
        symbols = symbol_count(values)
        error = abs(symbols - target)
        if limit is not None and symbols > limit:
            error += 1 << 20
        if best is None or error < best[0]:
            best = (error, values)
        if error <= max(2, target // 100):
            break
        probability = min(0.98, max(0.0005, probability * target / max(symbols, 1)))
    return best[1]


def sparse(rng, count, density=0.15):
    return with_symbols(rng, count, max(1, round(density * count)))


def one_symbol_each(rng, count):
    return [rng.choice((-1, 1)) * rng.randint(1, 32) for _ in range(count)]


def one_symbol_runs(rng, count):
    # short coefficients in runs of one value, which the driver's files fold into one line a run
    values = []
    while len(values) < count:
        values += [rng.choice((-1, 1)) * rng.randint(1, 32)] * rng.randint(1, 24)
    return values[:count]


def two_symbols_each(rng, count):
    return [rng.choice((-1, 1)) * rng.randint(33, 8192) for _ in range(count)]


def chunk_bytes(values, limit=12):
    return model.encode_chunk(values, 0, limit).size_bytes


def ones_of_size(rng, size):
    # a single-symbol chunk codes each coefficient in one bit behind 400 bytes of header and table
    count = rng.randint(8 * (size - 401) + 1, 8 * (size - 400))
    values = [1] * count
    if chunk_bytes(values) != size:
        raise ValueError("%d ones do not make %d bytes" % (count, size))
    return values


def of_size(rng, low, high, avoid=()):
    # shortest prefix of random short coefficients whose chunk lands in low..high bytes
    pool = [rng.choice((-1, 1)) * rng.randint(1, 32) for _ in range(6000)]
    count = 1
    while count < len(pool):
        size = chunk_bytes(pool[:count])
        if low <= size <= high and size % 256 not in avoid:
            return pool[:count]
        count += max(1, (low - size) // 2) if size < low else 1
    raise ValueError("no chunk of %d to %d bytes" % (low, high))


def long_chunk(rng, count, long_count):
    # RLE-only: every coefficient non-zero, the long ones give two symbols
    values = [rng.choice((-1, 1)) * rng.randint(1, 32) for _ in range(count - long_count)]
    values += [rng.choice((-1, 1)) * rng.randint(33, 400) for _ in range(long_count)]
    rng.shuffle(values)
    return values


def ending_long(values, extra):
    # The coder sends the last two long coefficients as one group of four symbols. The extra long
    # coefficients move the byte at which that group lands in the last buffer word.
    values = list(values)
    for index in range(extra):
        values[100 * (index + 1)] = 40 + index
    values[-2:] = [-1000, 777]
    return values


def saturating(rng, count, share=0.1):
    values = sparse(rng, count, 0.3)
    extremes = (8192, -8192, 8193, -8193, 32767, -32768, 20000, -12345)
    for index in range(count):
        if rng.random() < share:
            values[index] = rng.choice(extremes)
    return values


# Case description

class Chunk:
    def __init__(self, tag, lane, gate, values, config, ahead=False):
        self.tag = tag
        self.lane = lane
        self.gate = gate
        self.values = values
        self.config = dict(config)
        self.sequence = tag & 0xFFF
        self.ahead = ahead


class Run:
    """Sequence and rotation state of the block between the cases of one run.

    The rotation carries from case to case, so the cases of a run must be made in the order the bench plays them.
    """

    def __init__(self):
        self.sequence = 0
        self.lane = None
        self.enables = ALL_LANES

    def core_reset(self):
        self.sequence = 0
        self.lane = None


class Case:
    def __init__(self, run, name, loq0=DEFAULT_LOQ0, loq1=DEFAULT_LOQ1, limit=12, enables=ALL_LANES):
        self.run = run
        self.name = name
        self.config = {"loq0": loq0, "loq1": loq1, "limit": limit, "enables": enables}
        self.initial = dict(self.config)
        self.start_sequence = run.sequence
        self.sequence = run.sequence
        self.chunks = []
        self.gates = []
        self.gate = 0
        self.segments = [[]]

        # restart the rotation on a change of enables
        if enables != run.enables:
            run.lane = None
        run.enables = enables
        self.source_lane = self.first_lane(run.lane)
        self.arbiter_lane = run.lane

    def enabled(self):
        return [lane for lane in range(LANES) if self.config["enables"] >> lane & 1]

    def first_lane(self, previous):
        lanes = self.enabled()
        if previous is None:
            return lanes[0]
        later = [lane for lane in lanes if lane > previous]
        return later[0] if later else lanes[0]

    def write(self, address, data, idle=False):
        self.gate += 1
        self.gates.append((self.gate, address, data, idle))
        key = {LOQ0_GEOMETRY: "loq0", LOQ1_GEOMETRY: "loq1", CODE_LIMIT: "limit", LANE_ENABLE: "enables"}[address]
        changed = self.config[key] != data
        self.config[key] = data
        if address == LANE_ENABLE:
            if not idle:
                raise ValueError("enables change only while idle")
            if changed:
                self.segments.append([])
                self.source_lane = self.enabled()[0]
            self.run.enables = data

    def skip_sequence(self, count=1):
        self.sequence = (self.sequence + count) % 4096

    def jump_sequence(self, value):
        self.sequence = value % 4096

    def send(self, values, stream, plane, layer, column, row, last=False, lane=None, beats=None, ahead=False):
        # ahead: the chunk is ready before the layer in front of it ends, so it must leave ahead of that layer's field
        tag = model.make_tag(self.sequence, stream, plane, layer, column, row, last)
        self.sequence = (self.sequence + 1) % 4096
        rotation = self.source_lane
        lanes = self.enabled()
        self.source_lane = lanes[(lanes.index(rotation) + 1) % len(lanes)]
        chunk = Chunk(tag, rotation if lane is None else lane, self.gate, values, self.config, ahead)
        if beats is not None:
            chunk.values = values[:beats]
        self.chunks.append(chunk)
        self.segments[-1].append(chunk)
        return chunk

    def layer(self, source, stream, plane, layer, tiles=None, close=True):
        # send the tiles of one layer in row order
        columns, rows, last_width, last_height = geometry_fields(self.config["loq1" if plane else "loq0"])
        places = [(column, row) for row in range(rows) for column in range(columns)]
        places = places[:tiles] if tiles else places
        sent = []
        for index, (column, row) in enumerate(places):
            width = last_width if column == columns - 1 else 128
            height = last_height if row == rows - 1 else 64
            last = close and index == len(places) - 1
            sent.append(self.send(source(width * height), stream, plane, layer, column, row, last))
        return sent


# Expected results

def tile_size(chunk):
    return model.tile_coefficients(chunk.tag, chunk.config["loq0"], chunk.config["loq1"])


def encode(chunk):
    size = tile_size(chunk)
    kept = chunk.values[:size]
    length_error = len(chunk.values) != size
    encoded = model.encode_chunk(kept, chunk.tag, chunk.config["limit"], length_error)

    # clear the length error of an RLE-only header, which leaves before the chunk ends
    if encoded.kind == model.RLE_ONLY and length_error:
        data, keep, last = encoded.beats[0]
        encoded.beats[0] = (data & ~(1 << 35), keep, last)
    decoded = model.decode_chunk(encoded.beats, len(kept))
    if decoded.coefficients != [max(-8192, min(8192, value)) for value in kept]:
        raise ValueError("chunk %08x does not decode to its coefficients" % chunk.tag)
    return encoded, length_error


def arbitrate(segment, expected, previous_lane, enabled):
    # serve lane heads in rotation, realigning on sequence errors
    queues = {lane: [chunk for chunk in segment if chunk.lane == lane] for lane in enabled}
    order = []
    errors = 0
    while any(queues.values()):
        if previous_lane is None:
            lane = enabled[0]
        else:
            later = [other for other in enabled if other > previous_lane]
            lane = later[0] if later else enabled[0]
        if not queues[lane]:
            raise ValueError("the arbiter would wait for lane %d forever" % lane)
        head = queues[lane][0]
        flagged = False
        if head.sequence != expected:
            errors += 1
            flagged = True
            holders = [other for other in enabled if queues[other] and queues[other][0].sequence == expected]
            if holders:
                lane = holders[0]
            else:
                if not all(queues[other] for other in enabled):
                    raise ValueError("the arbiter would wait for a head chunk forever")
                lane = min(enabled, key=lambda other: (queues[other][0].sequence - expected) % 4096)
        chunk = queues[lane].pop(0)
        order.append((chunk, flagged))
        previous_lane = lane
        expected = (chunk.sequence + 1) % 4096
    return order, expected, previous_lane, errors


def write_hex(path, words, digits):
    words = list(words) or [0]
    path.write_text("".join("%0*x\n" % (digits, word) for word in words))


def finish(case):
    run = case.run
    folder = CASES / case.name
    folder.mkdir(parents=True)

    # encode every chunk as the lane ends it
    for chunk in case.chunks:
        chunk.encoded, chunk.length_error = encode(chunk)

    # order the chunks as the arbiter sends them
    order = []
    expected = case.start_sequence
    previous_lane = case.arbiter_lane
    sequence_errors = 0
    for index, segment in enumerate(case.segments):
        if index:
            previous_lane = None
        if not segment:
            continue
        enabled = [lane for lane in range(LANES) if segment[0].config["enables"] >> lane & 1]
        served, expected, previous_lane, errors = arbitrate(segment, expected, previous_lane, enabled)
        order += served
        sequence_errors += errors
    run.sequence = expected
    run.lane = previous_lane

    # follow the size unit through the layers
    # A chunk beyond the 256 tiles of the size store breaks the layer as another layer's chunk does.
    fields = []
    order_errors = 0
    open_layer = None
    sizes = []
    for position, (chunk, _) in enumerate(order):
        tag = model.parse_tag(chunk.tag)
        key = (tag.stream, tag.plane, tag.layer)
        if open_layer is not None and (key != open_layer or len(sizes) == SIZE_STORE_TILES):
            order_errors += 1
            open_layer = None
        if open_layer is None:
            open_layer = key
            sizes = []
        sizes.append(chunk.encoded.size_bytes)
        if tag.last:
            field = model.encode_size_field(sizes, chunk.tag, chunk.config["limit"])
            decoded = model.decode_chunk(field.beats, len(sizes))
            if decoded.sizes != sizes:
                raise ValueError("size field does not decode")
            fields.append((field, position))
            open_layer = None

    # lane chunk and beat tables
    lane_chunks = []
    lane_beats = []
    for chunk, flagged in order:
        beats = chunk.encoded.beats
        if flagged:
            beats = model.with_sequence_error(chunk.encoded).beats
        lane_chunks.append(chunk.tag | chunk.encoded.size_bytes << 32 | len(beats) << 48
                           | len(lane_beats) << 64 | chunk.encoded.kind << 88)
        lane_beats += [data | keep << 128 | int(last) << 144 for data, keep, last in beats]
    field_chunks = []
    field_beats = []
    for field, position in fields:
        following = position + 1 < len(order) and order[position + 1][0].ahead
        field_chunks.append(field.tag | field.size_bytes << 32 | len(field.beats) << 48
                            | len(field_beats) << 64 | field.kind << 88 | position << 96
                            | (position + 2 if following else 0) << 112)
        field_beats += [data | keep << 128 | int(last) << 144 for data, keep, last in field.beats]

    # coefficient lines per lane, runs of one value folded into one line
    lane_lines = {lane: [] for lane in range(LANES)}
    chunk_lines = []
    for chunk in case.chunks:
        lines = lane_lines[chunk.lane]
        offset = len(lines)
        values = [value & 0xFFFF for value in chunk.values]
        index = 0
        while index < len(values):
            end = index + 1
            while end < len(values) and values[end] == values[index] and end - index < 65536:
                end += 1
            lines.append((end - index - 1) << 16 | values[index])
            index = end
        if len(chunk.values) > 65535:
            raise ValueError("chunk too long")
        chunk_lines.append(chunk.tag | chunk.lane << 32 | chunk.gate << 40 | offset << 48 | len(chunk.values) << 72)

    # counters and sticky status
    length_errors = sum(chunk.length_error for chunk in case.chunks)
    rle_only = sum(chunk.encoded.kind == model.RLE_ONLY for chunk in case.chunks)
    saturated = sum(chunk.encoded.saturated for chunk in case.chunks)
    counters = [len(case.chunks), len(order), sequence_errors, length_errors, rle_only, saturated,
                order_errors, len(fields)]
    status = ((SEQUENCE_ERROR if sequence_errors else 0) | (LENGTH_ERROR if length_errors else 0)
              | (ORDER_ERROR if order_errors else 0) | (SATURATED if saturated else 0))
    coefficients = sum(len(chunk.values) for chunk in case.chunks)
    summary = [len(case.chunks), len(order), len(fields), len(case.gates),
               case.initial["loq0"], case.initial["loq1"], case.initial["limit"], case.initial["enables"],
               case.start_sequence, run.sequence, coefficients, 0] + counters + [status, len(lane_beats), len(field_beats)]

    write_hex(folder / "case.hex", summary, 8)
    write_hex(folder / "chunks.hex", chunk_lines, 24)
    for lane in range(LANES):
        write_hex(folder / ("lane%d.hex" % lane), lane_lines[lane], 8)
    write_hex(folder / "lane_chunks.hex", lane_chunks, 32)
    write_hex(folder / "lane_beats.hex", lane_beats, 37)
    write_hex(folder / "field_chunks.hex", field_chunks, 32)
    write_hex(folder / "field_beats.hex", field_beats, 37)
    write_hex(folder / "gates.hex", [data | address << 32 | gate << 40 | int(idle) << 48
                                     for gate, address, data, idle in case.gates], 16)

    kinds = [chunk.encoded.kind for chunk in case.chunks]
    symbols = [chunk.encoded.symbol_count for chunk in case.chunks if chunk.encoded.kind == model.HUFFMAN]
    print("  %-22s %4d chunks %7d coefficients %4d fields  huffman %3d rle %3d  symbols %s  errors seq %d len %d order %d sat %d" % (
        case.name, len(case.chunks), coefficients, len(fields), kinds.count(model.HUFFMAN), kinds.count(model.RLE_ONLY),
        "%d..%d" % (min(symbols), max(symbols)) if symbols else "-", sequence_errors, length_errors, order_errors, saturated))
    return case


def print_edge_lanes(case):
    # show which lane takes each short chunk and what that lane coded before it
    previous = {}
    for chunk in case.chunks:
        size = tile_size(chunk)
        if size < 8192:
            before = previous.get(chunk.lane)
            after = "after %5d coefficients of %4d symbols" % (tile_size(before), symbol_count(before.values)) if before else "first on its lane"
            print("    tag %08x: %5d coefficients on lane %d, %s" % (chunk.tag, size, chunk.lane, after))
        previous[chunk.lane] = chunk


# Runs

def workload(rng):
    # LoQ-0 layer, then two rows of a 3840-wide LoQ-1 plane, whose edge tiles move from lane to lane
    run = Run()
    case = Case(run, "workload", loq0=geometry(4, 1, 128, 64), loq1=geometry(8, 2, 64, 64))
    case.layer(lambda count: sparse(rng, count), 0, 0, 0)
    case.layer(lambda count: sparse(rng, count), 0, 1, 0)
    finish(case)
    print_edge_lanes(case)


def partial_limit_chunk(rng):
    # three common values and 40 rare codes, whose lengths reach the limit of 8 through a partial level
    values = [1] * 160 + [-1] * 80 + [2] * 40 + [3 + index for index in range(40)]
    rng.shuffle(values)
    return values


def split_chain_chunk(rng):
    # One common value over 130 rare ones. At limit 8 the three pairs at length 9 split the single
    # length-1 leaf and then the new leaves below it, one level further down each time.
    rare = rng.sample(list(range(1, 64)) + list(range(128, 256)), 131)
    codes = [0] * 130 + rare[:72] + [code for code in rare[72:] for _ in range(2)]
    rng.shuffle(codes)
    return [model.coefficient_value(code) for code in codes]


def split_levels(length_counts, limit):
    # levels j that step 4 of the code construction splits, in order
    length_counts = list(length_counts)
    levels = []
    for i in range(model.MAX_DEPTH, limit, -1):
        while length_counts[i]:
            j = i - 2
            while length_counts[j] == 0:
                j -= 1
            levels.append(j)
            length_counts[i] -= 2
            length_counts[i - 1] += 1
            length_counts[j + 1] += 2
            length_counts[j] -= 1
    return levels


def table_build(rng):
    # worst-case bin occupancy at the tightest and the loosest limit
    run = Run()
    for limit in (8, 12):
        case = Case(run, "table_build_limit%d" % limit, loq0=geometry(1, 1, 128, 64), limit=limit)
        case.send(model.worst_case_table_coefficients(), 0, 0, limit - 8, 0, 0, True)
        finish(case)

    # limit 8 on every lane with 320-coefficient edge tiles, then a split chain on every lane
    case = Case(run, "table_build_lanes", loq0=geometry(1, 2 * LANES, 5, 64), limit=8)
    case.layer(lambda count: partial_limit_chunk(rng) if len(case.chunks) < LANES else split_chain_chunk(rng), 0, 0, 5)
    finish(case)
    for chunk in case.chunks[LANES:]:
        counts = [0] * 256
        for symbol, context in model.coefficient_symbols(chunk.values)[0]:
            if context == model.LSB:
                counts[symbol] += 1
        bl = model.code_length_counts(counts)[1]
        levels = split_levels(bl, 8)
        print("    lane %d: LSB lengths %s, split levels %s" % (chunk.lane, bl[1:11], levels))
        if len(set(levels)) < 3:
            raise ValueError("the split chain of lane %d is too short" % chunk.lane)


def dense_in_step(rng):
    run = Run()
    case = Case(run, "dense_in_step", loq0=geometry(12, 1, 128, 64))
    case.layer(lambda count: with_symbols(rng, count, 1500, limit=2048), 0, 0, 0)
    finish(case)


def density(rng):
    run = Run()
    sources = {
        "half": lambda count: with_symbols(rng, count, count // 2, long_share=0.0),
        "one": lambda count: one_symbol_each(rng, count),
        "two": lambda count: two_symbols_each(rng, count),
    }
    for name, source in sources.items():
        case = Case(run, "density_" + name, loq1=geometry(8, 1, 128, 64))
        case.layer(source, 0, 1, 0)
        finish(case)

    # RLE-only chunks between Huffman chunks near the symbol limit
    # Each RLE-only chunk ends in two long coefficients, and its last buffer word starts at another byte.
    case = Case(run, "density_mix", loq1=geometry(8, 1, 128, 64))
    case.layer(lambda count: (ending_long(one_symbol_each(rng, count), (0, 1, 2, 5)[len(case.chunks) // 2])
                              if len(case.chunks) % 2 == 0 else with_symbols(rng, count, 2000, limit=2048)), 0, 1, 1)
    finish(case)
    for chunk in case.chunks[::2]:
        print("    lane %d: RLE-only, %d symbols, the last four from byte %d of a buffer word" % (
            chunk.lane, chunk.encoded.symbol_count, (chunk.encoded.symbol_count - 4) % 16))


def mixed_layer(rng):
    # A full-tile layer in which RLE-only chunks of one symbol a coefficient alternate with Huffman chunks of
    # 2,000 symbols, so every lane takes both kinds in turn
    run = Run()
    case = Case(run, "mixed_layer", loq0=geometry(8, 3, 128, 64))
    case.layer(lambda count: (one_symbol_runs(rng, count) if len(case.chunks) % 2 == 0
                              else with_symbols(rng, count, 2000, limit=2048)), 0, 0, 0)
    finish(case)
    for chunk in case.chunks[:6]:
        print("    lane %d: %s, %d symbols" % (chunk.lane, "RLE-only" if chunk.encoded.kind == model.RLE_ONLY
                                                else "Huffman", chunk.encoded.symbol_count))


def resets(rng):
    run = Run()
    small = geometry(1, 16, 32, 64)

    # traffic cut by a core reset
    case = Case(run, "resets_core", loq0=small, limit=10)
    case.layer(lambda count: sparse(rng, count, 0.3), 0, 0, 0)
    finish(case)

    # restart at sequence 0 after each core reset
    run.core_reset()
    case = Case(run, "resets_restart", loq0=geometry(1, 8, 32, 64), limit=10)
    case.layer(lambda count: sparse(rng, count, 0.3), 0, 0, 1)
    finish(case)

    # register-domain reset in mid-traffic, the host writes the geometry again
    case = Case(run, "resets_cfg", loq1=geometry(1, 12, 32, 64))
    sent = case.layer(lambda count: sparse(rng, count, 0.3), 1, 1, 0, tiles=8, close=False)
    case.write(LOQ1_GEOMETRY, geometry(1, 12, 32, 64))
    columns, rows, width, height = geometry_fields(case.config["loq1"])
    for row in range(len(sent), rows):
        case.send(sparse(rng, width * (height if row == rows - 1 else 64), 0.3), 1, 1, 0, 0, row, row == rows - 1)
    finish(case)

    # short traffic after each minimum-length reset
    # Give every lane exactly one chunk, because the case is replayed after a register reset alone, which keeps the rotation.
    run.core_reset()
    case = Case(run, "resets_short", loq0=geometry(1, LANES, 2, 20), limit=11)
    case.layer(lambda count: sparse(rng, count, 0.4), 2, 0, 2)
    finish(case)

    # enables and limit written while the core is held in reset
    run.core_reset()
    case = Case(run, "resets_two_lanes", loq1=geometry(1, 6, 8, 64), limit=9, enables=0x3)
    case.layer(lambda count: sparse(rng, count, 0.3), 3, 1, 3)
    finish(case)

    # Huffman chunk on lane 1 packed while lane 0's denser chunk holds the payload port, cut by a core reset
    # The layer stays open, so that no size field follows the cut chunk.
    run.core_reset()
    case = Case(run, "resets_payload_cut", loq0=geometry(1, 2, 16, 64))
    case.layer(lambda count: with_symbols(rng, count, 700 if not case.chunks else 300), 0, 0, 4, close=False)
    finish(case)
    for chunk in case.chunks:
        print("    lane %d: %s, %d symbols, %d beats" % (
            chunk.lane, "Huffman" if chunk.encoded.kind == model.HUFFMAN else "RLE-only",
            chunk.encoded.symbol_count, len(chunk.encoded.beats)))


def registers(rng):
    run = Run()
    tall = geometry(1, 4 * LANES, 64, 64)

    # every lane in step, so that events of all lanes fall in the same cycles
    case = Case(run, "registers_step", loq0=tall)
    rounds = [
        ("early", saturating(rng, 4096, 0.2), 700),
        ("late", saturating(rng, 4096 + 60, 0.05), 4096 + 60),
        ("sparse", sparse(rng, 4096), 4096),
        ("rle", one_symbol_each(rng, 4096), 4096),
    ]
    row = 0
    for name, values, beats in rounds:
        # keep the dropped beats of a late tlast in range
        if name == "late":
            values = values[:4096] + [value if -8192 <= value <= 8192 else 5 for value in values[4096:]]
        for _ in range(LANES):
            case.send(values, 0, 0, 0, 0, row, row == 4 * LANES - 1, beats=beats)
            row += 1
    finish(case)

    # limit and geometry written while chunks are in flight, enable write refused
    case = Case(run, "registers_busy", loq0=geometry(1, 8, 64, 64))
    sent = case.layer(lambda count: sparse(rng, count), 1, 0, 2, tiles=4, close=False)
    case.write(CODE_LIMIT, 9)
    case.write(LOQ0_GEOMETRY, geometry(1, 8, 48, 64))
    columns, rows, width, height = geometry_fields(case.config["loq0"])
    for row in range(len(sent), rows):
        case.send(sparse(rng, width * height), 1, 0, 2, 0, row, row == rows - 1)
    finish(case)

    # saturating coefficients in every cycle while the counters are cleared
    case = Case(run, "registers_clear", loq0=geometry(1, 16, 8, 64))
    case.layer(lambda count: [20000] * count, 0, 0, 1)
    finish(case)


def framing(rng):
    run = Run()
    case = Case(run, "framing", loq0=geometry(1, 25, 16, 64))
    row = [0]

    def tile(values, lane=None, beats=None, last=False):
        chunk = case.send(values, 0, 0, 0, 0, row[0], last, lane=lane, beats=beats)
        row[0] += 1
        return chunk

    for _ in range(LANES):
        tile(sparse(rng, 1024, 0.3))

    # early tlast on lane 0, then lanes 1 and 2 swapped
    tile(sparse(rng, 1024, 0.3), beats=700)
    tile(sparse(rng, 1024, 0.3), lane=2)
    tile(sparse(rng, 1024, 0.3), lane=1)
    tile(sparse(rng, 1024, 0.3))

    # late tlast, saturating values, tlast on the first beat
    late = sparse(rng, 1024 + 100, 0.3)
    tile(late)
    tile(saturating(rng, 1024, 0.3))
    tile([7])
    tile(sparse(rng, 1024, 0.3))

    # a sequence number that no lane ever holds
    case.skip_sequence()
    while row[0] < 24:
        tile(sparse(rng, 1024, 0.3))
    tile(sparse(rng, 1024, 0.3), last=True)
    finish(case)


def backpressure(rng):
    run = Run()
    case = Case(run, "backpressure", loq1=geometry(1, 16, 64, 64))
    sources = [
        lambda count: sparse(rng, count),
        lambda count: with_symbols(rng, count, 1800, limit=2048),
        lambda count: one_symbol_each(rng, count),
        lambda count: with_symbols(rng, count, 2900, long_share=0.0),
        lambda count: sparse(rng, count, 0.05),
    ]
    case.layer(lambda count: rng.choice(sources)(count), 2, 1, 5)
    finish(case)


def layer_of_sizes(rng, case, columns, rows):
    # Three LSB symbols of the field counted 68, 64 and 100 times, so that their codes get 2, 3 and 1 bits,
    # and MSB symbols 2 to 5 and 41 counted 5, 3, 2, 1 and 1 times, which gives 41 a code of 5 bits.
    common = {401: 68, 402: 64, 403: 100}
    tiles = [("ones", size) for size, count in common.items() for _ in range(count)]
    tiles += [("ones", size) for size in range(404, 415)]
    for msb, count in ((2, 5), (3, 3), (4, 2), (5, 1)):
        tiles += [("spread", msb)] * count
    rng.shuffle(tiles)
    tiles.insert(rng.randrange(columns * (rows - 1)), ("long", 41))
    if len(tiles) != columns * rows:
        raise ValueError("%d sizes for %d tiles" % (len(tiles), columns * rows))

    sizes = []
    for index, (kind, value) in enumerate(tiles):
        if kind == "ones":
            values = ones_of_size(rng, value)
        elif kind == "spread":
            values = of_size(rng, 256 * value, 256 * value + 255, avoid=common)
        else:
            values = long_chunk(rng, 8192, 2400)
        sizes.append(chunk_bytes(values))
        column, row = index % columns, index // columns
        case.send(values, 1, 0, 3, column, row, index == len(tiles) - 1)

    # check the code lengths that the layer is built for
    field = model.encode_size_field(sizes, 0, 12)
    lsb = [field.lengths[size % 256] for size in common]
    msb = [field.lengths[256 + msb] for msb in (1, 2, 3, 4, 5, 41)]
    print("    sizes %d..%d bytes, LSB code lengths %s, MSB code lengths %s" % (min(sizes), max(sizes), lsb, msb))
    if lsb != [2, 3, 1] or msb != [1, 2, 3, 4, 5, 5]:
        raise ValueError("the size field does not get the planned code lengths")


def layer_beyond_store(rng, case):
    # A 16 x 18 layer has 288 tiles, 32 more than the size store holds. The 257th chunk therefore
    # breaks the layer, and the last 32 tiles get a field of their own. Their sizes fill 14 LSB
    # bins with counts of 1 to 4, so that the field's build holds several unequal sums at once.
    columns, rows, width, height = 16, 18, 4, 4
    case.write(LOQ1_GEOMETRY, geometry(columns, rows, width, height))
    counts = [1] * 4 + [2] * 4 + [3] * 4 + [4] * 2
    sizes = sorted(401 + index for index, count in enumerate(counts) for _ in range(count))
    if len(sizes) != columns * rows - SIZE_STORE_TILES:
        raise ValueError("%d sizes for the tiles beyond the store" % len(sizes))

    # give the smallest sizes to the edge tiles, which take fewer coefficients
    places = [(column, row) for row in range(rows) for column in range(columns)]
    capacity = [(width if column == columns - 1 else 128) * (height if row == rows - 1 else 64) for column, row in places]
    later = range(SIZE_STORE_TILES, len(places))
    edges = sorted((index for index in later if capacity[index] < 8192), key=lambda index: capacity[index])
    plan = dict(zip(edges, sizes))
    rest = sizes[len(edges):]
    rng.shuffle(rest)
    plan.update(zip((index for index in later if index not in plan), rest))

    for index, (column, row) in enumerate(places):
        values = [1] if index < SIZE_STORE_TILES else ones_of_size(rng, plan[index])
        if len(values) > capacity[index]:
            raise ValueError("%d coefficients on a tile of %d" % (len(values), capacity[index]))
        case.send(values, 0, 1, 9, column, row, index == len(places) - 1)


def size_field(rng):
    run = Run()
    case = Case(run, "size_field", loq0=geometry(1, 3, 2, 40), loq1=geometry(1, 4, 4, 64))
    tiny = lambda count: sparse(rng, count, 0.4)

    # LoQ-0 and LoQ-1 layers in turn, geometry written while the other plane streams
    case.layer(tiny, 0, 0, 0)
    case.layer(tiny, 0, 1, 0)
    case.write(LOQ0_GEOMETRY, geometry(1, 5, 3, 64))
    case.layer(tiny, 0, 0, 1)
    case.write(LOQ1_GEOMETRY, geometry(1, 1, 5, 7))
    case.layer(tiny, 0, 1, 1)
    case.write(LOQ0_GEOMETRY, geometry(1, 2, 16, 16))
    case.layer(tiny, 0, 0, 2)

    # a full LoQ-0 layer of 255 tiles, most cut short by tlast, then a layer coded behind its field
    case.write(LOQ0_GEOMETRY, DEFAULT_LOQ0)
    columns, rows, _, _ = geometry_fields(DEFAULT_LOQ0)
    layer_of_sizes(rng, case, columns, rows)
    case.write(LOQ1_GEOMETRY, geometry(1, 6, 4, 32))
    case.layer(tiny, 1, 1, 3)

    # stream, plane and layer changes inside an open layer
    case.write(LOQ0_GEOMETRY, geometry(1, 4, 4, 64))
    case.layer(tiny, 2, 0, 4, tiles=3, close=False)
    case.layer(tiny, 3, 0, 4)
    case.layer(tiny, 3, 1, 5, tiles=2, close=False)
    case.layer(tiny, 3, 0, 5)
    case.layer(tiny, 3, 0, 6, tiles=2, close=False)
    case.layer(tiny, 3, 0, 7)

    # four streams interleaved chunk by chunk
    for index in range(8):
        case.send(tiny(4 * 64), index % 4, 0, 8, 0, index // 4, index == 7)
    case.send(tiny(4 * 64), 3, 0, 8, 0, 2)
    case.send(tiny(4 * 64), 3, 0, 8, 0, 3, True)

    # two-tile layers, each ending in a dense tile while the next layer's sparse first tile is already coded
    case.write(LOQ0_GEOMETRY, geometry(2, 1, 128, 16))
    for layer in (9, 10, 11):
        case.send(sparse(rng, 2048, 0.03), 0, 0, layer, 0, 0, ahead=layer > 9)
        case.send(with_symbols(rng, 2048, 1500, limit=2048), 0, 0, layer, 1, 0, True)

    layer_beyond_store(rng, case)
    finish(case)


def edge_tiles(rng):
    run = Run()

    # a 1920x1080-like LoQ-0 plane cut to two rows: dense tiles followed on their lane by short edge and last-row tiles
    case = Case(run, "edge_dense", loq0=geometry(4, 2, 96, 14))
    dense = lambda count: with_symbols(rng, count, min(2040, count // 3), limit=2048)
    case.layer(dense, 0, 0, 0)
    case.layer(dense, 0, 0, 1)
    finish(case)
    print_edge_lanes(case)

    # six chunks, then lanes 0 and 2 across the wrap of the sequence number, then all three again
    # The bench offers lane 1 its next chunk while the lane is disabled, so the geometry of that chunk is written first.
    case = Case(run, "edge_enables", loq1=geometry(1, 6, 8, 64))
    case.layer(lambda count: sparse(rng, count, 0.3), 1, 1, 0)
    case.write(LANE_ENABLE, 0x5, idle=True)
    case.jump_sequence(4090)
    case.write(LOQ1_GEOMETRY, geometry(1, 9, 8, 64))
    case.layer(lambda count: sparse(rng, count, 0.3), 1, 1, 1)
    case.write(LOQ1_GEOMETRY, geometry(1, 4, 8, 64))
    case.write(LANE_ENABLE, ALL_LANES, idle=True)
    case.layer(lambda count: sparse(rng, count, 0.3), 1, 1, 2)
    finish(case)


def partial_table_chunk(kept):
    # the worst-case chunk with only its first kept long codes, the rest of them code 64
    # Fewer occupied bins give a build time that puts the chunk's bank-free time just past a 4,096-coefficient tile.
    values = model.worst_case_table_coefficients()
    long_codes = [high * 128 + (high + 64) % 128 for high in range(128)]
    replaced = {model.coefficient_value(code) for code in long_codes[kept:]}
    return [model.coefficient_value(64) if value in replaced else value for value in values]


def packing(rng):
    run = Run()

    # the longest codes first on every lane, lanes fed in step, so that lanes 1 and 2 reach the reader before their grant
    case = Case(run, "packing_in_step", loq0=geometry(6, 1, 128, 64))
    early = model.early_rare_coefficients()
    case.layer(lambda count: list(early), 0, 0, 0)
    finish(case)
    print("    packed lead %d words of the model's measure, %d symbols" % (
        model.packed_lead(early, 12), symbol_count(early)))

    # lane 0 alone: a chunk granted before it is packed, then an edge tile of 4,096 coefficients
    case = Case(run, "packing_edge", loq1=geometry(2, 2, 64, 64), enables=0x1)
    tiles = [partial_table_chunk(64)] + [None] * 3
    case.layer(lambda count: tiles[len(case.chunks)] or sparse(rng, count), 0, 1, 0)
    finish(case)
    values = case.chunks[0].values
    symbols = model.coefficient_symbols(values)[0]
    print("    first chunk: %d symbols, %d occupied bins, then %d coefficients on lane %d" % (
        len(symbols), len(set(symbols)), tile_size(case.chunks[1]), case.chunks[1].lane))

    # Lane 1: an RLE-only chunk (A) waits for its grant behind lane 0's full tile, while the lane codes and builds
    # B and then C, which takes A's histogram bank again. C's tables must stay in that bank until C is packed.
    case = Case(run, "rle_head", loq0=geometry(2, 8, 20, 64))
    narrow = iter(range(8))

    def edge(values, last=False):
        return case.send(values, 0, 0, 3, 1, next(narrow), last)

    case.send(with_symbols(rng, 8192, 2000, limit=2048), 0, 0, 3, 0, 0)
    edge(long_chunk(rng, 1280, 800))
    for _ in range(6):
        edge(sparse(rng, 1280, 0.05))
    edge(sparse(rng, 1280, 0.05), last=True)
    finish(case)
    for index, chunk in enumerate(case.chunks):
        print("    chunk %d on lane %d: %5d coefficients, %4d symbols, %s" % (
            index, chunk.lane, len(chunk.values), symbol_count(chunk.values),
            "RLE-only" if chunk.encoded.kind == model.RLE_ONLY else "Huffman"))


def main():
    # Remove the testbench's own case folders only; other test inputs share tests/cases
    CASES.mkdir(parents=True, exist_ok=True)
    for folder in CASES.iterdir():
        if (folder / "case.hex").exists():
            shutil.rmtree(folder)
    for generate in (workload, table_build, dense_in_step, density, mixed_layer, resets, registers, framing,
                     backpressure, size_field, edge_tiles, packing):
        print(generate.__name__)
        generate(random.Random(generate.__name__))
    total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    print("cases: %.2f MB in %s" % (total / 1e6, CASES.relative_to(ROOT)))


if __name__ == "__main__":
    main()
