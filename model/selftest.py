"""Checks the model's transform against direct numpy computation."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vpu_model import row_transform, transform_matrix, sat16  # noqa: E402


def rounded_shift(values, add, shift):
    return np.clip((values + add) >> shift, -32768, 32767)


def model_block(x):
    """The block through TR1 rows 0 to 7 and TR2 rows 0 to 7; row k of the result is TR2 row k."""
    first = [row_transform(list(x[r]), False) for r in range(8)]
    buffer = [[first[r][j] for r in range(8)] for j in range(8)]
    return np.array([row_transform(buffer[k], True) for k in range(8)], dtype=np.int64)


def expected_block(x):
    """C X C^T, rounded and saturated after each pass, transposed as TR2 writes it."""
    c = np.array(transform_matrix(), dtype=np.int64)
    first = rounded_shift(x @ c.T, 2, 2)
    return rounded_shift(c @ first, 256, 9).T


def check_transform(rng, count, low, high):
    for _ in range(count):
        x = np.array([[rng.randint(low, high) for _ in range(8)] for _ in range(8)], dtype=np.int64)
        got = model_block(x)
        expected = expected_block(x)
        assert (got == expected).all(), (x, got, expected)


def check_extremes():
    """Flat and alternating full-range blocks, which saturate in both passes."""
    blocks = [np.full((8, 8), value, dtype=np.int64) for value in (32767, -32768)]
    blocks.append(np.array([[32767 if (r + k) % 2 else -32768 for k in range(8)] for r in range(8)],
                           dtype=np.int64))
    blocks.append(np.array([[32767 if k < 4 else -32768 for k in range(8)] for r in range(8)], dtype=np.int64))
    for x in blocks:
        assert (model_block(x) == expected_block(x)).all(), x
    return len(blocks)


def check_flat():
    """Flat blocks of +255 and -255: only TR2 row 0 value 0 is nonzero, +-32640, which
    needs 17-bit butterfly sums in pass 2."""
    for value, corner in ((255, 32640), (-255, -32640)):
        x = np.full((8, 8), value, dtype=np.int64)
        expected = np.zeros((8, 8), dtype=np.int64)
        expected[0][0] = corner
        assert (model_block(x) == expected).all(), (value, model_block(x))
        assert (expected_block(x) == expected).all(), value
    return 2


def main():
    rng = random.Random(5)
    check_transform(rng, 300, -120, 120)
    check_transform(rng, 300, -255, 255)
    check_transform(rng, 300, -32768, 32767)
    blocks = 900 + check_extremes() + check_flat()
    assert sat16(40000) == 32767 and sat16(-40000) == -32768
    print(f"model self-test: {blocks} blocks match the direct matrix computation")


if __name__ == "__main__":
    main()
