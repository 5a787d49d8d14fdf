#!/usr/bin/env python3
"""Reference model of the Tavira-PLB pass, and writer of the fixed bench cases."""

import argparse
import os
import random
import sys

COORD_BITS = 17
COORD_MASK = (1 << COORD_BITS) - 1
CELL_SHIFT = 14
GRID = 8
CELLS = GRID * GRID * GRID
WINDOW_HALF = 256
MAX_LIST_WORDS = 32

HALF_SHELL = [(1, 0, 0)]
HALF_SHELL += [(dx, 1, 0) for dx in (-1, 0, 1)]
HALF_SHELL += [(dx, dy, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

BEAT_SLOT_MAP = 0b110
BEAT_END = 0b111

TOKEN_NULL = 0
TOKEN_SET = 1
TOKEN_HIT = 2
TOKEN_ESC = 3

TAG_NULL = 0
TAG_LIST = 1
TAG_LAST = 2


# RECORDS AND CELLS

def make_record(x, y, z, index=0, kind=0):
    return ((kind & 3) << 62) | ((index & 0x7FF) << 51) | ((z & COORD_MASK) << 34) \
        | ((y & COORD_MASK) << 17) | (x & COORD_MASK)


def coords(record):
    return (record & COORD_MASK, (record >> 17) & COORD_MASK, (record >> 34) & COORD_MASK)


def cell_xyz(record):
    x, y, z = coords(record)
    return (x >> CELL_SHIFT, y >> CELL_SHIFT, z >> CELL_SHIFT)


def cell_number(cx, cy, cz):
    return (cz << 6) | (cy << 3) | cx


def cell_of(record):
    return cell_number(*cell_xyz(record))


def cell_split(cell):
    return (cell & 7, (cell >> 3) & 7, (cell >> 6) & 7)


def half_shell(cell):
    cx, cy, cz = cell_split(cell)
    return [cell_number((cx + dx) % GRID, (cy + dy) % GRID, (cz + dz) % GRID)
            for dx, dy, dz in HALF_SHELL]


def truncated_axis(a, b):
    d = (b - a) & COORD_MASK
    if d & (1 << (COORD_BITS - 1)):
        d -= 1 << COORD_BITS
    return abs(d) >> 6


def is_hit(record_i, record_j, radius_sq):
    ci = coords(record_i)
    cj = coords(record_j)
    total = 0
    for a, b in zip(ci, cj):
        t = truncated_axis(a, b)
        total += t * t
    return total <= radius_sq


def is_tested(cell_i, cell_j, i, j, shell_of_i):
    if cell_j == cell_i:
        return j > i
    return cell_j in shell_of_i


# PASS

class PassResult:
    def __init__(self):
        self.sorted_index = []      # per arrival position
        self.sorted_records = []    # per sorted index
        self.sorted_cells = []
        self.starts = []            # per cell, plus the end
        self.pairs = set()
        self.overflow = 0
        self.slot_beats = []
        self.end_beat = 0


def counting_sort(records):
    cells = [cell_of(r) for r in records]
    counts = [0] * CELLS
    for c in cells:
        counts[c] += 1
    starts = [0] * (CELLS + 1)
    for c in range(CELLS):
        starts[c + 1] = starts[c] + counts[c]
    pointer = starts[:CELLS]
    sorted_index = []
    for c in cells:
        sorted_index.append(pointer[c])
        pointer[c] += 1
    return sorted_index, starts


def pair_set(sorted_records, starts, radius_sq):
    pairs = set()
    for cell_i in range(CELLS):
        shell = half_shell(cell_i)
        for i in range(starts[cell_i], starts[cell_i + 1]):
            for cell_j in [cell_i] + shell:
                for j in range(starts[cell_j], starts[cell_j + 1]):
                    if not is_tested(cell_i, cell_j, i, j, shell):
                        continue
                    if is_hit(sorted_records[i], sorted_records[j], radius_sq):
                        pairs.add((i, j))
    return pairs


def row_count(starts, ry, rz):
    first = cell_number(0, ry % GRID, rz % GRID)
    return starts[first + 8] - starts[first]


def neighborhood_rows(y, z):
    return [(y, z), (y + 1, z), (y - 1, z + 1), (y, z + 1), (y + 1, z + 1)]


def overflow_flags(starts):
    flags = 0
    for p in range(4):
        for z in (2 * p, 2 * p + 1):
            for y in range(GRID):
                total = sum(row_count(starts, ry, rz) for ry, rz in neighborhood_rows(y, z))
                if total > WINDOW_HALF:
                    flags |= 1 << p
    return flags


def slot_map_beats(sorted_index):
    beats = []
    for first in range(0, len(sorted_index), 11):
        slots = sorted_index[first:first + 11]
        beat = (BEAT_SLOT_MAP << 125) | (len(slots) << 121)
        for k, s in enumerate(slots):
            beat |= s << (11 * k)
        beats.append(beat)
    return beats


def end_beat(pair_count, particles, overflow, pass_number):
    return (BEAT_END << 125) | ((pass_number & 0xFF) << 52) | ((overflow & 0xF) << 48) \
        | ((particles & 0xFFF) << 32) | (pair_count & 0xFFFFFFFF)


def run_pass(records, radius_sq, pass_number=0):
    result = PassResult()
    result.sorted_index, result.starts = counting_sort(records)
    result.sorted_records = [0] * len(records)
    for k, s in enumerate(result.sorted_index):
        result.sorted_records[s] = records[k]
    result.sorted_cells = [cell_of(r) for r in result.sorted_records]
    result.pairs = pair_set(result.sorted_records, result.starts, radius_sq)
    result.overflow = overflow_flags(result.starts)
    result.slot_beats = slot_map_beats(result.sorted_index)
    result.end_beat = end_beat(len(result.pairs), len(records), result.overflow, pass_number)
    return result


def beats_from_records(records):
    beats = []
    for k in range(0, len(records), 2):
        beats.append((records[k + 1] << 64) | records[k])
    return beats


# LIST ENCODER

def held_sets(starts, y, z, lanes):
    """Held sets of home row (y, z) as (h0, n, xa, xb)."""
    row = cell_number(0, y, z)
    bounds = [starts[row + x] for x in range(9)]
    sets = []
    x = 0
    left = bounds[1] - bounds[0]
    while x < GRID:
        if left == 0:
            x += 1
            if x < GRID:
                left = bounds[x + 1] - bounds[x]
            continue
        h0 = bounds[x + 1] - left
        if left > lanes:
            sets.append((h0, lanes, x, x))
            left -= lanes
            continue
        n = left
        xb = x
        while xb + 1 < GRID and n + bounds[xb + 2] - bounds[xb + 1] <= lanes:
            xb += 1
            n += bounds[xb + 1] - bounds[xb]
        sets.append((h0, n, x, xb))
        x = xb + 1
        if x < GRID:
            left = bounds[x + 1] - bounds[x]
    return sets


def stream_cells(y, z, xa, xb):
    """Cell numbers streamed for a set of cells xa to xb of home row (y, z)."""
    lists = [((y, z), range(xa, xb + 2))]
    for ry, rz in neighborhood_rows(y, z)[1:]:
        lists.append(((ry, rz), range(xa - 1, xb + 2)))
    cells = []
    for (ry, rz), xs in lists:
        seen = []
        for x in xs:
            if x % GRID not in seen and len(seen) < GRID:
                seen.append(x % GRID)
        cells += [cell_number(x, ry % GRID, rz % GRID) for x in seen]
    return cells


def token(kind, fields):
    return (kind << 18) | fields


def encode_lists(result, radius_sq, lanes=8):
    """Lists of every partition, each a list of 64-bit words."""
    starts = result.starts
    recs = result.sorted_records
    cells = result.sorted_cells
    lists = []
    for p in range(4):
        for z in (2 * p, 2 * p + 1):
            for y in range(GRID):
                for h0, n, xa, xb in held_sets(starts, y, z, lanes):
                    tokens = []
                    for c in stream_cells(y, z, xa, xb):
                        for j in range(starts[c], starts[c + 1]):
                            mask = 0
                            for k in range(n):
                                i = h0 + k
                                shell = half_shell(cells[i])
                                if is_tested(cells[i], cells[j], i, j, shell) \
                                        and is_hit(recs[i], recs[j], radius_sq):
                                    mask |= 1 << k
                            if mask:
                                tokens.append((j, mask))
                    lists += pack_set(h0, n, tokens)
    return lists


def pack_set(h0, n, hits):
    set_token = token(TOKEN_SET, (n << 14) | h0)
    lists = []
    current = [set_token]
    base = h0
    for j, mask in hits:
        delta = j - base
        need = [token(TOKEN_HIT, (delta << 12) | mask)] if 0 <= delta <= 63 else \
            [token(TOKEN_ESC, j), token(TOKEN_HIT, mask)]
        if len(current) + len(need) > 3 * MAX_LIST_WORDS:
            lists.append(current)
            current = [set_token]
            base = h0
            delta = j - base
            need = [token(TOKEN_HIT, (delta << 12) | mask)] if 0 <= delta <= 63 else \
                [token(TOKEN_ESC, j), token(TOKEN_HIT, mask)]
        current += need
        base = j
    if hits:
        lists.append(current)
    words_of_lists = []
    for tokens in lists:
        while len(tokens) % 3:
            tokens.append(0)
        words = []
        for w in range(len(tokens) // 3):
            tag = TAG_LAST if w == len(tokens) // 3 - 1 else TAG_LIST
            words.append((tag << 62) | (tokens[3 * w + 2] << 40) | (tokens[3 * w + 1] << 20)
                         | tokens[3 * w])
        words_of_lists.append(words)
    return words_of_lists


def merge_lists(lists):
    beats = []
    for words in lists:
        if len(words) % 2:
            words = words + [0]
        for k in range(0, len(words), 2):
            beats.append((words[k + 1] << 64) | words[k])
    return beats


# LIST DECODER

class StreamError(Exception):
    pass


def decode_stream(beats, particles):
    """Canonical pair set, slot beats and end beat of one pass's list stream."""
    slot_beats = []
    pairs = set()
    end = None
    in_list = False
    h0 = n = base = 0
    escape_pending = False
    list_words = 0
    list_hits = 0
    expected_slots = (particles + 10) // 11
    for number, beat in enumerate(beats):
        kind = beat >> 125
        if end is not None:
            raise StreamError("beat %d after the end-of-pass beat" % number)
        if kind == BEAT_SLOT_MAP:
            if len(slot_beats) >= expected_slots:
                raise StreamError("beat %d: extra slot-map beat" % number)
            if number != len(slot_beats):
                raise StreamError("beat %d: slot-map beat after a list beat" % number)
            slot_beats.append(beat)
            continue
        if kind == BEAT_END:
            if in_list:
                raise StreamError("beat %d: end of pass inside a list" % number)
            end = beat
            continue
        if len(slot_beats) != expected_slots:
            raise StreamError("beat %d: list beat before the slot map is complete" % number)
        for half in range(2):
            word = (beat >> (64 * half)) & ((1 << 64) - 1)
            tag = word >> 62
            if not in_list:
                if half == 1:
                    if word != 0:
                        raise StreamError("beat %d: word after a list end is not a null word" % number)
                    continue
                if tag == TAG_NULL:
                    raise StreamError("beat %d: null word at the start of a list" % number)
            if tag == TAG_NULL or tag == 3:
                raise StreamError("beat %d: tag %d inside a list" % (number, tag))
            if (word >> 60) & 3:
                raise StreamError("beat %d: bits 61:60 set" % number)
            padding = False
            for t in range(3):
                tok = (word >> (20 * t)) & 0xFFFFF
                kind_t = tok >> 18
                if padding and tok:
                    raise StreamError("beat %d: token after padding" % number)
                if not in_list:
                    if kind_t != TOKEN_SET:
                        raise StreamError("beat %d: list does not start with SET" % number)
                    if (tok >> 11) & 7:
                        raise StreamError("beat %d: SET bits 13:11 set" % number)
                    n = (tok >> 14) & 0xF
                    h0 = tok & 0x7FF
                    if n == 0 or n > 12 or h0 + n > particles:
                        raise StreamError("beat %d: SET n=%d h0=%d" % (number, n, h0))
                    base = h0
                    in_list = True
                    list_words = 0
                    list_hits = 0
                    continue
                if kind_t == TOKEN_NULL:
                    if tok:
                        raise StreamError("beat %d: NULL token not zero" % number)
                    if tag != TAG_LAST:
                        raise StreamError("beat %d: padding outside the last word" % number)
                    padding = True
                    continue
                if kind_t == TOKEN_SET:
                    raise StreamError("beat %d: SET inside a list" % number)
                if kind_t == TOKEN_ESC:
                    if (tok >> 11) & 0x7F:
                        raise StreamError("beat %d: ESC bits 17:11 set" % number)
                    if escape_pending:
                        raise StreamError("beat %d: ESC after ESC" % number)
                    escape_pending = (tok & 0x7FF, base)
                    base = tok & 0x7FF
                    continue
                delta = (tok >> 12) & 0x3F
                mask = tok & 0xFFF
                j = base + delta
                if escape_pending:
                    before = escape_pending[1]
                    if 0 <= j - before <= 63:
                        raise StreamError("beat %d: ESC not needed" % number)
                    escape_pending = False
                if mask == 0 or mask >> n:
                    raise StreamError("beat %d: HIT mask %03x with n=%d" % (number, mask, n))
                if j >= particles:
                    raise StreamError("beat %d: j=%d" % (number, j))
                for k in range(n):
                    if mask >> k & 1:
                        pair = (h0 + k, j)
                        if pair in pairs:
                            raise StreamError("beat %d: pair %s listed twice" % (number, pair))
                        pairs.add(pair)
                base = j
                list_hits += 1
            list_words += 1
            if list_words > MAX_LIST_WORDS:
                raise StreamError("beat %d: list longer than %d words" % (number, MAX_LIST_WORDS))
            if tag == TAG_LAST:
                if escape_pending:
                    raise StreamError("beat %d: list ends after ESC" % number)
                if list_hits == 0:
                    raise StreamError("beat %d: list with no hit" % number)
                in_list = False
                if half == 1:
                    continue
    if in_list:
        raise StreamError("stream ends inside a list")
    if end is None:
        raise StreamError("no end-of-pass beat")
    return slot_beats, pairs, end


# CASE FILES

def partner_hash(j):
    x = j & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & 0xFFFFFFFF
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def partner_records(result):
    count = [0] * len(result.sorted_records)
    digest = [0] * len(result.sorted_records)
    for i, j in result.pairs:
        count[i] += 1
        digest[i] = (digest[i] + partner_hash(j)) & 0xFFFFFFFF
    return [(count[i] << 32) | digest[i] for i in range(len(count))]


def inside_cell(rng, cell):
    cx, cy, cz = cell_split(cell)
    side = 1 << CELL_SHIFT
    return (cx * side + rng.randrange(side), cy * side + rng.randrange(side),
            cz * side + rng.randrange(side))


def particles_by_count(rng, counts, shuffle):
    placed = []
    for cell in range(CELLS):
        order = [inside_cell(rng, cell) for _ in range(counts[cell])]
        placed += order
    numbers = list(range(len(placed)))
    rng.shuffle(numbers)
    records = [make_record(x, y, z, numbers[k], rng.randrange(4))
               for k, (x, y, z) in enumerate(placed)]
    if shuffle:
        rng.shuffle(records)
    return records


def case_workload(rng):
    return particles_by_count(rng, [4] * CELLS, True)


def case_ordered(rng):
    return particles_by_count(rng, [4] * CELLS, False)


def case_spread(rng):
    counts = [4] * CELLS
    cells = list(range(CELLS))
    rng.shuffle(cells)
    moved = 170
    for c in cells[:moved]:
        counts[c] = 5
    for c in cells[moved:2 * moved]:
        counts[c] = 3
    return particles_by_count(rng, counts, True)


CASES = {
    "workload": (case_workload, 1),
    "ordered": (case_ordered, 2),
    "spread": (case_spread, 3),
}

CASE_RADIUS_SQ = 250 * 250      # list radius 16,000 units, a little under the 16,384-unit cell side

EXPECT_PASS_BEATS = 0
EXPECT_RADIUS_SQ = 1
EXPECT_PARTICLES = 2
EXPECT_PAIRS = 3
EXPECT_END = 4
EXPECT_SLOT_BEATS = 5
EXPECT_SLOT_BASE = 16
EXPECT_PARTNER_BASE = 256


def write_case(name, out, command):
    build, seed = CASES[name]
    rng = random.Random(seed)
    records = build(rng)
    result = run_pass(records, CASE_RADIUS_SQ)
    header = "// generated by model/plb_model.py (%s), case %s\n" % (command, name)
    with open(os.path.join(out, name + "_stim.hex"), "w") as f:
        f.write(header)
        for beat in beats_from_records(records):
            f.write("%032x\n" % beat)
    with open(os.path.join(out, name + "_expect.hex"), "w") as f:
        f.write(header)
        f.write("@%x\n" % EXPECT_PASS_BEATS)
        f.write("%x\n" % (len(records) // 2 - 1))
        f.write("%x\n" % CASE_RADIUS_SQ)
        f.write("%x\n" % len(records))
        f.write("%x\n" % len(result.pairs))
        f.write("%032x\n" % result.end_beat)
        f.write("%x\n" % len(result.slot_beats))
        f.write("@%x\n" % EXPECT_SLOT_BASE)
        for beat in result.slot_beats:
            f.write("%032x\n" % beat)
        f.write("@%x\n" % EXPECT_PARTNER_BASE)
        for value in partner_records(result):
            f.write("%011x\n" % value)
    return result


# SELF-TEST

def check(condition, text):
    if not condition:
        raise AssertionError(text)


def round_trip(records, radius_sq, lanes=8):
    result = run_pass(records, radius_sq)
    lists = encode_lists(result, radius_sq, lanes)
    beats = result.slot_beats + merge_lists(lists) + [result.end_beat]
    slots, pairs, end = decode_stream(beats, len(records))
    check(slots == result.slot_beats, "slot beats differ after decode")
    check(pairs == result.pairs, "pairs differ after decode")
    check(end == result.end_beat, "end beat differs after decode")
    return result, lists


def selftest():
    # two particles of one cell, 100 units apart in x
    r = run_pass([make_record(100, 100, 100), make_record(200, 100, 100)], 4)
    check(r.pairs == {(0, 1)}, "same cell pair")
    check(r.slot_beats == [(6 << 125) | (2 << 121) | (1 << 11)], "slot beat of two")
    check(r.end_beat == (7 << 125) | (2 << 32) | 1, "end beat of two")

    # neighbor across +x: the later arrival sorts first
    r = run_pass([make_record(16394, 5, 5), make_record(16364, 5, 5)], 0)
    check(r.sorted_index == [1, 0], "stable sort across cells")
    check(r.pairs == {(0, 1)}, "half-shell pair +x")

    # periodic wrap in x: held particle in cell x = 7, partner in x = 0
    r = run_pass([make_record(10, 5, 5), make_record(131062, 5, 5)], 0)
    check(r.pairs == {(1, 0)}, "wrap pair held in x = 7")

    # truncation: 127 units is t = 1 in each axis
    a = make_record(1000, 1000, 1000)
    b = make_record(1127, 873, 1127)
    check(run_pass([a, b], 3).pairs == {(0, 1)}, "sum 3 within 3")
    check(run_pass([a, b], 2).pairs == set(), "sum 3 over 2")
    c = make_record(1128, 1000, 1000)
    check(run_pass([a, c], 3).pairs == set(), "128 units is t = 2")
    check(run_pass([a, c], 4).pairs == {(0, 1)}, "t = 2 squared is 4")

    # a line of four at 192 units and a far pair
    line = [make_record(1000 + 192 * k, 1000, 1000) for k in range(4)]
    far = [make_record(4 * 16384 + 50, 4 * 16384 + 50, 4 * 16384 + 50)] * 2
    check(len(run_pass(line + far, 9).pairs) == 4, "line at R = 9")
    check(len(run_pass(line + far, 36).pairs) == 6, "line at R = 36")
    check(len(run_pass(line + far, 35).pairs) == 4, "line at R = 35")

    # a cell not in the half shell is not tested from that side
    r = run_pass([make_record(16384 + 5, 16384 + 5, 5), make_record(5, 16384 + 5, 5)], 100000)
    check(r.pairs == {(0, 1)}, "pair found once from the lower cell")
    r = run_pass([make_record(5, 16384 + 5, 5), make_record(16384 + 5, 5, 5)], 200000)
    check(r.pairs == {(0, 1)}, "(-1, +1, 0) is in the half shell")
    check(len(half_shell(0)) == 13 and len(set(half_shell(0))) == 13, "half shell size")
    for c in range(CELLS):
        for d in half_shell(c):
            check(c not in half_shell(d), "half shell is one-sided")

    # overflow: 260 particles in cell 0
    crowd = [make_record(50 + k, 50, 50) for k in range(260)]
    r = run_pass(crowd, 100)
    check(r.overflow == 0b1001, "overflow flags of a crowded cell 0")
    check(len(r.pairs) == 260 * 259 // 2, "pairs of a crowded cell")
    check(r.end_beat == (7 << 125) | (0b1001 << 48) | (260 << 32) | (260 * 259 // 2),
          "end beat of the crowded cell")

    # held sets
    starts = [0] * (CELLS + 1)
    counts = [4] * 8 + [0] * (CELLS - 8)
    for c in range(CELLS):
        starts[c + 1] = starts[c] + counts[c]
    check(held_sets(starts, 0, 0, 8) == [(0, 8, 0, 1), (8, 8, 2, 3), (16, 8, 4, 5), (24, 8, 6, 7)],
          "held sets at four a cell")
    counts = [19, 0, 2, 3, 0, 0, 9, 1] + [0] * (CELLS - 8)
    for c in range(CELLS):
        starts[c + 1] = starts[c] + counts[c]
    check(held_sets(starts, 0, 0, 8) == [(0, 8, 0, 0), (8, 8, 0, 0), (16, 8, 0, 5), (24, 8, 6, 6),
                                         (32, 2, 6, 7)], "held sets with pieces")
    check(stream_cells(0, 0, 0, 7)[:8] == list(range(8)), "whole-row stream cut at eight")
    check(len(stream_cells(0, 0, 0, 1)) == 3 + 4 * 4, "19 cells for a pair of cells")

    # encoder and decoder against each other
    rng = random.Random(7)
    for trial in range(12):
        counts = [0] * CELLS
        for _ in range(rng.choice([2, 30, 200, 600])):
            cell = rng.randrange(CELLS) if trial % 3 else rng.choice([0, 7, 63, 448, 511])
            counts[cell] += 1
        if sum(counts) % 2:
            counts[rng.randrange(CELLS)] += 1
        records = particles_by_count(rng, counts, True)
        radius = rng.choice([0, 100, 10000, 65536, 200000])
        round_trip(records, radius, rng.choice([6, 8, 12]))
    long_row = [make_record(7 * 16384 + k * 7, 16384 * 3 + 1, 5) for k in range(300)]
    result, lists = round_trip(long_row + long_row[:2], 800000)
    check(max(len(w) for w in lists) == MAX_LIST_WORDS, "a 32-word list is closed")

    # decoder rejects bad streams
    records = [make_record(100 + 200 * k, 100, 100) for k in range(6)]
    result = run_pass(records, 1000)
    lists = encode_lists(result, 1000)
    good = result.slot_beats + merge_lists(lists) + [result.end_beat]
    decode_stream(good, 6)
    bad_cases = [
        good[:1] + good[1:2] * 2 + good[2:],
        good[:-1],
        good[:1] + [good[1] ^ (1 << 5)] + good[2:],
        [good[1]] + good[:1] + good[2:],
    ]
    for bad in bad_cases:
        try:
            slots, pairs, end = decode_stream(bad, 6)
        except StreamError:
            continue
        check(pairs != result.pairs, "a bad stream decodes to the good pair set")

    # fixed cases
    r = run_pass(case_workload(random.Random(CASES["workload"][1])), CASE_RADIUS_SQ)
    check(len(r.sorted_index) == 2048 and r.overflow == 0, "workload case")
    print("selftest passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    cases = sub.add_parser("cases", help="write the fixed bench cases")
    cases.add_argument("--out", default="tests/cases")
    sub.add_parser("selftest", help="run the hand-worked passes and the encoder-decoder check")
    args = parser.parse_args()
    if args.command == "selftest":
        selftest()
        return 0
    command = "python3 model/plb_model.py cases --out " + args.out
    for name in CASES:
        result = write_case(name, args.out, command)
        print("%s: %d particles, %d pairs, overflow %x" % (name, len(result.sorted_index),
                                                           len(result.pairs), result.overflow))
    return 0


if __name__ == "__main__":
    sys.exit(main())
