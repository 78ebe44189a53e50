import filecmp
import os
import random
import struct
import subprocess
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases
from orinoco_model import (Block, check_block, fp32_add, fp32_mul, read_case, run_block, start_split,
                           FP32_NAN, FP32_NEG_ZERO, FP32_POS_ZERO)

CASES = os.path.join(REPOSITORY, "tests", "cases")
GENERATOR = os.path.join(REPOSITORY, "model", "gen_cases.py")


def to_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# arithmetic

MULTIPLY_TABLE = [
    (0x3F800000, 0x3F800000, 0x3F800000),
    (0x40400000, 0xC0000000, 0xC0C00000),
    (0x3F7FFFFF, 0x00800000, 0x00000000),
    (0xBF7FFFFF, 0x00800000, 0x80000000),
    (0x3F800000, 0x00800000, 0x00800000),
    (0x1FC00003, 0x202AAAA8, 0x00000000),
    (0x9FC00003, 0x202AAAA8, 0x80000000),
    (0x3F000000, 0x00800000, 0x00000000),
    (0x00000001, 0x3F800000, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x80000000),
    (0x00400000, 0x7F000000, 0x00000000),
    (0x3F800001, 0x3FC00000, 0x3FC00002),
    (0x3F800003, 0x3FC00000, 0x3FC00004),
    (0x3F800001, 0x3F800001, 0x3F800002),
    (0x7F000000, 0x40000000, 0x7F800000),
    (0x7F000000, 0xC0000000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800001, 0x7F800000),
    (0x1F800000, 0x1F800000, 0x00000000),
    (0x00000000, 0xBF800000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0x7F800000, 0x00000000, FP32_NAN),
    (0x80000000, 0xFF800000, FP32_NAN),
    (0x7F800000, 0x00000001, FP32_NAN),
    (0x7F800000, 0xBF800000, 0xFF800000),
    (0x7F800001, 0x3F800000, FP32_NAN),
    (0xFFC12345, 0x00000000, FP32_NAN),
]

ADD_TABLE = [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),
    (0x40490FDB, 0xC0490FDB, 0x00000000),
    (0xC0490FDB, 0x40490FDB, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x00000001, 0x80000000, 0x00000000),
    (0x00000001, 0x3F800000, 0x3F800000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x01000000, 0x80800000, 0x00800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7F800000, 0xFF800000, FP32_NAN),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7FC00000, 0xFF800000, FP32_NAN),
    (0x7F800001, 0x00000000, FP32_NAN),
    (0x3F800000, 0x80000000, 0x3F800000),
    (0x7F800000, 0x80000000, 0x7F800000),
]


@pytest.mark.parametrize("a, b, expected", MULTIPLY_TABLE)
def test_multiply_table(a, b, expected):
    assert fp32_mul(a, b) == expected
    assert fp32_mul(b, a) == expected


@pytest.mark.parametrize("a, b, expected", ADD_TABLE)
def test_add_table(a, b, expected):
    assert fp32_add(a, b) == expected
    assert fp32_add(b, a) == expected


def test_arithmetic_against_float():
    # products of two binary32 values and sums within 28 binades are exact in
    # binary64, so one conversion gives the correctly rounded result
    rng = random.Random(11)
    for _ in range(20000):
        a = (rng.getrandbits(1) << 31) | (rng.randint(70, 184) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (rng.randint(70, 184) << 23) | rng.getrandbits(23)
        assert fp32_mul(a, b) == to_bits(to_float(a) * to_float(b))
        nearby = (b & 0x807FFFFF) | (max(1, ((a >> 23) & 0xFF) - rng.randint(-28, 28)) << 23)
        total = to_float(a) + to_float(nearby)
        if total == 0.0:
            assert fp32_add(a, nearby) == FP32_POS_ZERO
        elif abs(total) >= 2.0 ** -126:
            assert fp32_add(a, nearby) == to_bits(total)


# merge path and splits

def merge_path(ptr):
    path = []
    for row in range(len(ptr) - 1):
        path.extend(("nonzero", index) for index in range(ptr[row] - ptr[0], ptr[row + 1] - ptr[0]))
        path.append(("end", row))
    return path


def random_ptr(rng, rows, longest):
    ptr = [rng.randint(0, 1 << 20)]
    for _ in range(rows):
        ptr.append(ptr[-1] + (rng.randint(0, longest) if rng.random() < 0.8 else 0))
    return ptr


def test_split_against_merge():
    rng = random.Random(12)
    for _ in range(300):
        ptr = random_ptr(rng, rng.randint(0, 40), rng.choice([1, 5, 30]))
        path = merge_path(ptr)
        for diagonal in range(len(path) + 1):
            row, nonzero, probes = start_split(ptr, diagonal)
            ends = sum(1 for kind, _ in path[:diagonal] if kind == "end")
            assert (row, nonzero) == (ends, diagonal - ends)
            assert len(probes) <= 11
            assert all(1 <= entry <= len(ptr) - 1 for entry in probes)
    assert start_split(ptr, 0)[2] == []


def test_split_probe_limit():
    ptr = [0] * 2048
    for diagonal in (1, 1023, 2046, 2047):
        row, nonzero, probes = start_split(ptr, diagonal)
        assert (row, nonzero) == (diagonal, 0)
        assert len(probes) <= 11
    row, nonzero, probes = start_split(list(range(0, 2048 * 5, 5)), 5000)
    assert len(probes) <= 11


# rows against a direct sum

TREES = {
    2: lambda q: fp32_add(q[0], q[1]),
    3: lambda q: fp32_add(fp32_add(q[0], q[1]), q[2]),
    4: lambda q: fp32_add(fp32_add(q[0], q[1]), fp32_add(q[2], q[3])),
}


def direct_results(block, lanes):
    ptr = block.ptr
    path = merge_path(ptr)
    length = len(path)
    diagonals = [tile * length // 8 for tile in range(9)]
    tile_of = [tile for tile in range(8) for _ in range(diagonals[tile], diagonals[tile + 1])]
    share_start = [sum(1 for kind, _ in path[:diagonal] if kind == "nonzero") for diagonal in diagonals]
    nonzero_tile = {index: tile_of[position] for position, (kind, index) in enumerate(path) if kind == "nonzero"}
    end_tile = {index: tile_of[position] for position, (kind, index) in enumerate(path) if kind == "end"}
    products = [fp32_mul(value, x) for value, x in block.operands]

    results = []
    for row in range(block.rows):
        total = None
        for tile in range(8):
            positions = [index - share_start[tile] for index in range(ptr[row] - ptr[0], ptr[row + 1] - ptr[0])
                         if nonzero_tile[index] == tile]
            beats = {}
            for position in positions:
                beats.setdefault(position // lanes, [FP32_NEG_ZERO] * lanes)[position % lanes] = \
                    products[share_start[tile] + position]
            segments = [TREES[lanes](beats[beat]) for beat in sorted(beats)]
            if not segments:
                continue
            slots = []
            for slot in range(4):
                chain = segments[slot::4]
                value = FP32_NEG_ZERO
                if chain:
                    value = chain[0]
                    for segment in chain[1:]:
                        value = fp32_add(value, segment)
                slots.append(value)
            piece = fp32_add(fp32_add(slots[0], slots[1]), fp32_add(slots[2], slots[3]))
            total = piece if total is None else fp32_add(total, piece)
        results.append((end_tile[row], FP32_POS_ZERO if total is None else total))
    return results


def random_block(rng, rows, longest, mixed=False):
    ptr = random_ptr(rng, rows, longest)

    def operand():
        if mixed and rng.random() < 0.2:
            return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF])
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)

    operands = [(operand(), operand()) for _ in range(ptr[-1] - ptr[0])]
    return Block(rng.getrandbits(32), ptr, operands)


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_rows_against_direct_sum(lanes):
    rng = random.Random(13 + lanes)
    for trial in range(150):
        block = random_block(rng, rng.randint(0, 30), rng.choice([2, 6, 20, 60]), mixed=trial % 3 == 0)
        assert run_block(block, lanes).results == direct_results(block, lanes)


def test_long_rows_against_direct_sum():
    rng = random.Random(17)
    for _ in range(20):
        block = random_block(rng, rng.randint(1, 12), 3)
        extra = rng.randint(100, 400)
        row = rng.randrange(block.rows)
        block.ptr = block.ptr[:row + 1] + [entry + extra for entry in block.ptr[row + 1:]]
        block.operands = block.operands + [(0x3F800000 + rng.getrandbits(20), 0x3E000000 + rng.getrandbits(22))
                                           for _ in range(extra)]
        assert run_block(block).results == direct_results(block, 3)


# directed blocks

def ones_block(lengths, base=10, first_row=7):
    ptr = [base]
    for length in lengths:
        ptr.append(ptr[-1] + length)
    return Block(first_row, ptr, [(0x3F800000, 0x3F800000)] * (ptr[-1] - base))


def test_review_example():
    run = run_block(ones_block([3, 0, 7, 1, 4]))
    distribution = run.distribution
    assert distribution.diagonals == [0, 2, 5, 7, 10, 12, 15, 17, 20]
    assert distribution.starts == [(0, 0), (0, 2), (2, 3), (2, 5), (2, 8), (2, 10), (4, 11), (4, 13)]
    assert distribution.claims == [(10, 2), (12, 1), (13, 2), (15, 3), (18, 2), (20, 1), (21, 2), (23, 2)]

    for tile in run.tiles:
        (start_row, start_nonzero), (end_row, end_nonzero) = tile.start, tile.end
        covered = sorted(position for _, first, stop in tile.segments for position in range(first, stop))
        assert covered == list(range(end_nonzero - start_nonzero))
        assert tile.steps >= 1

    assert run.results == [(1, 0x40400000), (1, 0x00000000), (5, 0x40E00000), (5, 0x3F800000), (7, 0x40800000)]
    assert run.port_results(1) == ([(8, 0x00000000)], [(7, 0x40400000)])


def test_empty_rows_take_one_step_each():
    run = run_block(ones_block([0] * 5))
    assert sum(tile.steps for tile in run.tiles) == 5
    assert run.results == [(tile, 0) for tile in (1, 3, 4, 6, 7)]


def test_empty_block():
    run = run_block(ones_block([]))
    assert run.results == []
    assert run.distribution.claims == [(10, 0)] * 8
    assert all(tile.head is None and tile.carry is None for tile in run.tiles)


def test_row_spanning_every_tile():
    run = run_block(ones_block([200]))
    assert [tile.carry is not None for tile in run.tiles] == [True] * 7 + [False]
    assert run.results == [(7, 0x43480000)]


def test_rows_of_lanes_retire_a_beat_a_step():
    run = run_block(ones_block([3] * 2047, base=0x12340))
    assert 0.9 * 24 <= run.nnz_per_cycle <= 24


def test_lanes_outside_range():
    for lanes in (1, 5):
        with pytest.raises(ValueError):
            run_block(ones_block([3]), lanes)


def test_check_block_rejects():
    good = ones_block([2, 3])
    check_block(good)
    with pytest.raises(ValueError):
        check_block(Block(0, [5, 4], []))
    with pytest.raises(ValueError):
        check_block(Block(0, [0] * 2049, []))
    with pytest.raises(ValueError):
        check_block(Block(0, [0, 1 << 29], [(0, 0)] * (1 << 29)))
    with pytest.raises(ValueError):
        check_block(Block(0, [0xFFFFFFFF, 0x100000000], [(0, 0)]))
    with pytest.raises(ValueError):
        check_block(Block(0, [0, 3], [(0, 0)]))
    with pytest.raises(ValueError):
        check_block(Block(1 << 32, [0], []))


# generated cases

def test_fp_special_rows():
    run = run_block(gen_cases.fp_special()[0])
    assert [bits for _, bits in run.results] == [expected for _, expected in gen_cases.SPECIAL_ROWS]


def generated_cases():
    cases = [(name, 3, builder) for name, builder in gen_cases.CASE_BUILDERS.items()]
    return cases + [(name, lanes, builder) for name, (lanes, builder) in gen_cases.LANES_CASES.items()]


def test_every_row_exactly_once():
    for name, lanes, builder in generated_cases():
        for block in builder():
            run = run_block(block, lanes)
            finished = [row for tile in run.tiles for row, _ in tile.own_results]
            finished += [row for _, row, _ in run.fixups]
            assert sorted(finished) == list(range(block.rows)), name
            for tile in run.tiles:
                rows = [row for row, _ in tile.own_results]
                assert rows == sorted(rows), name


def test_wide_reaches_every_lane():
    gen_cases.check_wide(gen_cases.wide())
    with pytest.raises(AssertionError):
        gen_cases.check_wide(gen_cases.random_blocks())


def test_workload_rate():
    run = run_block(gen_cases.workload()[0])
    assert run.block.rows == 2047
    assert run.block.ptr[0] != 0 and run.block.first_row != 0
    assert 0.9 * 24 <= run.nnz_per_cycle <= 24


def test_two_lane_tile_zero():
    # tile 0 of the first block takes the beats (1, 2), (3, 4) and (5, 6) and closes a row in each lane
    run = run_block(gen_cases.lanes2()[0], 2)
    assert run.distribution.claims[0] == (0, 6)
    assert run.results[:6] == [(0, to_bits(float(row + 1))) for row in range(6)]
    assert run.results == [(row // 6, to_bits(float(row + 1))) for row in range(48)]


def test_committed_cases_replay():
    for name, lanes, _ in generated_cases():
        path = os.path.join(CASES, f"{name}.hex")
        with open(path) as handle:
            assert handle.readline().strip() == f"// generated by python3 model/gen_cases.py for LANES = {lanes}, do not edit"
        blocks = read_case(path)
        assert blocks, name
        for entry in blocks:
            run = run_block(entry["block"], lanes)
            assert entry["claims"] == run.distribution.claims, name
            assert entry["results"] == run.results, name


def test_generator_deterministic(tmp_path):
    for folder in ("first", "second"):
        subprocess.run([sys.executable, GENERATOR, "--out", str(tmp_path / folder)], check=True,
                       stdout=subprocess.DEVNULL, timeout=120)
    names = [f"{name}.hex" for name, _, _ in generated_cases()]
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", tmp_path / "second", names, shallow=False)
    assert (mismatch, errors) == ([], [])
    match, mismatch, errors = filecmp.cmpfiles(tmp_path / "first", CASES, names, shallow=False)
    assert (mismatch, errors) == ([], [])


def test_read_case_rejects(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("00000001\n00000001\n00000000\nnot-a-word\n")
    with pytest.raises(ValueError):
        read_case(path)
    path.write_text("00000001\n00000002\n00000000\n00000000\n")
    with pytest.raises(ValueError):
        read_case(path)
    path.write_text("// nothing\n")
    with pytest.raises(ValueError):
        read_case(path)
