#!/usr/bin/env python3
import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from orinoco_model import Block, distribute, format_case, fp32_mul, path_position, run_block, WORD_MASK

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

ONE = 0x3F800000
ONE_HALF = 0x3FC00000
TWO = 0x40000000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SMALLEST_NORMAL = 0x00800000
LARGEST_NORMAL = 0x7F7FFFFF
NAN = 0x7FC00000


def normal(rng, low=110, high=144):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def from_lengths(rng, lengths, base, first_row, operand=normal):
    ptr = [base]
    for length in lengths:
        ptr.append(ptr[-1] + length)
    operands = [(operand(rng), operand(rng)) for _ in range(ptr[-1] - base)]
    return Block(first_row, ptr, operands)


def from_rows(rows, base, first_row):
    ptr = [base]
    operands = []
    for pairs in rows:
        operands.extend(pairs)
        ptr.append(ptr[-1] + len(pairs))
    return Block(first_row, ptr, operands)


# cases

def workload():
    rng = random.Random(1001)
    return [from_lengths(rng, [3] * 2047, 0x00012340, 0x00100000)]


# rows of 0 to short_max nonzeros, and a share of long rows that span tiles
def mixed_lengths(rng, rows, long_share, long_range, short_max):
    lengths = []
    for _ in range(rows):
        if rng.random() < long_share:
            lengths.append(rng.randint(*long_range))
        else:
            lengths.append(rng.randint(0, short_max))
    return lengths


def random_blocks():
    rng = random.Random(1002)
    blocks = []
    for _ in range(6):
        rows = rng.randint(20, 300)
        lengths = mixed_lengths(rng, rows, 0.03, (60, 160), 40)
        blocks.append(from_lengths(rng, lengths, rng.randint(1, 1 << 30), rng.getrandbits(32)))
    return blocks


def random_long():
    rng = random.Random(1003)
    layouts = [
        (60, {rng.randint(10, 50): 600}),
        (80, {5: 300, 60: 450}),
        (40, {0: 900, 39: 500}),
    ]
    blocks = []
    for rows, long_rows in layouts:
        lengths = [long_rows.get(row, rng.randint(0, 8)) for row in range(rows)]
        blocks.append(from_lengths(rng, lengths, rng.randint(1, 1 << 30), rng.getrandbits(32)))
    return blocks


def edges():
    rng = random.Random(1004)
    review = from_lengths(rng, [3, 0, 7, 1, 4], 10, 7)

    # the path has period 7 and the tiles take 7 positions each, so every
    # share starts on an empty row end and ends on one
    empty_boundaries = from_lengths(rng, [0, 4, 0] * 8, 200, 0x1000)

    # every share ends exactly on a row end
    exact_end = from_lengths(rng, [7] * 8, 3000, 0x2000)

    wrap_lengths = [rng.randint(0, 10) for _ in range(40)]
    wrap_base = WORD_MASK - sum(wrap_lengths)
    wrap = from_lengths(rng, wrap_lengths, wrap_base, 0xFFFFFFF0)

    blocks = [
        from_lengths(rng, [], 77, 0x300),
        from_lengths(rng, [5], 0, 0x400),
        from_lengths(rng, [0] * 5, 512, 0x500),
        from_lengths(rng, [1, 2], 64, 0x600),
        from_lengths(rng, [200], 96, 0x700),
        empty_boundaries,
        exact_end,
        review,
        wrap,
    ]

    check_edges(empty_boundaries, exact_end, wrap)
    return blocks


def check_edges(empty_boundaries, exact_end, wrap):
    run = run_block(empty_boundaries)
    ptr = empty_boundaries.ptr
    for tile in range(1, 8):
        row, _ = run.distribution.starts[tile]
        if ptr[row + 1] != ptr[row] or ptr[row] != ptr[row - 1]:
            raise AssertionError(f"empty-row block: tile {tile} does not start between empty rows")

    run = run_block(exact_end)
    for tile in range(7):
        row, _ = run.distribution.ends[tile]
        if path_position(exact_end.ptr, row - 1) != run.distribution.diagonals[tile + 1] - 1:
            raise AssertionError(f"exact-end block: tile {tile} does not end on a row end")

    if wrap.ptr[-1] != WORD_MASK or wrap.first_row + wrap.rows - 1 <= WORD_MASK:
        raise AssertionError("wrap block does not reach the top of the index range")


def back_to_back():
    rng = random.Random(1005)
    blocks = []
    for rows in (5, 300, 1, 64):
        lengths = [rng.randint(0, 12) for _ in range(rows)]
        blocks.append(from_lengths(rng, lengths, rng.randint(1, 1 << 30), rng.getrandbits(32)))
    return blocks


# rows of one or two products give the same bits under every association,
# so each row below has one expected result wherever the tiles split it
SPECIAL_ROWS = [
    ([(POS_ZERO, ONE_HALF)], POS_ZERO),
    ([(NEG_ZERO, ONE_HALF)], NEG_ZERO),
    ([(POS_ZERO, 0xBFC00000)], NEG_ZERO),
    ([(0x00000001, ONE)], POS_ZERO),
    ([(0x80400000, ONE)], NEG_ZERO),
    ([(0x007FFFFF, 0x7F000000)], POS_ZERO),
    ([(0x7F000000, 0x7F000000)], POS_INF),
    ([(0xFF000000, 0x7F000000)], NEG_INF),
    ([(POS_INF, POS_ZERO)], NAN),
    ([(NEG_ZERO, NEG_INF)], NAN),
    ([(0x7F800001, ONE)], NAN),
    ([(0xFFC12345, TWO)], NAN),
    ([(POS_INF, ONE), (NEG_INF, ONE)], NAN),
    ([(POS_INF, ONE), (POS_INF, TWO)], POS_INF),
    ([(0x40490FDB, ONE), (0xC0490FDB, ONE)], POS_ZERO),
    ([(0xC0490FDB, ONE), (0x40490FDB, ONE)], POS_ZERO),
    ([(NEG_ZERO, ONE), (NEG_ZERO, ONE)], NEG_ZERO),
    ([(NEG_ZERO, ONE), (POS_ZERO, ONE)], POS_ZERO),
    ([(ONE, ONE), (0x33800000, ONE)], ONE),
    ([(0x3F800001, ONE), (0x33800000, ONE)], 0x3F800002),
    ([(0x3F800001, ONE_HALF)], 0x3FC00002),
    ([(0x3F800003, ONE_HALF)], 0x3FC00004),
    ([(0x3F7FFFFF, SMALLEST_NORMAL)], POS_ZERO),
    ([(0xBF7FFFFF, SMALLEST_NORMAL)], NEG_ZERO),
    ([(0x1FC00003, 0x202AAAA8)], POS_ZERO),
    ([(ONE, SMALLEST_NORMAL)], SMALLEST_NORMAL),
    ([(0x00C00000, ONE), (0x80800000, ONE)], POS_ZERO),
    ([(0x80C00000, ONE), (0x00800000, ONE)], NEG_ZERO),
    ([(LARGEST_NORMAL, ONE), (0x73000000, ONE)], POS_INF),
    ([(LARGEST_NORMAL, ONE), (0x72FFFFFF, ONE)], LARGEST_NORMAL),
    ([(0x5F000000, 0x5F800000), (0x7F000000, ONE)], POS_INF),
    ([(NAN, ONE), (POS_INF, ONE)], NAN),
    ([], POS_ZERO),
]

SPECIAL_OPERANDS = [
    POS_ZERO, NEG_ZERO, 0x00000001, 0x807FFFFF, 0x00400000, SMALLEST_NORMAL,
    0x80800000, POS_INF, NEG_INF, 0x7F800001, 0xFFC00000, NAN, LARGEST_NORMAL,
    0xFF7FFFFF, 0x7E800000, 0x01000000, ONE, 0xBF800000,
]


def fp_special():
    rng = random.Random(1006)
    directed = from_rows([pairs for pairs, _ in SPECIAL_ROWS], 4096, 0x40)

    def mixed(rng):
        if rng.random() < 0.3:
            return rng.choice(SPECIAL_OPERANDS)
        return normal(rng, 1, 254)

    lengths = [rng.randint(0, 10) for _ in range(90)]
    return [directed, from_lengths(rng, lengths, 8192, 0x80, mixed)]


# wide operands
# a row of one nonzero gives its product as the result, so such rows put operand exponents one
# bit away from 0x00 or 0xFF, exact ties and products at the flush and overflow limits into
# every lane of every tile, where a fault in that lane's decode or rounding shows

EDGE_EXPONENTS = sorted({1 << bit for bit in range(8)} | {0xFF ^ (1 << bit) for bit in range(8)})
LIMIT_SUMS = (-1, 0, 1, 253, 254, 255)
WIDE_LANES = 3


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def significand(bits):
    return (1 << 23) | (bits & 0x7FFFFF)


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def short_fraction(rng, bits):
    if bits == 0:
        return 0
    return ((rng.getrandbits(bits - 1) << 1) | 1) << (23 - bits)


def rounding(a, b):
    product = significand(a) * significand(b)
    high = product >> 47
    guard_bit = 22 + high
    fraction = (product >> (guard_bit + 1)) & 0x7FFFFF
    guard = (product >> guard_bit) & 1
    sticky = product & ((1 << guard_bit) - 1) != 0
    carry = guard and (sticky or fraction & 1) and fraction == 0x7FFFFF
    return high, guard and not sticky, fraction & 1, carry


def product_features(a, b):
    features = set()
    if not (1 <= exponent_field(a) <= 254 and 1 <= exponent_field(b) <= 254):
        return features
    exponent_sum = exponent_field(a) + exponent_field(b) - 127
    high, tie, odd, carry = rounding(a, b)
    normal = 1 <= exponent_field(fp32_mul(a, b)) <= 254

    if normal:
        for side, bits in (("value", a), ("x", b)):
            if exponent_field(bits) in EDGE_EXPONENTS:
                features.add((side, exponent_field(bits), bits & 0x7FFFFF == 0))
        if tie:
            features.add(("tie", high, odd))
    if exponent_sum in LIMIT_SUMS and not carry:
        features.add(("limit", exponent_sum, high))
    if carry:
        features.add(("carry", exponent_sum if exponent_sum in (0, 254) else "inside"))
    return features


def wide_features():
    features = [(side, exponent, zero) for side in ("value", "x") for exponent in EDGE_EXPONENTS
                for zero in (False, True)]
    features += [("tie", high, odd) for high in (0, 1) for odd in (0, 1)]
    features += [("limit", exponent_sum, high) for exponent_sum in LIMIT_SUMS for high in (0, 1)]
    features += [("carry", 0), ("carry", 254), ("carry", "inside")]
    return features


def edge_operand(rng, exponent, zero):
    return pack(rng.getrandbits(1), exponent, 0 if zero else rng.randint(1, 0x7FFFFF))


def partner_exponent(rng, exponent):
    return rng.randint(max(1, 128 - exponent), min(254, 379 - exponent))


def split_sum(rng, exponent_sum):
    first = rng.randint(max(1, exponent_sum - 127), min(254, exponent_sum + 126))
    return first, exponent_sum + 127 - first


def edge_pair(rng, value_feature, x_feature):
    if value_feature:
        a = edge_operand(rng, value_feature[1], value_feature[2])
    else:
        a = pack(rng.getrandbits(1), partner_exponent(rng, x_feature[1]), rng.getrandbits(23))
    if x_feature:
        b = edge_operand(rng, x_feature[1], x_feature[2])
    else:
        b = pack(rng.getrandbits(1), partner_exponent(rng, value_feature[1]), rng.getrandbits(23))
    return a, b


def feature_pair(rng, feature):
    kind = feature[0]
    while True:
        if kind == "tie":
            bits_a = rng.randint(1, 23)
            bits_b = rng.randint(max(1, 21 - bits_a), min(23, 25 - bits_a))
            exponent_a, exponent_b = split_sum(rng, rng.randint(40, 210))
            a = pack(rng.getrandbits(1), exponent_a, short_fraction(rng, bits_a))
            b = pack(rng.getrandbits(1), exponent_b, short_fraction(rng, bits_b))
        elif kind == "limit":
            exponent_a, exponent_b = split_sum(rng, feature[1])
            a = pack(rng.getrandbits(1), exponent_a, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
        else:
            exponent_sum = feature[1] if feature[1] != "inside" else rng.randint(1, 253)
            exponent_a, exponent_b = split_sum(rng, exponent_sum)
            a = pack(rng.getrandbits(1), exponent_a, rng.getrandbits(23))
            # the smallest significand whose product with a rounds up to 2
            needed = -(-((1 << 47) - (1 << 22)) // significand(a))
            if needed >= 1 << 24:
                continue
            b = pack(rng.getrandbits(1), exponent_b, needed - (1 << 23))
        if feature in product_features(a, b):
            return a, b


def wide_operand(rng, exponent):
    if rng.random() < 0.03:
        return pack(rng.getrandbits(1), 0, rng.choice([0, rng.getrandbits(23)]))
    if rng.random() < 0.5:
        return pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
    return pack(rng.getrandbits(1), exponent, short_fraction(rng, rng.randint(0, 23)))


def wide_pair(rng, exponent_sum):
    low = max(1, exponent_sum - 127)
    high = min(254, exponent_sum + 126)
    edges = [exponent for exponent in EDGE_EXPONENTS if low <= exponent <= high]
    if edges and rng.random() < 0.3:
        free = rng.choice(edges)
    else:
        free = rng.randint(low, high)
    pair = [wide_operand(rng, free), wide_operand(rng, exponent_sum + 127 - free)]
    rng.shuffle(pair)
    return tuple(pair)


def wide_row(rng, length):
    # products of one row lie within a few binades, so that none of them is lost in the sum
    if rng.random() < 0.04:
        target = rng.choice([rng.randint(-30, 0), rng.randint(255, 290)])
    else:
        target = rng.randint(20, 234)
    pairs = [wide_pair(rng, target + rng.randint(-2, 2)) for _ in range(length)]
    if pairs and rng.random() < 0.03:
        index = rng.randrange(length)
        pairs[index] = (rng.choice(SPECIAL_OPERANDS), pairs[index][1])
    return pairs


def single_rows(block_lengths, base):
    ptr = [base]
    for length in block_lengths:
        ptr.append(ptr[-1] + length)
    distribution = distribute(ptr)
    places = {}
    for tile, ((_, first), (_, stop)) in enumerate(zip(distribution.starts, distribution.ends)):
        for nonzero in range(first, stop):
            places[nonzero] = (tile, (nonzero - first) % WIDE_LANES)
    return ptr, {row: places[ptr[row] - base] for row, length in enumerate(block_lengths) if length == 1}


def wide():
    rng = random.Random(1008)
    layouts = [
        (0.70, [0, 0, 2, 2, 3, 3, 4, 5, 6, 8], 0.0),
        (0.55, [0, 2, 3, 4, 5, 6, 7, 9], 0.01),
    ]
    needed = {}
    for tile in range(8):
        for lane in range(WIDE_LANES):
            features = wide_features()
            rng.shuffle(features)
            needed[(tile, lane)] = features

    blocks = []
    for single_share, other_lengths, long_share in layouts:
        lengths = []
        for _ in range(2047):
            draw = rng.random()
            if draw < single_share:
                lengths.append(1)
            elif draw < single_share + long_share:
                lengths.append(rng.randint(30, 120))
            else:
                lengths.append(rng.choice(other_lengths))
        base = rng.randint(1, 1 << 30)
        _, singles = single_rows(lengths, base)

        rows = []
        for row, length in enumerate(lengths):
            features = needed.get(singles.get(row), [])
            if not features:
                rows.append(wide_row(rng, length))
                continue
            feature = features.pop()
            if feature[0] in ("value", "x"):
                other_side = "x" if feature[0] == "value" else "value"
                partner = None
                for candidate in features:
                    if candidate[0] == other_side and 1 <= feature[1] + candidate[1] - 127 <= 252:
                        partner = candidate
                        features.remove(candidate)
                        break
                if feature[0] == "value":
                    rows.append([edge_pair(rng, feature, partner)])
                else:
                    rows.append([edge_pair(rng, partner, feature)])
            else:
                rows.append([feature_pair(rng, feature)])
        blocks.append(from_rows(rows, base, rng.getrandbits(32)))

    check_wide(blocks)
    return blocks


def check_wide(blocks):
    covered = {}
    for block in blocks:
        _, singles = single_rows([block.ptr[row + 1] - block.ptr[row] for row in range(block.rows)], block.ptr[0])
        for row, place in singles.items():
            a, b = block.operands[block.ptr[row] - block.ptr[0]]
            covered.setdefault(place, set()).update(product_features(a, b))
    for tile in range(8):
        for lane in range(WIDE_LANES):
            missing = set(wide_features()) - covered.get((tile, lane), set())
            if missing:
                raise AssertionError(f"wide block: tile {tile} lane {lane} lacks {sorted(missing, key=str)[:4]}")


def reset():
    rng = random.Random(1007)
    lengths = []
    for _ in range(400):
        lengths.append(rng.choice([0, 1, 2, 3, 3, 5, 8, 13, 21, 40]))
    first = from_lengths(rng, lengths, rng.randint(1, 1 << 30), rng.getrandbits(32))
    second = from_lengths(rng, [rng.randint(0, 16) for _ in range(150)], rng.randint(1, 1 << 30), rng.getrandbits(32))
    return [first, second]


# two lanes
# A product a x with x = 1.0 and a = k + 1 for nonzero k is exact, so a fault in the lane
# order or the beat count of a two-lane tile shows as a wrong small integer.

def small_integer(value):
    return struct.unpack(">I", struct.pack(">f", float(value)))[0]


def counting(lengths, base, first_row):
    rows = []
    nonzero = 0
    for length in lengths:
        rows.append([(small_integer(nonzero + k + 1), ONE) for k in range(length)])
        nonzero += length
    return from_rows(rows, base, first_row)


def lanes2():
    return [
        counting([1] * 48, 0, 0),
        counting([3, 5, 0, 2, 7, 1, 4] * 6, 100, 0x100),
    ]


def lanes2_random():
    rng = random.Random(1009)
    blocks = []
    for rows in (120, 40, 300, 7, 200):
        lengths = mixed_lengths(rng, rows, 0.04, (40, 250), 24)
        blocks.append(from_lengths(rng, lengths, rng.randint(1, 1 << 30), rng.getrandbits(32)))
    return blocks


CASE_BUILDERS = {
    "workload": workload,
    "random": random_blocks,
    "random_long": random_long,
    "edges": edges,
    "b2b": back_to_back,
    "fp_special": fp_special,
    "reset": reset,
    "wide": wide,
}

# cases for a bench built at another LANES, written at that LANES whatever --lanes says
LANES_CASES = {
    "lanes2": (2, lanes2),
    "lanes2_random": (2, lanes2_random),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--lanes", type=int, default=3)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    cases = [(name, arguments.lanes, builder) for name, builder in CASE_BUILDERS.items()]
    cases += [(name, lanes, builder) for name, (lanes, builder) in LANES_CASES.items()]
    for name, lanes, builder in cases:
        runs = [run_block(block, lanes) for block in builder()]
        with open(os.path.join(arguments.out, f"{name}.hex"), "w") as handle:
            handle.write(format_case(runs))
        for index, run in enumerate(runs):
            print(f"{name:13s} block {index}  R {run.block.rows:5d}  N {run.block.nnz:6d}  "
                  f"stream cycles {run.stream_cycles:5d}  nnz/cycle {run.nnz_per_cycle:6.2f}")


if __name__ == "__main__":
    main()
