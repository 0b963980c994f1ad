"""Directed corners of the datapath, the scoreboard, fetch and the crossings, as one bench run."""

import random

from assembler import assemble
from scenario import *  # noqa: F403
from vpu_model import pack_pair

LOADER, DUMPER, STORE_DUMP, FILLER = 0x80, 0xA0, 0xC0, 0xD0
MARKERS = 0x3C0


def gap_word(constant, load_units=0, slack=0):
    """CHECK_GAP limits: constant plus a number of load latencies, and the slack above."""
    return constant | ((2 << 16) if load_units else 0) | (load_units << 24) | (slack << 28)


def rand_word(rng):
    return rng.getrandbits(64)


def load(s, t, pairs):
    s.load_pairs(t, dict(pairs), LOADER)


def dump(s, t, first, count):
    s.dump_pairs(t, first, count, DUMPER)


def dump_store(s, t, first, count):
    s.dump_store(t, first, count, STORE_DUMP)


def fill(s, t, first, words):
    s.fill_store(t, first, words, FILLER)


def banks(s, t):
    return s.model.threads[t].banks


def identity_banks(s):
    """Gives every thread its reset banks back, each by a launch that halts at once."""
    s.program("| halt", 0x7C)
    for t in range(4):
        if banks(s, t) != [2 * t, 2 * t + 1]:
            s.launch(t, 0x7C, 2 * t, 2 * t + 1, expect=True)
            s.run_and_wait(t)


def booth_digit(value, j):
    """Radix-4 Booth digit j (-2 to 2) of a 14-bit coefficient."""
    bits = (value & 0x3FFF) << 1
    high, middle, low = (bits >> (2 * j + 2)) & 1, (bits >> (2 * j + 1)) & 1, (bits >> (2 * j)) & 1
    return -2 * high + middle + low


# Quantizer lanes

def top_digit(s):
    """Every quantizer lane multiplies with a top Booth digit of +2 and of -2 while bit 14 of
    its multiplicand is set, so bits 15 to 17 of the doubled multiplicand enter the top row."""
    positive = [6144 + 233 * k for k in range(8)]
    negative = [-8192 + 251 * k for k in range(8)]
    assert all(booth_digit(v, 6) == 2 for v in positive)
    assert all(booth_digit(v, 6) == -2 for v in negative)
    s.load_scaling(10, positive + negative)
    upper = [0x4000 + 0x6A3 * k for k in range(8)]
    lower = [-1 - 0x7B1 * k for k in range(8)]
    assert all((v >> 14) & 1 for v in upper + lower)
    load(s, 0, {0: pack_pair(upper), 1: pack_pair(lower)})
    text = []
    dst = 10
    for shift in (15, 14):
        for group in (20, 21):
            for src in (0, 1):
                scale = s.model.scaling_group(group)
                x = s.model.pair(0, src)
                # no lane saturates, so a wrong top row always shows
                assert all(abs(x[k] * scale[k]) >> shift < 32767 for k in range(8))
                text.append(f"quant sh={shift} g={group} dst={dst} src={src}")
                dst += 1
    text.append("| halt")
    s.program("\n".join(text), 0x00)
    s.launch(0, 0x00, *banks(s, 0), expect=True)
    s.run_and_wait(0)
    dump(s, 0, 10, dst - 10)


# Operand selects

def every_bank(s):
    """Thread 0 takes each bank in turn as its logical bank 0, with the next bank as logical
    bank 1, and reads both through both SAD units and the butterfly."""
    s.program("""
        sad u=0 n=0 off=1 ra=2 rb=3 rd=40 rdbank=0
        sad u=1 n=0 off=6 ra=5 rb=1 rd=41 rdbank=1
        sad u=0 n=0 off=4 ra=6 rb=6 rd=42 rdbank=1
        sad u=1 n=0 off=0 ra=0 rb=4 rd=43 rdbank=0
        quant sh=3 g=20 dst=44 src=7 | halt
    """, 0x00)
    for first in range(8):
        s.launch(0, 0x00, first, (first + 1) % 8, expect=True)
        s.run_and_wait(0)
        dump(s, 0, 40, 5)


def store_copies(s):
    """Thread 1 stores from bank 7 with a compute read in the same bundle, so its store reads
    copy 1, while thread 0 stores from bank 6 through copy 0 in the same cycles."""
    identity_banks(s)
    s.program("""
            | seti rd=2 imm=0x200
        wait:
            | loop step0=0 step1=0 count=24 target=wait
            | nop
            | nop
        body:
            sad u=1 n=7 off=0 ra=5 rb=0 rd=60 | st bank=0 reg=3 ra=2 imm=0 inc
            sad u=1 n=7 off=1 ra=5 rb=0 rd=60 | st bank=0 reg=4 ra=2 imm=0 inc
            sad u=1 n=7 off=2 ra=5 rb=0 rd=60 | st bank=0 reg=6 ra=2 imm=0 inc
            sad u=1 n=7 off=3 ra=5 rb=0 rd=60 | loop step0=0 step1=0 count=32 target=body
            | halt
    """, 0x20)
    s.program("""
            | seti rd=2 imm=0x280
            | nop
            | nop
            | nop
        body0:
            | st bank=0 reg=1 ra=2 imm=0 inc
            | st bank=0 reg=2 ra=2 imm=0 inc
            | st bank=0 reg=7 ra=2 imm=0 inc
            | loop step0=0 step1=0 count=32 target=body0
            | halt
    """, 0x34)
    s.launch(1, 0x20, 7, 2, expect=True)
    s.launch(0, 0x34, 6, 0, expect=True)
    s.run_and_wait(1)
    s.run_and_wait(0)
    dump_store(s, 0, 0x200, 96)
    dump_store(s, 0, 0x280, 96)


# Grants

def shared_unit(s):
    """Each pair of threads, with the other two idle, wants SAD unit 0 in every cycle, so the
    grant order meets every priority pointer with two threads ready."""
    identity_banks(s)
    for t in range(4):
        s.program(f"""
            g{t}: sad u=0 n=5 off={t + 1} ra={t} rb={2 * t} rd={12 + t} rdbank=1 | loop step0=0 step1=0 count=0 target=g{t}
                | halt
        """, 0x40 + 4 * t)
    for a in range(4):
        for b in range(a + 1, 4):
            for t in (a, b):
                s.launch(t, 0x40 + 4 * t, *banks(s, t), expect=True)
            for t in (a, b):
                s.run_and_wait(t)
            for t in (a, b):
                dump(s, t, 12 + t, 1)


# Scoreboard

def scoreboard(s):
    """A quantize into the pair that a load has just begun to write waits for the load to land,
    and a store of the same entry in the other bank does not wait at all. Markers around each
    step time it at the result port."""
    s.op("RES_MODE", 1)
    for bank in (0, 1):
        s.program(f"""
                | seti rd=3 imm={MARKERS}
                | seti rd=2 imm=0x3D0
                | nop
                | nop
                | nop
                | nop
                | send ra=3 imm=0 inc
                | ld bank={bank} reg=9 ra=2 imm=0
                quant sh=0 g={IDENTITY_GROUP} dst=9 src=8
                | send ra=3 imm=0 inc
                | nop
                | nop
                | nop
                | nop
                | send ra=3 imm=0 inc
                | ld bank={bank} reg=10 ra=2 imm=1
                | st bank={1 - bank} reg=10 ra=2 imm=2
                | send ra=3 imm=0 inc
                | halt
        """, 0x50)
        for t in range(4):
            s.drain()
            s.op("RES_MARK")
            s.launch(t, 0x50, *banks(s, t), res=True, expect=True)
            s.run_and_wait(t)
            # the landing cycle may or may not count as in flight for a write after write
            s.op("CHECK_GAP", 0, 1, gap_word(2, load_units=1, slack=1), 3000 + 10 * t + bank)
            s.op("CHECK_GAP", 2, 3, gap_word(3), 3100 + 10 * t + bank)


# Scaling commit against a quantize stream

def scaling_commit(s, rng):
    """A scaling line commit takes the memory in exactly one cycle of a quantize stream."""
    iterations = 256
    s.program(f"""
            | seti rd=3 imm={MARKERS}
            | nop
            | nop
            | nop
            | send ra=3 imm=0 inc
        q1: quant sh=0 g={IDENTITY_GROUP} dst=0 src=1 x | loop step0=0 step1=2 count={iterations % 256} target=q1
        q2: quant sh=0 g={IDENTITY_GROUP} dst=0 src=1 x | loop step0=0 step1=2 count={iterations % 256} target=q2
            | send ra=3 imm=0 inc
            | halt
    """, 0x00)
    s.drain()
    s.op("RES_MARK")
    s.launch(0, 0x00, *banks(s, 0), res=True, expect=True)
    s.load_scaling(30, [rng.randint(-8192, 8191) for _ in range(16)])
    s.run_and_wait(0)
    s.op("CHECK_GAP", 0, 1, gap_word(2 * iterations + 2), 3200)


# Fetch

def held_line(s, rng):
    """A jump to the last bundle of a line that is not held, with the next line held, fetches
    only the target line, so the next line runs from the copy the thread already holds. The
    thread waits in that line while the line is rewritten, then jumps back and runs it again."""
    fill(s, 0, MARKERS, [rand_word(rng) for _ in range(8)])
    old = """
            | seti rd=2 imm=0x3E0
            | seti rd=3 imm={markers}
            | nop
        back:
            | nop
            | recv ra=2 imm=0 inc
            | send ra=3 imm={word}
            | nop
            | loop step0=0 step1=0 count=2 target=back
            | halt
    """
    for t in range(4):
        s.program(old.format(markers=MARKERS, word=4), 0x60)
        s.launch(t, 0x60, *banks(s, t), pix=True, res=True, expect=True)
        s.feed([rand_word(rng) for _ in range(2)], release=False)
        s.run(t)
        # the bench releases the pixel words only once the thread waits in line 0x19 and the
        # line has been rewritten; the model has already run the line as it was
        new, _ = assemble(old.format(markers=MARKERS, word=5), 0x60)
        s.load_firmware({a: new[a] for a in range(0x64, 0x68)})
        s.op("PIX_RELEASE", 2)
        s.wait_halt(t)


# Core resets back to back

def double_reset(s, rng):
    """A second short core reset at each point of the first one's report round trip, and a
    launch written again while it ends in ERROR, from the start of the second reset on. The
    launch takes effect exactly once: the thread sends one word and halts once."""
    fill(s, 0, MARKERS, [rand_word(rng) for _ in range(4)])
    s.program(f"""
            | seti rd=3 imm={MARKERS}
            | nop
            | send ra=3 imm=1
            | halt
    """, 0x70)
    for step, delay in enumerate(range(6, 30)):
        s.op("CORE_PULSE", delay, 1, 150 + 263 * step % 700)
        s.op("CORE_ASSERT", 0)
        s.op("IDLE_CLK", 2)
        s.op("CORE_RELEASE", 0)
        s.op("WAIT_RST", 0)
        s.model.core_reset()
        assert s.model.launch(0, 0x70, 0, 1, False, True)
        s.op("WRITE_UNTIL", LAUNCH, launch_word(0, 0x70, 0, 1, res=True), 400)
        s.run(0)
        s.wait_halt(0)
        s.read(STATUS, s.model.status(), 0x1FF)


def case_corners():
    s = Scenario("corners")
    rng = random.Random(123)
    s.op("RES_MODE", 1)
    s.load_identity()
    top_digit(s)
    for t in range(4):
        load(s, t, {p: (rand_word(rng), rand_word(rng)) for p in range(48)})
    fill(s, 0, MARKERS, [rand_word(rng) for _ in range(24)])
    every_bank(s)
    store_copies(s)
    shared_unit(s)
    scoreboard(s)
    scaling_commit(s, rng)
    held_line(s, rng)
    double_reset(s, rng)
    return [s]
