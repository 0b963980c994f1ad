"""Transforms of blocks whose butterfly sums need 17 bits, from 8-bit residuals to full-range extremes."""

import random

from scenario import *  # noqa: F403
from vpu_model import pack_pair

RESULTS = 0x20


def block_program():
    text = ["| seti rd=2 imm=0"]
    text += ["| recv ra=2 imm=0 inc"] * 16
    for r in range(8):
        text.append(f"| ld bank=0 reg={r} ra=1 imm={2 * r}")
        text.append(f"| ld bank=1 reg={r} ra=1 imm={2 * r + 1}")
    text += [f"tr1 row={r} src={r}" for r in range(8)]
    text += [f"tr2 row={r} dst={16 + r}" for r in range(8)]
    for r in range(8):
        text.append(f"| st bank=0 reg={16 + r} ra=1 imm={RESULTS + 2 * r}")
        text.append(f"| st bank=1 reg={16 + r} ra=1 imm={RESULTS + 2 * r + 1}")
    text += [f"| send ra=1 imm={RESULTS + i}" for i in range(16)]
    text.append("| halt")
    return "\n".join(text)


def block_words(block):
    words = []
    for row in block:
        words += pack_pair(row)
    return words


def flat(value):
    return [[value] * 8 for _ in range(8)]


def checkerboard(first, second):
    return [[first if (r + k) % 2 == 0 else second for k in range(8)] for r in range(8)]


def halves(left, right):
    return [[left if k < 4 else right for k in range(8)] for _ in range(8)]


def biased_block(rng, signs):
    """Rows of 8-bit values around a mean of 129 to 240 in size, with the sign of each row given."""
    block = []
    for sign in signs:
        mean = sign * rng.randint(129, 240)
        block.append([max(-255, min(255, mean + rng.randint(-15, 15))) for _ in range(8)])
    return block


def residual_blocks(rng):
    blocks = [flat(255), flat(-255), checkerboard(255, -255), halves(200, -200)]
    blocks += [biased_block(rng, [1] * 8), biased_block(rng, [-1] * 8)]
    blocks += [biased_block(rng, [rng.choice((1, -1)) for _ in range(8)]) for _ in range(2)]
    return blocks


def extreme_blocks(rng):
    """Pass 1 saturates in these; pass 2 meets its limits exactly in the flat blocks, and
    cannot pass them with 16-bit inputs."""
    blocks = [flat(32767), flat(-32768), checkerboard(32767, -32768), halves(32767, -32768)]
    blocks.append([[32767 if r % 2 else -32768 for _ in range(8)] for r in range(8)])
    blocks += [[[rng.choice((32767, -32768, rng.randint(-32768, 32767))) for _ in range(8)] for _ in range(8)]
               for _ in range(2)]
    return blocks


def case_transform_range():
    s = Scenario("transform_range")
    rng = random.Random(255)
    s.op("RES_MODE", 1)
    s.program(block_program(), 0x00)
    for block in residual_blocks(rng) + extreme_blocks(rng):
        s.launch(0, 0x00, 0, 1, pix=True, res=True, expect=True)
        s.feed(block_words(block))
        s.run_and_wait(0)
    s.read(STATUS, s.model.status())
    return [s]
