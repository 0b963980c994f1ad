"""Checks the model's transform and quantize against direct numpy computation."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vpu_model import CE, CO, row_transform, transform_matrix, sat16  # noqa: E402


def rounded_shift(values, add, shift):
    return np.clip((values + add) >> shift, -32768, 32767)


def wrap16(values):
    return ((values + 32768) & 0xFFFF) - 32768


def butterfly_rows(x):
    """Rows of x through the even/odd butterfly with 16-bit sums, then the coefficient matrices."""
    ce = np.array(CE, dtype=np.int64)
    co = np.array(CO, dtype=np.int64)
    even = wrap16(x[:, :4] + x[:, 7:3:-1])
    odd = wrap16(x[:, :4] - x[:, 7:3:-1])
    y = np.zeros_like(x)
    y[:, 0::2] = even @ ce.T
    y[:, 1::2] = odd @ co.T
    return y


def check_transform(rng, count, limit, exact_matrix):
    c = np.array(transform_matrix(), dtype=np.int64)
    for _ in range(count):
        x = np.array([[rng.randint(-limit, limit) for _ in range(8)] for _ in range(8)], dtype=np.int64)
        # pass 1 works on rows of X, pass 2 on columns of the pass-1 result
        if exact_matrix:
            first = rounded_shift(x @ c.T, 2, 2)
            expected = rounded_shift(c @ first, 256, 9)
        else:
            first = rounded_shift(butterfly_rows(x), 2, 2)
            expected = rounded_shift(butterfly_rows(first.T.copy()), 256, 9).T
        model_first = [row_transform(list(x[r]), False) for r in range(8)]
        buffer = [[model_first[r][j] for r in range(8)] for j in range(8)]
        model_second = [row_transform(buffer[k], True) for k in range(8)]
        got = np.array(model_second, dtype=np.int64).T
        assert (got == expected).all(), (x, got, expected)


def main():
    rng = random.Random(5)
    # small inputs keep every butterfly sum within 16 bits, so C X C^T holds exactly
    check_transform(rng, 300, 120, True)
    # larger inputs wrap the pass-2 butterfly sums as specified
    check_transform(rng, 300, 32767, False)
    assert sat16(40000) == 32767 and sat16(-40000) == -32768
    print("model self-test: 600 blocks match the direct matrix computation")


if __name__ == "__main__":
    main()
