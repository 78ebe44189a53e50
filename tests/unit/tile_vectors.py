#!/usr/bin/env python3
"""Write tile smoke-bench jobs from the reference model.

A job is one tile's share of one block. The file holds the job count, then per
job: LANES, R, N, ptr[0], FIRST_ROW, the diagonal, the end split, the expected
start row, the window, the pointer words, the beats, the expected results and
the head and carry-out pieces, one hexadecimal word a line.
"""

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import orinoco_model as model  # noqa: E402

NEG_ZERO = 0x80000000


def operand(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(110, 144) << 23) | rng.getrandbits(23)


def block_from_lengths(rng, lengths, base, first_row):
    ptr = [base]
    for length in lengths:
        ptr.append(ptr[-1] + length)
    operands = [(operand(rng), operand(rng)) for _ in range(ptr[-1] - base)]
    return model.Block(first_row, ptr, operands)


def blocks(rng):
    yield block_from_lengths(rng, [3] * 2047, 0x00012340, 0x00100000)
    yield block_from_lengths(rng, [rng.choice([0, 0, 1, 2, 3, 4, 5, 7, 9, 17]) for _ in range(300)],
                             0xFFFFE000, 0xFFFFFFF0)
    yield block_from_lengths(rng, [rng.randint(0, 60) for _ in range(40)], 0x1000, 7)
    yield block_from_lengths(rng, [0] * 5 + [2] + [0] * 5, 0x55, 0)
    yield block_from_lengths(rng, [1, 0, 0, 25, 0, 1, 1, 1, 1, 2, 2, 3], 0x2000, 0x300)
    yield block_from_lengths(rng, [], 0x10, 0x20)
    yield block_from_lengths(rng, [rng.randint(0, 6) for _ in range(2047)], 0x777, 0x123456)


def piece_words(piece):
    if piece is None:
        return [0, 1, 0]
    return [1, 1 if piece.empty else 0, NEG_ZERO if piece.empty else piece.value]


def job_words(run, tile, lanes):
    block = run.block
    ptr = block.ptr
    diagonal = run.distribution.diagonals[tile]
    start_row, start_nonzero = run.distribution.starts[tile]
    end_row, end_nonzero = run.distribution.ends[tile]
    tile_run = run.tiles[tile]

    window = ptr + [0] * (len(ptr) % 2)
    words_needed = []
    if end_row > start_row:
        words_needed = list(range((start_row + 1) // 2, end_row // 2 + 1))

    pairs = block.operands[start_nonzero:end_nonzero]
    beats = []
    for first in range(0, len(pairs), lanes):
        beat = pairs[first:first + lanes]
        beat += [(0xDEADBEEF, 0x7F800001)] * (lanes - len(beat))
        beats.append(beat)

    own, _ = run.port_results(tile)

    words = [lanes, block.rows, block.nnz, ptr[0], block.first_row, diagonal, end_row, end_nonzero, start_row]
    words += [len(window)] + window
    words += [len(words_needed)]
    for word in words_needed:
        words += [window[2 * word], window[2 * word + 1]]
    words += [len(beats)]
    for beat in beats:
        for value, x in beat:
            words += [value, x]
    words += [len(own)]
    for row, bits in own:
        words += [row, bits]
    words += piece_words(tile_run.head) + piece_words(tile_run.carry)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="job file to write")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if not args.output.resolve().is_relative_to((REPO / "build").resolve()) and \
            args.output.resolve().is_relative_to(REPO.resolve()):
        raise SystemExit("jobs belong in a build folder, not in the repository")

    rng = random.Random(args.seed)
    jobs = []
    for block in blocks(rng):
        run = model.run_block(block, args.lanes)
        for tile in range(model.TILES):
            jobs.append(job_words(run, tile, args.lanes))

    lines = [f"{len(jobs):08x}"]
    for job in jobs:
        lines += [f"{word & 0xFFFFFFFF:08x}" for word in job]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
