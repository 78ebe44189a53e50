#!/usr/bin/env python3
"""Write fp32_add and fp32_mul test vectors from the reference model.

Each output file holds the vector count, then one (a, b, expected) triple of
32-bit words per vector, one hexadecimal word a line for $readmemh.
"""

import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import orinoco_model  # noqa: E402

MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000
SIGN = 0x80000000

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    MIN_NORMAL, MIN_NORMAL | SIGN, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3FFFFFFF, 0x40000000,
    0x33800000, 0x34000000, 0x4B800000, 0x4B800001,
    MAX_FINITE, MAX_FINITE | SIGN, 0x7F000000, 0x7EFFFFFF,
    INFINITY, INFINITY | SIGN,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
]

# pairs that the arithmetic rules single out
ADD_CORNERS = [
    (0x80000000, 0x80000000),
    (0x00000000, 0x80000000),
    (0x3F800000, 0xBF800000),
    (0x00800001, 0x80800000),
    (0x00C00000, 0x80800001),
    (0x00800000, 0x807FFFFF),
    (INFINITY, INFINITY | SIGN),
    (MAX_FINITE, MAX_FINITE),
    (MAX_FINITE, 0x73000000),
    (MAX_FINITE, 0x72FFFFFF),
    (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000),
    (0x3F800000, 0x33800001),
    (0x3F800000, 0xB3800000),
    (0x3F800000, 0xB3000000),
    (0x3F800000, 0x00000001),
    (0x4B7FFFFF, 0x3F000000),
    (0x4B7FFFFE, 0x3F000000),
]

MUL_CORNERS = [
    (0x3F7FFFFF, 0x00800000),
    (0x3F800000, 0x00800000),
    (0x3F000000, 0x00800000),
    (0x3F800001, 0x00800000),
    (0x3FFFFFFF, 0x3FFFFFFF),
    (0x3F800001, 0x3F7FFFFF),
    (INFINITY, 0x00000000),
    (INFINITY, 0x00000001),
    (INFINITY | SIGN, 0x3F800000),
    (MAX_FINITE, 0x40000000),
    (MAX_FINITE, 0x3F800001),
    (0x7F000000, 0x3FFFFFFF),
    (0x1F800000, 0x1F800000),
    (0x20000000, 0x1F800000),
    (0x20000000, 0x1F7FFFFF),
]


def random_finite(rng, low=1, high=254):
    sign = rng.getrandbits(1) << 31
    return sign | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def near(rng, value):
    exponent = (value >> 23) & 0xFF
    low = max(1, exponent - 2)
    high = min(254, exponent + 2)
    return random_finite(rng, low, high)


def operand_pairs(rng, corners, count):
    pairs = list(corners)
    pairs += [(b, a) for a, b in corners]
    pairs += [(a, b) for a in SPECIAL for b in SPECIAL]
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            first = random_finite(rng)
            pairs.append((first, near(rng, first)))
        elif kind == 2:
            first = random_finite(rng)
            pairs.append((first, first ^ SIGN ^ rng.getrandbits(rng.randint(1, 8))))
        else:
            first = random_finite(rng, 1, 30)
            pairs.append((first, random_finite(rng, 90, 130)))
    return pairs


def write(path, pairs, function):
    lines = [f"{len(pairs):08x}"]
    for a, b in pairs:
        expected = function(a, b)
        if not 0 <= expected < 1 << 32:
            raise SystemExit(f"model returned {expected!r} for {a:08x}, {b:08x}")
        lines += [f"{a:08x}", f"{b:08x}", f"{expected:08x}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path, help="folder for the vector files")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    inside_repo = args.output.resolve().is_relative_to(REPO.resolve())
    inside_build = args.output.resolve().is_relative_to((REPO / "build").resolve())
    if inside_repo and not inside_build:
        raise SystemExit("vectors belong in a build folder, not in the repository")
    args.output.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    write(args.output / "fp32_add.hex", operand_pairs(rng, ADD_CORNERS, args.count), orinoco_model.fp32_add)
    write(args.output / "fp32_mul.hex", operand_pairs(rng, MUL_CORNERS, args.count), orinoco_model.fp32_mul)


if __name__ == "__main__":
    main()
