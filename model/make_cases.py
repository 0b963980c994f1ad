"""Writes the bench's scripts and expected data into tests/cases."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from assembler import assemble, bundle, compute_raw, control_raw, quant, recv, sad, send, st, tr1, tr2  # noqa: E402
from scenario import *  # noqa: E402,F403
from vpu_model import Either, MASK64, pack_pair  # noqa: E402
from corner_cases import case_corners  # noqa: E402
from ahb_cases import case_ahb_races  # noqa: E402
from fetch_cases import case_fetch_lines, case_fetch_straight, case_fetch_wait  # noqa: E402
from range_cases import case_transform_range  # noqa: E402

LOADER, DUMPER, STORE_DUMP, FILLER = 0x80, 0xA0, 0xC0, 0xD0


def rand_word(rng):
    return rng.getrandbits(64)


def rand_pair(rng, lo=-32768, hi=32767):
    return pack_pair([rng.randint(lo, hi) for _ in range(8)])


def load(s, t, pairs):
    full = dict(pairs)
    for p in range(64):
        full.setdefault(p, (None, None))
    s.load_pairs(t, full, LOADER)


def dump(s, t, first, count, with_temp=False):
    s.dump_pairs(t, first, count, DUMPER, with_temp=with_temp)


def dump_store(s, t, first, count):
    s.dump_store(t, first, count, STORE_DUMP)


def fill(s, t, first, words):
    s.fill_store(t, first, words, FILLER)


# Register map and bus protocol

def case_regs():
    s = Scenario("regs")
    rng = random.Random(11)
    s.op("RES_MODE", 2)
    s.check_id()
    s.read(STATUS, 0)
    s.read(IRQ_PENDING, 0, 0xFF)
    s.read(IRQ_ENABLE, 0, 0xFF)
    s.read_revised(IRQ_STATUS)
    s.read(LAUNCH, 0, 0x3FFFF)
    s.check_maps()
    for t in range(4):
        s.read(thread_info(t), 0, 0xFFF)

    # read-only registers ignore writes
    for address in (ID, STATUS, BANK_MAP, PORT_MAP, thread_info(0), thread_info(3)):
        s.write(address, 0xFFFFFFFF, OKAY)
    s.check_id()
    s.read(STATUS, 0)
    s.check_maps()
    s.read(thread_info(0), 0, 0xFFF)

    # write-only windows read as 0
    for address in (FIRMWARE, FIRMWARE + 0x7FC, SCALING + 0x24, SCALING + 0x7FC):
        s.read(address, 0)

    # unlisted addresses and narrow transfers end in ERROR with no effect
    def unmapped_in_revision_1(revision):
        s.write_register(IRQ_STATUS, 0x12345678)
        s.check_register(IRQ_STATUS)
    s.by_revision(unmapped_in_revision_1)
    for address in (0x0030, 0x003C, 0x0100, 0x0800, 0x0FFC, 0x1800, 0x2800, 0x3000, 0x8000, 0xFFFC):
        s.write(address, 0x12345678, ERR)
        s.op("READ_SIZE", address, 2, ERR)
    s.write(IRQ_ENABLE, 0x3C)
    for size in (0, 1):
        s.op("WRITE_SIZE", IRQ_ENABLE, 0xFF, ERR, size)
        s.op("READ_SIZE", IRQ_ENABLE, size, ERR)
        s.op("READ_SIZE", ID, size, ERR)
    s.op("WRITE_SIZE", FIRMWARE + 28, 0xFF, ERR, 1)
    s.op("WRITE_SIZE", LAUNCH, 0x0, ERR, 0)
    s.read(IRQ_ENABLE, 0x3C, 0xFF)
    s.read(STATUS, 0)

    # a transfer to another subordinate, stretched by it, is ignored
    s.op("FOREIGN", IRQ_ENABLE, 0xC3, 3)
    s.read(IRQ_ENABLE, 0x3C, 0xFF)
    s.write(IRQ_ENABLE, 0)

    # bursts are taken beat by beat
    s.op("BURST", 0x10000 | IRQ_ENABLE, 1, 0x5A, 0)
    s.read(IRQ_ENABLE, 0x5A, 0xFF)
    s.op("BURST", ID, 4, 0, 0)
    s.write(IRQ_ENABLE, 0)
    s.model.irq_enable = 0

    s.load_identity()
    # firmware line by an INCR8 burst: thread 0 sets r2 and stores
    fill(s, 0, 0x200, [0x1000 + i for i in range(8)])
    program, _ = assemble("""
        | seti rd=2 imm=0x200
        | st bank=0 reg=5 ra=2 imm=0x10
        | nop
        | halt
    """, 0x40)
    words = []
    value = 0
    for j in range(4):
        value |= program[0x40 + j] << (64 * j)
    words = [(value >> (32 * w)) & 0xFFFFFFFF for w in range(8)]
    # the burst carries words that rise by a fixed step, so program them as a plain line first
    s.write_line("firmware", 0x10, words)
    load(s, 0, {5: (0xAAAA5555CCCC3333, 0x1), 6: (2, 3)})
    s.launch(0, 0x40, 0, 1, expect=True)
    s.read(LAUNCH, launch_word(0, 0x40, 0, 1), 0x3FFFF)
    s.run_and_wait(0)
    dump_store(s, 0, 0x210, 1)

    # burst over a firmware line with words counting up from base
    base = 0x0000_0000
    s.op("BURST", 0x10000 | (FIRMWARE + 32 * 0x11), 8, base, 0x1)
    s.staging = [base + w for w in range(8)]
    s.model.write_line("firmware", 0x11, s.staging)

    # staging is shared by both windows: one word-7 write commits a scaling line from firmware words
    s.write_line("firmware", 0x12, [0x00010002, 0x00030004, 0xFFFE0005, 0x3FFF2000, 0x1, 0x2, 0x3, 0x00070008])
    staged = list(s.staging)
    staged[7] = 0x00090001
    s.write(SCALING + 32 * 7 + 28, staged[7])
    s.staging = staged
    s.model.write_line("scaling", 7, staged)
    load(s, 1, {0: rand_pair(rng, -3000, 3000), 1: rand_pair(rng)})
    s.program("""
        quant sh=0 g=14 dst=8 src=0
        quant sh=3 g=15 dst=9 src=1
        quant sh=1 g=15 dst=10 src=0 | halt
    """, 0x48)
    s.launch(1, 0x48, 2, 3, expect=True)
    s.run_and_wait(1)
    dump(s, 1, 8, 3)

    # interrupt: pending without enable keeps irq low, enable raises it, W1C clears it
    s.program("| halt", 0x50)
    s.launch(2, 0x50, 4, 5, expect=True)
    s.run(2)
    s.wait_halt(2, clear=False)
    s.op("CHECK_IRQ", 0)
    s.write(IRQ_ENABLE, 0x04)
    s.op("WAIT_IRQ", 1, 100)
    s.read(IRQ_PENDING, 0x04, 0xFF)
    s.write(IRQ_PENDING, 0x01)
    s.op("CHECK_IRQ", 1)
    s.write(IRQ_PENDING, 0x04)
    s.model.irq_pending = 0
    s.op("WAIT_IRQ", 0, 100)
    s.read(IRQ_PENDING, 0, 0xFF)
    s.write(IRQ_ENABLE, 0xF0)
    s.program("""
        | nop
        | nop
        | nop
        | nop
        compute_raw
    """.replace("compute_raw", "| halt"), 0x54)
    s.launch(3, 0x54, 6, 7, expect=True)
    s.run_and_wait(3, clear=False)
    s.op("CHECK_IRQ", 0)
    s.program("quant sh=0 g=126 dst=1 src=0\n| nop", 0x58)
    # an error halt of thread 3 sets bit 7
    s.load_firmware({0x59: bundle(0, control_raw(12))})
    s.launch(3, 0x58, 6, 7, expect=True)
    s.run(3)
    s.poll(IRQ_PENDING, 0x88, 0xFF)
    s.op("WAIT_IRQ", 1, 100)
    s.read(thread_info(3), 0x159, 0xFFF)
    s.read(STATUS, 3 << 6, 3 << 6)
    s.write(IRQ_PENDING, 0xFF)
    s.model.irq_pending = 0
    s.op("WAIT_IRQ", 0, 100)
    s.write(IRQ_ENABLE, 0)
    irq_status_register(s)

    # LAUNCH reads back the last word written, accepted or rejected; line commits leave it alone
    s.launch(2, 0x50, 4, 5, expect=True)
    s.run_and_wait(2)
    s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    s.write_line("firmware", 0x3C, [rng.getrandbits(32) for _ in range(8)])
    s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    s.load_scaling(20, [rng.randint(-8192, 8191) for _ in range(16)])
    s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    for t, start, bank, pix, res in ((3, 0xFF, 7, True, True), (2, 0xAA, 5, False, True),
                                     (1, 0x55, 2, True, False), (0, 0x00, 0, False, False)):
        s.launch(t, start, bank, bank, pix=pix, res=res, expect=False)
        s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
        s.write_line("firmware", 0x3D, [rng.getrandbits(32) for _ in range(8)])
        s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    s.launch(3, 0x50, 6, 7, expect=True)
    s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    s.run_and_wait(3)
    s.op("WRITE_SIZE", LAUNCH, 0x3FFFF, ERR, 1)
    s.write_line("scaling", 21, [rng.getrandbits(32) for _ in range(8)])
    s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
    s.read(STATUS, s.model.status())
    s.check_maps()

    # narrow writes to staging words end in ERROR and leave the staged words alone
    s.program("| nop\n| nop\n| nop\n| halt", 0xF8)
    for base in (FIRMWARE + 32 * 0x3E, SCALING + 32 * 0x3E):
        for w in range(7):
            s.op("WRITE_SIZE", base + 4 * w, rng.getrandbits(32), ERR, (0, 1, 3)[w % 3])
    s.write(FIRMWARE + 32 * 0x3E + 28, s.staging[7])
    s.launch(1, 0xF8, 2, 3, expect=True)
    s.run_and_wait(1)
    s.read(thread_info(1), 0x0FB, 0xFFF)
    s.load_identity()
    for base in (FIRMWARE + 32 * 0x3E, SCALING + 32 * 0x3E):
        for w in range(7):
            s.op("WRITE_SIZE", base + 4 * w, rng.getrandbits(32), ERR, (1, 3, 0)[w % 3])
    s.write(SCALING + 32 * IDENTITY_LINE + 28, s.staging[7])
    dump(s, 1, 8, 3)
    s.drain()
    return [s]


def irq_halts(s, origin, codes):
    """Each thread t halts with codes[t] (0, or 3 by a receive without the pixel port) and
    sets its pending bit; none is cleared."""
    s.program("| halt\n| nop\n| nop\n| nop\n| recv ra=0 imm=0x3F0", origin)
    for t, code in enumerate(codes):
        s.launch(t, origin + (4 if code else 0), *s.model.threads[t].banks, expect=True)
        s.run(t)
        assert s.model.threads[t].halt_code == code
        s.wait_halt(t, clear=False)


def irq_status_register(s):
    """IRQ_STATUS against pending bits and enables, its decode, writes and transfer sizes. A
    revision 1 bench answers every transfer to 0x1C with ERROR and no effect."""
    origin = 0x60
    for codes in ((0, 3, 0, 3), (3, 0, 3, 0)):
        s.clear_pending(0xFF)
        irq_halts(s, origin, codes)
        pending = s.model.irq_pending
        assert pending == (0xA5 if codes[0] == 0 else 0x5A)

        # each enable bit alone and some patterns, each read right after its write
        for enable in [1 << k for k in range(8)] + [0xFF, 0x00, pending ^ 0xFF, pending, 0x3C]:
            irq = s.model.irq()
            s.by_revision(lambda revision: s.pipe(IRQ_ENABLE, enable, IRQ_STATUS if revision > 1 else IRQ_PENDING,
                                                  irq=(irq, int(bool(pending & enable)))))
            s.model.irq_enable = enable
            s.op("CHECK_IRQ", s.model.irq())

        # the addresses one bit away from 0x1C keep their own meaning
        s.write_register(IRQ_ENABLE, 0x2D if codes[0] == 0 else 0x1B)
        s.read_revised(IRQ_STATUS)
        for bit in range(2, 16):
            s.read_revised(IRQ_STATUS ^ (1 << bit))
        s.read_revised(IRQ_STATUS)

        # word writes leave every register alone, even back to back with a read
        for value in (0xFFFFFFFF, 0xFF, pending, pending ^ 0xFF, 0):
            s.by_revision(lambda revision: s.pipe(IRQ_STATUS, value, IRQ_PENDING))
            s.by_revision(lambda revision: s.pipe(IRQ_STATUS, value, IRQ_ENABLE))
            s.by_revision(lambda revision: s.pipe(IRQ_STATUS, value, IRQ_STATUS))
        s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
        s.check_maps()
        for address in (ID, STATUS, BANK_MAP, PORT_MAP) + tuple(thread_info(t) for t in range(4)):
            s.write_register(address, 0xFFFFFFFF)
            s.by_revision(lambda revision: s.pipe(address, 0xFFFFFFFF, IRQ_STATUS if revision > 1 else IRQ_ENABLE))
        s.read(IRQ_PENDING, pending)

        # byte, halfword and doubleword transfers end in ERROR and leave every register alone
        for address, size in ((0x1C, 0), (0x1D, 0), (0x1E, 0), (0x1F, 0), (0x1C, 1), (0x1E, 1), (0x1C, 3)):
            s.op("READ_SIZE", address, size, ERR)
            s.write_register(address, 0xFFFFFFFF, size)
        s.read(IRQ_PENDING, pending)
        s.read_revised(IRQ_ENABLE)
        s.read_revised(IRQ_STATUS)

        # a clear read right after its write, bit by bit; irq falls with the last enabled bit
        s.write_register(IRQ_ENABLE, 0xFF)
        s.op("WAIT_IRQ", 1, 10)
        for bit in range(8):
            if pending & (1 << bit):
                irq_after = int(bool(s.model.irq_pending & ~(1 << bit)))
                s.by_revision(lambda revision: s.pipe(IRQ_PENDING, 1 << bit,
                                                      IRQ_STATUS if revision > 1 else IRQ_PENDING,
                                                      irq=(1, irq_after)))
        s.read_revised(IRQ_STATUS)
        s.write_register(IRQ_ENABLE, 0)

    # the interface's example: thread 2 halts, the bit is cleared, then an error halt of
    # thread 1 sets a masked bit
    s.write_register(IRQ_ENABLE, 0x0F)
    s.launch(2, origin, *s.model.threads[2].banks, expect=True)
    s.run(2)
    s.wait_halt(2, clear=False)
    s.read_revised(IRQ_STATUS)
    s.op("CHECK_IRQ", 1)
    s.by_revision(lambda revision: s.pipe(IRQ_PENDING, 0x04, IRQ_STATUS if revision > 1 else IRQ_PENDING,
                                          irq=(1, 0)))
    s.model.irq_pending = 0
    s.launch(1, origin + 4, *s.model.threads[1].banks, expect=True)
    s.run(1)
    s.wait_halt(1, clear=False)
    assert s.model.irq_pending == 0x20
    s.read_revised(IRQ_STATUS)
    s.op("CHECK_IRQ", 0)
    s.op("IDLE_HCLK", 4)
    s.op("CHECK_IRQ", 0)
    s.clear_pending(0xFF)
    s.write_register(IRQ_ENABLE, 0)
    s.read_revised(IRQ_STATUS)


# Every bundle class, every error code, latencies

def case_ops():
    s = Scenario("ops")
    rng = random.Random(22)
    s.op("RES_MODE", 3)
    s.load_identity()

    # scalar, loop, jump and store ops
    fill(s, 0, 0x000, [rand_word(rng) for _ in range(0x50)])
    fill(s, 0, 0x2F0, [rand_word(rng) for _ in range(0x30)])
    s.program("""
            | seti rd=0 imm=0xFFFF
            | addi rd=0 imm=3
            | seti rd=1 imm=0x3FE
            | seti rd=2 imm=0x10
            | ld bank=0 reg=1 ra=2 imm=0 inc
            | ld bank=1 reg=1 ra=2 imm=0x3FF
            | ld bank=0 reg=2 ra=1 imm=5
            | ld bank=1 reg=2 ra=0 imm=0x20
            | st bank=0 reg=1 ra=1 imm=0x42
            | st bank=1 reg=2 ra=2 imm=0x30 inc
            | st bank=0 reg=2 ra=2 imm=0x30
            | seti rd=3 imm=0x48
            | seti rd=0 imm=0
            | addi rd=1 imm=0xFFFF
            | nop
            | nop
        one:
            | st bank=0 reg=1 ra=3 imm=0 inc
            | loop step0=-1 step1=2 count=3 target=one
            | st bank=1 reg=1 ra=0 imm=0x50
            | st bank=1 reg=2 ra=1 imm=0x48
            | jmp target=far
            | st bank=0 reg=1 ra=3 imm=0x20
            | halt
        @0x30
        far:
            | st bank=0 reg=2 ra=3 imm=0
            | seti rd=0 imm=0
        two:
            | loop step0=1 step1=0 count=0 target=two
            | st bank=0 reg=1 ra=0 imm=0x1F0
            | loop step0=0 step1=-8 count=2 target=back
            | halt
        @0x40
        back:
            | st bank=1 reg=1 ra=1 imm=0x300
            | jmp target=0x34
    """, 0)
    s.launch(0, 0, 0, 1, expect=True)
    s.run_and_wait(0)
    dump_store(s, 0, 0x40, 16)
    dump_store(s, 0, 0x2F0, 0x30)

    # SAD, both units, every window offset, X-relative operands and the rb+1 wrap
    pairs = {p: (rand_word(rng), rand_word(rng)) for p in range(0, 63)}
    pairs[63] = (rand_word(rng), rand_word(rng))
    load(s, 1, pairs)
    s.program("""
            sad u=0 n=0 off=3 ra=1 rb=2 rd=50
            sad u=1 n=1 off=0 ra=2 rb=4 rd=51 rdbank=1
            sad u=0 n=2 off=1 ra=4 rb=63 rd=52
            sad u=1 n=1 off=7 ra=3 rb=6 rd=51 rdbank=1
            sad u=0 n=2 off=2 ra=5 rb=62 rd=52
            sad u=0 n=2 off=4 ra=6 rb=8 rd=52
            sad u=0 n=2 off=5 ra=7 rb=9 rd=52 | seti rd=0 imm=10
            sad u=1 n=0 off=6 ra=8 rb=10 rd=49 | seti rd=1 imm=20
            sad u=0 n=0 off=2 ra=1 rb=2 rd=53 rdbank=1 x
            sad u=0 n=0 off=2 ra=60 rb=50 rd=54 x | seti rd=0 imm=0
            | seti rd=1 imm=16
            | nop
        all:
            sad u=1 n=5 off=6 ra=0 rb=0 rd=55 x | loop step0=1 step1=1 count=32 target=all
            sad u=0 n=3 off=1 ra=0 rb=1 rd=56 | seti rd=0 imm=40
            sad u=0 n=3 off=1 ra=1 rb=2 rd=56 x | seti rd=1 imm=0x3F
            sad u=0 n=3 off=1 ra=2 rb=3 rd=56 x
            sad u=0 n=3 off=1 ra=3 rb=4 rd=56 x
            sad u=0 n=3 off=1 ra=4 rb=5 rd=56 x
            sad u=0 n=3 off=1 ra=5 rb=6 rd=56 x
            sad u=0 n=3 off=1 ra=6 rb=7 rd=56 x
            sad u=0 n=3 off=0 ra=7 rb=8 rd=56 x | halt
    """, 0)
    s.launch(1, 0, 2, 3, expect=True)
    s.run_and_wait(1)
    dump(s, 1, 49, 8)

    # QUANT against signed scaling entries, every shift class and saturation
    s.load_scaling(5, [1, -1, 8191, -8192, 0, 3, -7, 100, 2, -2, 4000, -4000, 5, 17, -1, 8191])
    s.load_scaling(6, [rng.randint(-8192, 8191) for _ in range(16)])
    extremes = pack_pair([32767, -32768, 32767, -32768, 1, -1, 0, 12345])
    pairs = {p: rand_pair(rng) for p in range(0, 12)}
    pairs[3] = extremes
    pairs[4] = rand_pair(rng, -40, 40)
    load(s, 2, pairs)
    s.program("""
            quant sh=0 g=10 dst=20 src=3
            quant sh=1 g=11 dst=21 src=3
            quant sh=15 g=10 dst=22 src=3
            quant sh=4 g=12 dst=23 src=4
            quant sh=9 g=13 dst=24 src=0 | seti rd=0 imm=5
            quant sh=2 g=11 dst=25 src=4 | seti rd=1 imm=10
            quant sh=3 g=12 dst=16 src=1 x
            quant sh=0 g=10 dst=20 src=20 | halt
    """, 0)
    s.launch(2, 0, 4, 5, expect=True)
    s.run_and_wait(2)
    dump(s, 2, 16, 10)

    # two-pass transform: plain block, block with 17-bit butterfly sums, X-relative block
    pairs = {p: rand_pair(rng, -256, 255) for p in range(0, 8)}
    for p in range(8, 16):
        pairs[p] = pack_pair([32767 if (p + k) % 3 else -32768 for k in range(8)])
    for p in range(32, 40):
        pairs[p] = rand_pair(rng, -2048, 2047)
    load(s, 3, pairs)
    text = []
    for r in range(8):
        text.append(f"tr1 row={r} src={r}")
    for r in range(8):
        text.append(f"tr2 row={r} dst={16 + r}")
    for r in range(8):
        text.append(f"tr1 row={r} src={8 + r}")
    for r in range(8):
        text.append(f"tr2 row={r} dst={24 + r}")
    text.append("| seti rd=0 imm=32")
    text.append("| seti rd=1 imm=40")
    text.append("| nop")
    text.append("| nop")
    s.program("\n".join(text) + """
        rows:
            tr1 row=0 src=0 x | loop step0=1 step1=0 count=8 target=rows
            | nop
            | nop
            | nop
        cols:
            tr2 row=0 dst=0 x | loop step0=0 step1=1 count=8 target=cols
            | halt
    """, 0)
    s.launch(3, 0, 6, 7, expect=True)
    s.run_and_wait(3)
    dump(s, 3, 16, 16)
    dump(s, 3, 40, 8)

    # RECV and SEND, HALT with a compute slot
    s.program("""
            | seti rd=2 imm=0x100
            | seti rd=3 imm=0x100
            | recv ra=2 imm=0 inc
            | recv ra=2 imm=0 inc
            | recv ra=2 imm=0 inc
            | send ra=3 imm=0 inc
            | send ra=3 imm=0 inc
            | recv ra=2 imm=0 inc
            | send ra=3 imm=0 inc
            | send ra=3 imm=0 inc
            quant sh=2 g=10 dst=30 src=3 | halt
    """, 0)
    s.launch(2, 0, 4, 5, pix=True, res=True, expect=True)
    s.feed([rand_word(rng) for _ in range(4)])
    s.run_and_wait(2)
    dump(s, 2, 30, 1)

    # every error code, the lowest reported when several apply, and no effect of the illegal bundle
    fill(s, 0, 0x1F0, [rand_word(rng) for _ in range(16)])
    cases = [
        (bundle(compute_raw(5), 0x7000_0000 | (0x3F << 16) | 0x1F0), False, False),
        (bundle(compute_raw(15, 0x123), 0), False, False),
        (bundle(0, control_raw(10)), False, False),
        (bundle(0, control_raw(15, 0xFFF)), False, False),
        (bundle(compute_raw(7), send(0, 0x1F1)), False, False),
        (bundle(tr1(5, 0), control_raw(12)), False, False),
        (bundle(sad(0, 0, 0, 1, 4, 9), st(1, 7, 0, 0x1F2)), False, False),
        (bundle(sad(1, 0, 0, 1, 4, 9), st(0, 7, 0, 0x1F2)), True, True),
        (bundle(0, recv(0, 0x1F3)), False, True),
        (bundle(0, send(0, 0x1F4)), True, False),
        (bundle(tr1(3, 0), recv(0, 0x1F5)), False, False),
        (bundle(tr2(0, 9), send(0, 0x1F6)), False, False),
        (bundle(tr1(3, 0), 0), False, False),
        (bundle(tr2(0, 9), 0), False, False),
    ]
    load(s, 0, {p: rand_pair(rng) for p in range(0, 12)})
    for index, (word, pix, res) in enumerate(cases):
        origin = 0x60 + 4 * (index % 4)
        s.load_firmware({origin: bundle(quant(1, 10, 40 + index % 8, 2), 0), origin + 1: word,
                         origin + 2: bundle(0, 0x1000_0000)})
        s.launch(0, origin, 0, 1, pix=pix, res=res, expect=True)
        s.run_and_wait(0)
    # a consumed block leaves no buffer for TR2; an error frees the buffers of a half-done block
    s.program("\n".join([f"tr1 row={r} src={r}" for r in range(8)] + [f"tr2 row={r} dst={16 + r}" for r in range(8)])
              + "\ntr2 row=0 dst=30", 0)
    s.launch(0, 0, 0, 1, expect=True)
    s.run_and_wait(0)
    s.load_firmware({a: bundle(tr1(a, a), 0) for a in range(8)} | {8: bundle(0, control_raw(11))})
    s.launch(0, 0, 0, 1, expect=True)
    s.run_and_wait(0)
    s.program("\n".join([f"tr1 row={r} src={r + 8}" for r in range(8)] + [f"tr2 row={r} dst={32 + r}" for r in range(8)])
              + "\n| halt", 0)
    s.launch(1, 0, 2, 3, expect=True)
    s.run_and_wait(1)
    dump(s, 0, 40, 8)
    dump(s, 1, 32, 8)
    dump_store(s, 0, 0x1F0, 16)

    # R12: an error right after a butterfly bundle, then its banks go to another thread by launch
    s.program(s.dumper_text(41, 2), DUMPER)
    s.program("""
            quant sh=0 g=11 dst=41 src=3
            tr1 row=0 src=4
            quant sh=3 g=10 dst=42 src=3
            tr1 row=1 src=6
            | halt
    """, 0x20)
    s.load_firmware({0x23: bundle(0, control_raw(13))})
    s.launch(0, 0x20, 0, 1, expect=True)
    s.run(0)
    s.poll(IRQ_PENDING, 0x10, 0x10)
    s.launch(2, DUMPER, 0, 1, res=True, expect=True)
    s.run_and_wait(2)
    s.read(thread_info(0), 0x123, 0xFFF)
    s.clear_pending(0x10)
    s.check_maps()
    s.drain()

    quant_corners(s)
    probes(s, rng)
    return [s]


# Quantizer corners: every lane meets multiplicands with bit 14 set and scaling entries
# whose Booth digits are +-2, the top digit included, at shifts that keep the result unsaturated
QUANT_X = [-32768, 32767, 16384, -16384, -1, -2, 0x4AAA, 0x7FFE, 0x5555, 0x6AAA, -0x2AAB, -0x5556, 1, 0, 0x4001,
           -0x3334]
QUANT_S = [-6554, 8190, -8190, 8191, -8192, 6144, -6145, 7000, -7000, 2, -2, -5462, 5461, -6144, 1, 0x0666]
QUANT_SHIFTS = [15, 14, 13, 15, 12, 15, 1, 15]


def quant_corners(s):
    for line in range(40, 48):
        entries = []
        for half in range(2):
            group = 2 * (line - 40) + half
            entries += [QUANT_S[(k + group) % 16] for k in range(8)]
        s.load_scaling(line, entries)
    pairs = {p: pack_pair([QUANT_X[(k + 3 * p) % 16] for k in range(8)]) for p in range(16)}
    load(s, 2, pairs)
    for first in (0, 8):
        text = []
        for group in range(first, first + 8):
            for p in range(4):
                pair = (4 * (group % 4) + p) % 16
                shift = QUANT_SHIFTS[(group + p) % 8]
                text.append(f"quant sh={shift} g={80 + group} dst={16 + 4 * (group - first) + p} src={pair}")
        text.append("| halt")
        s.program("\n".join(text), 0x00)
        s.launch(2, 0x00, *s.model.threads[2].banks, expect=True)
        s.run_and_wait(2)
        dump(s, 2, 16, 32)


def probes(s, rng):
    """Unit latencies seen at the result port: a marker word, the op, a store that waits for
    its result and a send of the stored word. The gap between the two words is the latency + 3."""
    s.op("RES_MODE", 1)
    fill(s, 0, 0x3C0, [rand_word(rng) for _ in range(16)])
    load(s, 0, {p: rand_pair(rng, -1000, 1000) for p in range(0, 12)})
    pad = "\n".join(["| nop"] * 6)
    text = f"""
            | seti rd=3 imm=0x3C0
            | seti rd=2 imm=0x3D0
            {pad}
            | send ra=3 imm=0 inc
            sad u=1 n=0 off=5 ra=1 rb=2 rd=40
            | st bank=0 reg=40 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
            {pad}
            | send ra=3 imm=0 inc
            | ld bank=1 reg=41 ra=3 imm=5
            | st bank=1 reg=41 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
            {pad}
            | send ra=3 imm=0 inc
            quant sh=2 g=10 dst=42 src=3
            | st bank=1 reg=42 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
    """
    text += "\n".join(f"tr1 row={r} src={r}" for r in range(8)) + f"""
            {pad}
            {pad}
            | send ra=3 imm=0 inc
            tr2 row=0 dst=43
            | st bank=0 reg=43 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
            {pad}
    """
    text += "\n".join(f"tr2 row={r} dst={43 + r}" for r in range(1, 8))
    text += "\n" + "\n".join(f"tr1 row={r} src={r + 4}" for r in range(7)) + f"""
            {pad}
            {pad}
            | send ra=3 imm=0 inc
            tr1 row=7 src=11
            tr2 row=0 dst=50
            | st bank=1 reg=50 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
    """
    text += "\n".join(f"tr2 row={r} dst={50 + r}" for r in range(1, 8)) + "\n| halt"
    s.drain()
    s.op("RES_MARK")
    s.program(text, 0)
    s.launch(0, 0, 0, 1, res=True, expect=True)
    s.run_and_wait(0)
    s.drain()
    s.op("CHECK_GAP", 0, 1, 3 | (1 << 16) | (1 << 24), 1)
    s.op("CHECK_GAP", 2, 3, 3 | (2 << 16) | (1 << 24), 2)
    s.op("CHECK_GAP", 4, 5, 3 | (3 << 16) | (1 << 24) | (1 << 21), 3)
    s.op("CHECK_GAP", 6, 7, 3 | (3 << 16) | (1 << 24) | (1 << 21), 4)
    s.op("CHECK_GAP", 8, 9, 3 | (3 << 16) | (2 << 24) | (1 << 28), 5)
    dump(s, 0, 43, 15)


# Launch checks, bank exchanges and port ownership

def tag_banks(s, rng):
    """Gives every bank distinct known contents: each thread loads its two banks."""
    for t in range(4):
        thread = s.model.threads[t]
        load(s, t, {p: ((0x100 * thread.banks[0] + p) | (rng.getrandbits(40) << 16),
                        (0x100 * thread.banks[1] + p) | (rng.getrandbits(40) << 16)) for p in range(8)})


def quick_halt(s, origin=0x70):
    s.program("| halt", origin)
    return origin


def case_exchange():
    s = Scenario("exchange")
    rng = random.Random(33)
    s.op("RES_MODE", 2)
    s.load_identity()
    tag_banks(s, rng)
    halt_at = quick_halt(s)
    s.program("""
        wait:
            | recv ra=0 imm=0x3F0
            | halt
    """, 0x74)

    # thread 0 runs, waiting for a pixel word, with banks (0, 1) and the pixel port
    s.launch(0, 0x74, 0, 1, pix=True, expect=True)
    s.run(0)
    s.poll(STATUS, 1, 3)
    s.check_maps()
    s.read(LAUNCH, launch_word(0, 0x74, 0, 1, pix=True), 0x3FFFF)

    # each of the five checks rejects, and a rejected launch changes nothing
    s.launch(0, halt_at, 0, 1, expect=False)              # thread running
    s.launch(1, halt_at, 3, 3, expect=False)              # same bank twice
    s.launch(1, halt_at, 2, 0, expect=False)              # bank of a running thread
    s.launch(1, halt_at, 1, 3, expect=False)
    s.launch(1, halt_at, 2, 3, pix=True, expect=False)    # port of a running thread
    s.launch(1, halt_at, 2, 3, pix=True, res=True, expect=False)
    s.read(STATUS, s.model.status())
    s.check_maps()
    s.op("CORE_ASSERT", 100)
    s.idle(6)
    s.read(STATUS, 0x100, 0x100)
    s.write(LAUNCH, launch_word(2, halt_at, 4, 5), ERR)   # core in reset
    s.write(FIRMWARE + 28, 0, ERR)
    s.write(SCALING + 28, 0, ERR)
    s.op("CORE_RELEASE", 50)
    s.flush_pixels()
    s.model.core_reset()
    s.poll(STATUS, 0, 0x1FF)
    s.check_maps()
    s.read(thread_info(2), s.model.thread_info[2], 0xFFF)

    # the example: thread 0 (0, 1), thread 1 (2, 3), both halted; thread 0 takes (3, 0)
    s.launch(0, halt_at, 0, 1, expect=True)
    s.run_and_wait(0)
    s.launch(1, halt_at, 2, 3, expect=True)
    s.run_and_wait(1)
    s.launch(0, halt_at, 3, 0, expect=True)
    s.run_and_wait(0)
    s.check_maps()
    assert s.model.threads[1].banks == [2, 1] and s.model.threads[0].banks == [3, 0]
    dump(s, 0, 0, 8)
    dump(s, 1, 0, 8)

    # the second example from the same start: (2, 3) for thread 0
    s.launch(1, halt_at, 2, 3, expect=True)
    s.run_and_wait(1)
    s.launch(0, halt_at, 0, 1, expect=True)
    s.run_and_wait(0)
    s.check_maps()
    s.launch(0, halt_at, 2, 3, expect=True)
    s.run_and_wait(0)
    assert s.model.threads[1].banks == [0, 1]
    s.check_maps()
    dump(s, 1, 0, 8)

    # double exchange: both banks from two other threads
    s.launch(2, halt_at, 4, 5, expect=True)
    s.run_and_wait(2)
    s.launch(0, halt_at, 5, 1, expect=True)
    s.run_and_wait(0)
    s.check_maps()
    s.launch(3, halt_at, 7, 2, expect=True)
    s.run_and_wait(3)
    s.check_maps()
    dump(s, 3, 0, 8)
    dump(s, 2, 0, 8)

    # own slots swapped
    own = s.model.threads[2].banks
    s.launch(2, halt_at, own[1], own[0], expect=True)
    s.run_and_wait(2)
    s.check_maps()
    dump(s, 2, 0, 8)

    # exchange with a thread that is idle since reset
    s.op("CORE_ASSERT", 100)
    s.idle(6)
    s.op("CORE_RELEASE", 50)
    s.model.core_reset()
    s.poll(STATUS, 0, 0x1FF)
    s.check_maps()
    s.launch(1, halt_at, 6, 2, expect=True)
    s.run_and_wait(1)
    s.check_maps()
    dump(s, 3, 0, 8)
    dump(s, 1, 0, 8)

    # an owner that has halted gives up its banks and ports to a launch
    s.launch(0, 0x74, s.model.threads[0].banks[0], s.model.threads[0].banks[1], pix=True, res=True, expect=True)
    s.feed([rand_word(rng)])
    s.run_and_wait(0)
    s.check_maps()
    s.launch(2, halt_at, s.model.threads[0].banks[1], s.model.threads[2].banks[1], pix=True, expect=True)
    s.run_and_wait(2)
    s.check_maps()

    # each launch sets the ports afresh: a relaunch without the port drops it, and a receive is error 3
    s.launch(2, 0x74, *s.model.threads[2].banks, expect=True)
    s.run_and_wait(2)
    s.read(PORT_MAP, s.model.port_map())
    assert s.model.pix_owner is None
    s.read(thread_info(2), 0x374, 0xFFF)
    s.launch(3, 0x74, *s.model.threads[3].banks, pix=True, expect=True)
    s.feed([rand_word(rng)])
    s.run_and_wait(3)
    s.check_maps()

    # R5: two threads streaming at once, the result port handed over by launch
    s.fill_store(1, 0x240, [rand_word(rng) for _ in range(32)], FILLER)
    s.program("""
            | seti rd=3 imm=0x240
            | nop
            | nop
            | nop
        out:
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=16 target=out
            | halt
    """, 0x10)
    s.program("""
            | seti rd=2 imm=0x280
            | nop
            | nop
            | nop
        take:
            | recv ra=2 imm=0 inc
            | loop step0=0 step1=0 count=24 target=take
            | halt
    """, 0x20)
    s.launch(0, 0x10, *s.model.threads[0].banks, res=True, expect=True)
    s.launch(1, 0x20, *s.model.threads[1].banks, pix=True, expect=True)
    s.launch(2, 0x10, *s.model.threads[2].banks, res=True, expect=None)
    s.feed([rand_word(rng) for _ in range(24)])
    s.run_and_wait(0)
    s.run_and_wait(1)
    s.program("""
            | seti rd=3 imm=0x250
            | nop
            | nop
            | nop
        out:
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=16 target=out
            | halt
    """, 0x10)
    s.launch(2, 0x10, *s.model.threads[2].banks, res=True, expect=True)
    s.run_and_wait(2)
    s.check_maps()
    dump_store(s, 2, 0x280, 24)
    return [s]


# Core reset

def case_core_reset():
    s = Scenario("core_reset")
    rng = random.Random(44)
    s.op("RES_MODE", 2)
    s.op("PIX_MODE", 1)
    s.load_identity()
    tag_banks(s, rng)
    old_store = [rand_word(rng) for _ in range(128)]
    fill(s, 0, 0x100, old_store[:64])
    fill(s, 0, 0x140, old_store[64:])
    fill(s, 0, 0x200, [rand_word(rng) for _ in range(128)])
    fill(s, 0, 0x280, [rand_word(rng) for _ in range(128)])

    # thread 2 halts and keeps its pending bit across the reset
    s.program("quant sh=0 g=126 dst=20 src=1 | halt", 0x70)
    s.launch(2, 0x70, 4, 5, expect=True)
    s.run_and_wait(2, clear=False)

    # thread 0 receives, thread 1 sends, thread 3 stores and loads, all for longer than the test waits
    s.program("""
            | seti rd=2 imm=0x100
            | nop
            | nop
            | nop
        take:
            | recv ra=2 imm=0 inc
            | loop step0=0 step1=0 count=0 target=take
            | halt
    """, 0x00)
    s.program("""
            | seti rd=3 imm=0x200
            | nop
            | nop
            | nop
        out:
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=0 target=out
            | halt
    """, 0x10)
    s.program("""
            | seti rd=2 imm=0x140
            | seti rd=1 imm=0x200
            | nop
            | nop
        busy:
            | ld bank=1 reg=10 ra=1 imm=5
            | st bank=0 reg=3 ra=2 imm=0 inc
            | ld bank=1 reg=11 ra=1 imm=6
            | loop step0=0 step1=0 count=0 target=busy
            | halt
    """, 0x20)
    s.launch(0, 0x00, 0, 1, pix=True, expect=True)
    s.launch(1, 0x10, 2, 3, res=True, expect=True)
    s.launch(3, 0x20, 6, 7, expect=True)
    incoming = [rand_word(rng) for _ in range(40)]
    s.feed(incoming)
    # thread 1 sends store words 0x200 on; a prefix of them comes out before the reset
    for i in range(256):
        s.expect_result(s.model.store[0x200 + i])
    s.idle(30)
    s.op("CORE_ASSERT", 137)
    s.idle(8)
    s.read(STATUS, 0x100, 0x100)
    s.write(LAUNCH, launch_word(2, 0x70, 4, 5), ERR)
    s.read(IRQ_PENDING, 0x04, 0xFF)
    s.op("CORE_RELEASE", 211)
    s.poll(STATUS, 0, 0x1FF)
    s.model.core_reset()
    s.flush_results()
    s.flush_pixels()
    s.check_maps()
    s.read(IRQ_PENDING, 0x04, 0xFF)
    s.read(thread_info(2), s.model.thread_info[2], 0xFFF)
    s.clear_pending(0x04)

    # what the reset caught in flight either completed or left the old value
    for i in range(40):
        s.model.store[0x100 + i] = Either(incoming[i], old_store[i])
    stored = s.model.banks[6][3]
    for i in range(64):
        s.model.store[0x140 + i] = Either(stored, old_store[64 + i])
    loaded = (s.model.store[0x205], s.model.store[0x206])
    s.model.banks[7][10] = Either(loaded[0], s.model.banks[7][10])
    s.model.banks[7][11] = Either(loaded[1], s.model.banks[7][11])
    s.op("RES_MODE", 3)
    dump_store(s, 1, 0x100, 128)
    dump(s, 3, 0, 12)
    dump(s, 0, 0, 8)
    dump(s, 2, 20, 1)

    # pixel words wait at the port through a reset and are taken right after it
    s.op("CORE_ASSERT", 50)
    s.idle(4)
    s.flush_pixels()
    s.model.core_reset()
    fresh = [rand_word(rng) for _ in range(6)]
    s.op("PIX_MODE", 0)
    s.feed(fresh)
    s.idle(4)
    s.op("CORE_RELEASE", 10)
    s.write(LAUNCH, launch_word(0, 0x30, 0, 1, pix=True, res=True), ERR)
    s.poll(STATUS, 0, 0x1FF)
    s.program("""
            | seti rd=2 imm=0x180
            | seti rd=3 imm=0x180
            | nop
            | nop
        echo:
            | recv ra=2 imm=0 inc
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=6 target=echo
            | halt
    """, 0x30)
    s.launch(0, 0x30, 0, 1, pix=True, res=True, expect=True)
    s.run_and_wait(0)

    # R7: a short core reset at each phase of a waiting launch; the launch ends either way and never
    # runs after the reset (the thread would halt and set a pending bit)
    s.program("""
        spin:
            | loop step0=0 step1=0 count=0 target=spin
            | loop step0=0 step1=0 count=0 target=spin
            | halt
    """, 0x40)
    for step, offset in enumerate(range(0, 26, 2)):
        s.op("CORE_PULSE", offset, 5, 97 * step % 800)
        s.op("WRITE_ASYNC", LAUNCH, launch_word(1, 0x40, 2, 3))
        s.op("WAIT_ASYNC", 5)
        s.poll(STATUS, 0, 0x1FF)
        s.op("IDLE_CLK", 300)
        s.read(IRQ_PENDING, 0, 0xFF)
        s.read(STATUS, 0, 0x1FF)
    s.model.core_reset()

    # after all that, an ordinary launch still works
    s.launch(1, 0x70, 2, 3, expect=True)
    s.run_and_wait(1)
    s.check_maps()

    # a core reset while a thread streams through three lines, then a relaunch: in other lines,
    # or at the same start after those lines were rewritten. Either way the thread must run the
    # lines as they are now; a line kept from before the reset loops or ends in error 1
    spinner = "spin: " + "\n".join(["| addi rd=0 imm=1"] * 11) + "\n| jmp target=spin"
    rewritten = "\n".join(["| nop"] * 6) + "\n| halt\n" + "\n".join(["| jmp target=0x60"] * 5)
    illegal = bundle(0, control_raw(12))
    s.load_firmware({0x60: illegal, 0x61: illegal, 0x62: 0, 0x63: 0, 0x64: 0, 0x65: bundle(0, 0x1000_0000),
                     0x66: illegal, 0x67: illegal} | {a: illegal for a in range(0x68, 0x6C)})
    for t in range(4):
        for phase in range(8):
            same = phase % 2 == 1
            s.program(spinner, 0x50)
            s.launch(t, 0x50, 2 * t, 2 * t + 1, expect=True)
            s.idle(2 + phase)
            s.op("CORE_ASSERT", (173 * (8 * t + phase)) % 889)
            s.idle(6)
            s.op("CORE_RELEASE", 0)
            s.model.core_reset()
            s.poll(STATUS, 0, 0x1FF)
            s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
            if same:
                s.program(rewritten, 0x50)
            start, halt_at = (0x50, 0x56) if same else (0x62, 0x65)
            s.launch(t, start, 2 * t, 2 * t + 1, expect=True)
            s.run(t)
            s.poll(IRQ_PENDING, 1 << t, 0xFF, tries=300)
            s.read(thread_info(t), halt_at, 0xFFF)
            s.read(STATUS, 2 << (2 * t), 0x1FF)
            s.clear_pending(1 << t)
    s.check_maps()

    # a launch or a line commit written just after rst_n falls ends in ERROR and never takes effect
    s.program("| nop\n| nop\n| nop\n| halt", 0x7C)
    for k in range(6):
        s.op("CORE_ASSERT", (211 * k) % 889)
        s.idle(k // 2)
        if k % 2 == 0:
            s.write(LAUNCH, launch_word(1, 0x70, 2, 3), ERR)
        else:
            s.write(FIRMWARE + 32 * 0x1F + 28, 0xF000_0000, ERR)
            s.staging[7] = None
        s.idle(4)
        s.op("CORE_RELEASE", 0)
        s.model.core_reset()
        s.poll(STATUS, 0, 0x1FF)
        s.op("IDLE_CLK", 100)
        s.read(IRQ_PENDING, 0, 0xFF)
        s.read(STATUS, 0, 0x1FF)
    s.launch(2, 0x7C, 4, 5, expect=True)
    s.run_and_wait(2)
    s.read(thread_info(2), 0x07F, 0xFFF)
    irq_status_core_reset(s)
    return [s]


def spinners(s, threads, origin=0x40):
    """Threads that run the long loop at origin, as traffic that a core reset cuts."""
    for t in threads:
        s.launch(t, origin, *s.model.threads[t].banks, expect=True)


def irq_status_core_reset(s):
    """IRQ_STATUS and irq hold through core resets: reads in every cycle across resets cut
    into running threads, and a first read in the first cycle after rst_n rises."""
    address_of = {1: IRQ_PENDING, 2: IRQ_STATUS, 3: IRQ_STATUS}
    s.clear_pending(0xFF)
    s.program("| nop\n| nop\n| nop\n| halt\n| recv ra=0 imm=0x3F0", 0x7C)
    for t, start in ((0, 0x7C), (2, 0x7C), (1, 0x80)):
        s.launch(t, start, *s.model.threads[t].banks, expect=True)
        s.run(t)
        s.wait_halt(t, clear=False)
    assert s.model.irq_pending == 0x25
    s.write_register(IRQ_ENABLE, 0x0F)
    s.read_revised(IRQ_STATUS)
    s.op("WAIT_IRQ", 1, 10)

    for start, length, phase in ((6, 1, 370), (9, 3, 1230), (4, 8, 2010), (7, 2, 10)):
        spinners(s, (0, 1, 3))
        s.reset_stream(address_of, False, start, length, 40, phase)
        s.poll(STATUS, 0, 0x1FF)
        s.read_revised(IRQ_STATUS)
        s.op("CHECK_IRQ", 1)

    # the first transfer after a quiet reset reads IRQ_STATUS; a late rise of rst_n comes
    # beside the read's address phase
    for hold, delay in ((2, 0), (6, 1100), (3, 0x8000_0000 | 2300), (1, 650), (2, 0x8000_0000 | 1400)):
        spinners(s, (1, 3))
        s.op("CORE_ASSERT", (delay * 7 + 190) % 1100)
        s.idle(hold)
        s.read_revised(IRQ_STATUS)
        s.op("CHECK_IRQ", 1)
        s.op("CORE_RELEASE", delay)
        s.read_revised(IRQ_STATUS)
        s.op("CHECK_IRQ", 1)
        s.model.core_reset()
        s.read_revised(IRQ_STATUS)
        s.poll(STATUS, 0, 0x1FF)
        s.read_revised(IRQ_STATUS)
        s.read(IRQ_PENDING, 0x25)
        s.op("CHECK_IRQ", 1)
    s.clear_pending(0xFF)
    s.write_register(IRQ_ENABLE, 0)
    s.read_revised(IRQ_STATUS)


# AHB reset

def case_ahb_reset():
    s = Scenario("ahb_reset")
    rng = random.Random(55)
    s.op("RES_MODE", 1)
    s.load_identity()

    # R6: a write in the first cycle after release is taken
    s.write(IRQ_ENABLE, 0x11)
    s.op("AHB_ASSERT")
    s.idle(5)
    s.op("AHB_RELEASE")
    s.write(IRQ_ENABLE, 0x5A)
    s.read(IRQ_ENABLE, 0x5A, 0xFF)
    s.op("AHB_ASSERT")
    s.idle(4)
    s.op("AHB_RELEASE")
    s.read(IRQ_ENABLE, 0x00, 0xFF)
    s.op("AHB_ASSERT")
    s.idle(4)
    s.op("AHB_RELEASE")
    s.check_id()
    s.model.ahb_reset()
    s.staging = [None] * 8

    # a launch and a line commit in the first cycle after release wait for the state refresh
    s.program("""
        wait:
            | recv ra=0 imm=0x3F0
            | halt
    """, 0x74)
    s.program("| halt", 0x70)
    s.op("AHB_ASSERT")
    s.idle(4)
    s.op("AHB_RELEASE")
    s.launch(3, 0x70, 6, 7, expect=True)
    s.run_and_wait(3)
    s.op("AHB_ASSERT")
    s.idle(4)
    s.op("AHB_RELEASE")
    s.model.ahb_reset()
    s.staging = [None] * 8
    s.program("| nop\n| halt", 0x6C)
    s.read(LAUNCH, 0, 0x3FFFF)
    s.launch(3, 0x6C, 6, 7, expect=True)
    s.run_and_wait(3)

    # hresetn while a launch waits, with a halt event raised while it is low
    s.launch(0, 0x74, 0, 1, pix=True, expect=True)
    s.run(0)
    s.program("""
            | nop
            | halt
    """, 0x50)
    s.op("WRITE_ASYNC", LAUNCH, launch_word(1, 0x50, 2, 3))
    s.idle(1)
    s.op("AHB_ASSERT")
    s.op("WAIT_ASYNC", 4)
    s.feed([rand_word(rng)])
    s.op("IDLE_CLK", 200)
    s.op("AHB_RELEASE")
    s.model.ahb_reset()
    s.staging = [None] * 8
    s.run(0)
    s.poll(IRQ_PENDING, 0x01, 0x01)
    s.read(thread_info(0), 0x075, 0xFFF)
    s.read(STATUS, 2, 3)
    # the waiting launch may have been taken before the reset; then thread 1 halted too
    s.op("IDLE_CLK", 200)
    s.op("READ_EITHER", STATUS, 0x0, 0x8, 0xC)
    s.op("READ_EITHER", IRQ_PENDING, 0x0, 0x2, 0x2)
    s.write(IRQ_PENDING, 0xFF)
    s.model.irq_pending = 0
    s.check_maps()

    # interrupts still work after the AHB reset
    s.write(IRQ_ENABLE, 0xFF)
    s.model.irq_enable = 0xFF
    s.launch(2, 0x50, 4, 5, expect=True)
    s.run(2)
    s.op("WAIT_IRQ", 1, 400)
    s.wait_halt(2)
    s.op("WAIT_IRQ", 0, 100)

    # a halt event raised while hresetn is low is delivered after release, and the next one too
    s.launch(0, 0x74, 0, 1, pix=True, expect=True)
    s.run(0)
    s.op("AHB_ASSERT")
    s.feed([rand_word(rng)])
    s.op("IDLE_CLK", 100)
    s.op("AHB_RELEASE")
    s.model.ahb_reset()
    s.staging = [None] * 8
    s.run(0)
    s.op("CHECK_IRQ", 0)
    s.poll(IRQ_PENDING, 0x01, 0xFF)
    s.read(thread_info(0), 0x075, 0xFFF)
    s.write(IRQ_ENABLE, 0x01)
    s.op("WAIT_IRQ", 1, 100)
    s.write(IRQ_PENDING, 0x01)
    s.model.irq_pending = 0
    s.op("WAIT_IRQ", 0, 100)
    s.launch(0, 0x70, 0, 1, expect=True)
    s.run(0)
    s.op("WAIT_IRQ", 1, 400)
    s.wait_halt(0)
    s.op("WAIT_IRQ", 0, 100)
    s.check_maps()
    irq_status_ahb_reset(s)
    return [s]


def irq_status_ahb_reset(s):
    """IRQ_STATUS around AHB resets: nonzero before, 0 in the first cycle after release, and
    0 while a halt event raised during the reset arrives, until IRQ_ENABLE is written."""
    address_of = {1: IRQ_ENABLE, 2: IRQ_STATUS, 3: IRQ_STATUS}
    s.program("| halt\n| nop\n| nop\n| nop\n| recv ra=0 imm=0x3F0", 0x78)
    s.program("s: | loop step0=0 step1=0 count=200 target=s\n| halt", 0x60)

    def pending_bits():
        s.clear_pending(0xFF)
        for t, start in ((3, 0x78), (2, 0x7C)):
            s.launch(t, start, *s.model.threads[t].banks, expect=True)
            s.run(t)
            s.wait_halt(t, clear=False)
        assert s.model.irq_pending == 0x48
        s.write_register(IRQ_ENABLE, 0x0F)
        s.read_revised(IRQ_STATUS)
        s.op("WAIT_IRQ", 1, 10)

    # a quiet reset, and the first transfer after it reads IRQ_STATUS
    for hold in (1, 4):
        pending_bits()
        s.op("AHB_ASSERT")
        s.idle(hold)
        s.op("AHB_RELEASE")
        s.model.ahb_reset()
        s.staging = [None] * 8
        s.read_revised(IRQ_STATUS)
        s.read(IRQ_PENDING, 0)
        s.read(IRQ_ENABLE, 0)
        s.check_id()
        s.op("CHECK_IRQ", 0)

    # hresetn cuts reads in every cycle, and a halt event raised while it is low arrives
    # after release without showing in IRQ_STATUS
    pending_bits()
    s.launch(0, 0x60, *s.model.threads[0].banks, expect=True)
    s.reset_stream(address_of, True, 6, 200, 60)
    s.run(0)
    s.poll(IRQ_PENDING, 0x01, 0xFF)
    s.read(thread_info(0), s.model.thread_info[0], 0xFFF)
    s.read_revised(IRQ_STATUS)
    s.op("CHECK_IRQ", 0)
    s.op("IDLE_HCLK", 3)
    s.op("CHECK_IRQ", 0)
    s.by_revision(lambda revision: s.pipe(IRQ_ENABLE, 0x01, IRQ_STATUS if revision > 1 else IRQ_PENDING,
                                          irq=(0, 1)))
    s.by_revision(lambda revision: s.pipe(IRQ_PENDING, 0x01, IRQ_STATUS if revision > 1 else IRQ_PENDING,
                                          irq=(1, 0)))
    s.write_register(IRQ_ENABLE, 0)

    # the shortest reset in the middle of the reads
    pending_bits()
    s.reset_stream(address_of, True, 3, 1, 20)
    s.read_revised(IRQ_STATUS)
    s.read(IRQ_PENDING, 0)
    s.op("CHECK_IRQ", 0)


# Shared units, ports and memories under contention

def transform_stream(blocks, origin, marker=False):
    """Pass 1 of block n+1 interleaved with pass 2 of block n, in place, at pairs 8n mod 64."""
    mark = " | send ra=3 imm=0 inc" if marker else ""
    return f"""
            | seti rd=3 imm=0
            | nop
            | nop
            | nop
        first:
            tr1 row=0 src=0 x | loop step0=1 step1=0 count=8 target=first
            | nop
            | nop
            | nop
        steady:
            tr1 row=0 src=0 x{mark}
            tr1 row=1 src=1 x
            tr2 row=0 dst=0 x
            tr2 row=1 dst=1 x | loop step0=2 step1=2 count={4 * (blocks - 1)} target=steady
        last:
            tr2 row=0 dst=0 x | loop step0=0 step1=1 count=8 target=last
            | halt
    """


def case_contention():
    s = Scenario("contention")
    rng = random.Random(66)
    s.op("RES_MODE", 3)
    s.load_identity()
    s.load_scaling(5, [rng.randint(-300, 300) for _ in range(16)])
    for t in range(4):
        load(s, t, {p: rand_pair(rng, -512, 511) for p in range(64)})
    fill(s, 0, 0x100, [rand_word(rng) for _ in range(16)])

    # R2: crossed needs, both threads want the butterfly and local-store memory 1 every cycle
    s.program("""
        a:
            quant sh=2 g=10 dst=20 src=3 | st bank=0 reg=5 ra=0 imm=0x101
            | loop step0=0 step1=0 count=100 target=a
            | halt
    """, 0x00)
    s.program("""
        b:
            quant sh=3 g=11 dst=21 src=4 | ld bank=1 reg=6 ra=0 imm=0x105
            | loop step0=0 step1=0 count=100 target=b
            | halt
    """, 0x04)
    s.launch(0, 0x00, 0, 1, expect=True)
    s.launch(1, 0x04, 2, 3, expect=True)
    s.run_and_wait(0)
    s.run_and_wait(1)

    # R3: quantize back to back while scaling and firmware lines are committed
    s.program("""
            | seti rd=1 imm=30
            | nop
            | nop
            | nop
        q:
            quant sh=4 g=10 dst=0 src=0 x | loop step0=1 step1=1 count=0 target=q
            | nop
        q2:
            quant sh=1 g=11 dst=0 src=0 x | loop step0=1 step1=3 count=0 target=q2
            | halt
    """, 0x10)
    s.launch(2, 0x10, 4, 5, expect=True)
    for line in range(40, 52):
        s.load_scaling(line, [rng.randint(-8192, 8191) for _ in range(16)])
        s.write_line("firmware", 0x30 + line % 8, [rng.getrandbits(32) for _ in range(8)])
    s.run_and_wait(2)
    dump(s, 2, 0, 63, with_temp=True)
    dump(s, 0, 20, 1)
    dump(s, 1, 21, 1)
    dump_store(s, 0, 0x100, 8)

    # R9: sends while the entropy coder holds off, receives from a pixel FIFO running empty
    s.fill_store(3, 0x200, [rand_word(rng) for _ in range(40)], FILLER)
    s.program("""
            | seti rd=3 imm=0x200
            | seti rd=2 imm=0x240
            | nop
            | nop
        out:
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=40 target=out
        take:
            | recv ra=2 imm=0 inc
            | loop step0=0 step1=0 count=30 target=take
            | halt
    """, 0x20)
    s.op("RES_MODE", 0)
    s.op("PIX_MODE", 1)
    s.launch(3, 0x20, 6, 7, pix=True, res=True, expect=True)
    s.op("IDLE_CLK", 200)
    s.read(STATUS, 1 << 6, 3 << 6)
    s.op("RES_MODE", 2)
    words = [rand_word(rng) for _ in range(30)]
    s.feed(words[:3])
    s.op("IDLE_CLK", 100)
    s.feed(words[3:10], release=True)
    s.op("IDLE_CLK", 60)
    s.feed(words[10:], release=True)
    s.run_and_wait(3)
    s.op("RES_MODE", 3)
    s.op("PIX_MODE", 0)
    dump_store(s, 3, 0x240, 30)

    # second review (1): two threads run the recommended transform schedule at once
    for t in (0, 1):
        s.program(transform_stream(5, 0), 0x40 + 0x18 * t)
    s.launch(0, 0x40, 0, 1, expect=True)
    s.launch(1, 0x58, 2, 3, expect=True)
    s.run_and_wait(0)
    s.run_and_wait(1)
    dump(s, 0, 0, 48)
    dump(s, 1, 0, 48)

    # second review (4): a quantize waiting behind a transform stream gets the butterfly within a few rows
    s.program(transform_stream(16, 0), 0x40)
    fill(s, 3, 0x3C0, [rand_word(rng) for _ in range(8)])
    s.program("""
            | seti rd=3 imm=0x3C0
            | seti rd=2 imm=0x3C4
            | nop
            | nop
            | nop
            | nop
            | nop
            | nop
            | send ra=3 imm=0 inc
            quant sh=1 g=10 dst=40 src=7
            | st bank=1 reg=40 ra=2 imm=0 inc
            | send ra=2 imm=0x3FF
            | halt
    """, 0x60)
    s.op("RES_MODE", 1)
    s.drain()
    s.op("RES_MARK")
    s.launch(0, 0x40, 0, 1, expect=True)
    s.idle(10)
    s.launch(3, 0x60, 6, 7, res=True, expect=True)
    s.run_and_wait(3)
    s.run_and_wait(0)
    s.op("CHECK_GAP", 0, 1, 3 | (3 << 16) | (1 << 24) | (15 << 28), 6)
    s.read(STATUS, s.model.status())
    dump(s, 0, 0, 16)
    fetch_runs(s)
    return [s]


def fetch_runs(s):
    """Thread 0 runs straight through six lines with jumps into the held next line, then
    times a loop over two lines while two threads jump between lines at every bundle."""
    s.op("RES_MODE", 1)
    fill(s, 0, 0x3C0, [0x0F00_0000_0000_0000 | (0x1111 * i) for i in range(32)])

    # straight run: every bundle sends its own word, so a bundle from a wrong line shows
    text = ["| seti rd=3 imm=0x3C0"]
    for i in range(1, 24):
        text.append(f"| send ra=3 imm={i}")
    text[5] = "| jmp target=0x47"
    text[9] = "| jmp target=0x4C"
    text[14] = "| loop step0=0 step1=0 count=3 target=0x4B"
    text[19] = "| jmp target=0x56"
    text.append("| halt")
    s.program("\n".join(text), 0x40)
    s.launch(0, 0x40, *s.model.threads[0].banks, res=True, expect=True)
    s.run_and_wait(0)

    # two-line loop from the last bundle of line 0: the jump back refetches line 0, and line 1,
    # held before the jump, must stay held, so the other threads' fetches cost the loop nothing
    # and an iteration takes its four bundles and a two-cycle refetch, as with no other thread
    iterations = 32
    s.program(f"""
            | seti rd=3 imm=0x3C0
            | nop
            | send ra=3 imm=0 inc
        back:
            | nop
            | nop
            | nop
            | loop step0=0 step1=0 count={iterations} target=back
            | send ra=3 imm=0 inc
            | halt
    """, 0x00)
    for t in (1, 2):
        first = 0x20 + 0x10 * (t - 1)
        s.program(f"""
            x{t}: | loop step0=0 step1=0 count=0 target=y{t}
                | halt
            @{first + 8}
            y{t}: | loop step0=0 step1=0 count=0 target=x{t}
                | halt
        """, first)
    s.drain()
    s.op("RES_MARK")
    for t in (1, 2):
        s.launch(t, 0x20 + 0x10 * (t - 1), *s.model.threads[t].banks, expect=True)
    s.launch(0, 0x00, *s.model.threads[0].banks, res=True, expect=True)
    for t in (0, 1, 2):
        s.run(t)
    for t in (0, 1, 2):
        s.wait_halt(t)
    s.op("CHECK_GAP", 0, 1, (6 * iterations - 16) | (15 << 28), 7)


# Sustained workload with every thread busy

def case_workload():
    s = Scenario("workload")
    rng = random.Random(77)
    s.op("RES_MODE", 1)
    s.load_identity()
    for t in range(4):
        load(s, t, {p: (rand_word(rng), rand_word(rng)) if t != 1 else rand_pair(rng, -256, 255) for p in range(64)})
    fill(s, 1, 0x000, [rand_word(rng) for _ in range(64)])
    fill(s, 3, 0x200, [rand_word(rng) for _ in range(128)])

    # thread 0: 16x16 candidates on SAD unit 0, one receive per candidate marks its pace
    candidates = 16
    text = ["| seti rd=3 imm=0x100", "| seti rd=2 imm=0x180", "| nop", "| nop"]
    for n in range(candidates):
        d = (5 * n) % 24
        off = n % 8
        rd = 50 + n % 2
        text.append(f"sad u=0 n=5 off={off} ra={-30 * n % 64} rb={(d - 30 * n) % 64} rd={rd} x"
                    f" | st bank=0 reg={50 + n % 2} ra=2 imm=0 inc")
        text.append(f"sad u=0 n=5 off={off} ra={(1 - 30 * n) % 64} rb={(d + 1 - 30 * n) % 64} rd={rd} x"
                    " | recv ra=3 imm=0 inc")
        text.append(f"sad u=0 n=5 off={off} ra={(2 - 30 * n) % 64} rb={(d + 2 - 30 * n) % 64} rd={rd} x"
                    f" | loop step0=1 step1=1 count=30 target=here{n}")
        text[-1] = f"here{n}: " + text[-1]
    text.append("| halt")
    s.program("\n".join(text), 0x00)

    # thread 1: back-to-back transforms, one send per row pair marks its pace
    blocks = 16
    s.program(transform_stream(blocks, 0, marker=True), 0x38)

    # thread 2: SAD unit 1 without pause
    s.program("""
        s2:
            sad u=1 n=5 off=3 ra=0 rb=0 rd=40 x | loop step0=1 step1=1 count=0 target=s2
        s3:
            sad u=1 n=5 off=6 ra=0 rb=5 rd=41 x | loop step0=1 step1=1 count=0 target=s3
        s4:
            sad u=1 n=4 off=1 ra=3 rb=9 rd=42 x | loop step0=1 step1=-1 count=0 target=s4
            | halt
    """, 0x50)

    # thread 3: local-store copy with loads and stores, then quantize. We launch
    # the quantize loop only once thread 1 has halted, since a quantize inside
    # the transform window holds the butterfly and would count as transform time.
    thread3 = s.program("""
            | seti rd=2 imm=0x200
            | seti rd=3 imm=0x280
            | nop
            | nop
        copy:
            | ld bank=0 reg=5 ra=2 imm=0 inc
            | ld bank=1 reg=6 ra=2 imm=0 inc
            | st bank=0 reg=5 ra=3 imm=0 inc
            | st bank=1 reg=6 ra=3 imm=0 inc | loop step0=0 step1=0 count=60 target=copy
            | halt
        qt:
            quant sh=1 g=126 dst=32 src=0 x | loop step0=1 step1=1 count=0 target=qt
            | halt
    """.replace("inc | loop", "inc\n            | loop"), 0x60)

    s.drain()
    s.op("RES_MARK")
    s.op("PIX_MARK")
    s.launch(2, 0x50, 4, 5, expect=True)
    s.launch(3, 0x60, 6, 7, expect=True)
    s.launch(1, 0x38, 2, 3, res=True, expect=True)
    s.launch(0, 0x00, 0, 1, pix=True, expect=True)
    s.feed([rand_word(rng) for _ in range(candidates)])
    s.run_and_wait(1)
    s.run_and_wait(3)
    s.launch(3, thread3["qt"], 6, 7, expect=True)
    s.run_and_wait(0)
    s.run_and_wait(2)
    s.run_and_wait(3)
    # markers: pixel words after the first eight are taken one per receive
    s.op("FIGURE", 0, 9, candidates - 2, candidates - 11)
    s.op("FIGURE", 0x100 | 1, 4, 4 * (blocks - 1) - 4, blocks - 3)
    for t in range(4):
        dump(s, t, 0, 63, with_temp=True)
    dump_store(s, 0, 0x100, candidates)
    dump_store(s, 0, 0x180, candidates)
    dump_store(s, 3, 0x280, 120)
    return [s]


# Per-thread register scoreboard, every index bit

HAZARD_PAIRS = [(0x0B, 0x0A), (0x16, 0x14), (0x25, 0x21), (0x1B, 0x13), (0x33, 0x23), (0x2D, 0x0D)]
HAZARD_Q, HAZARD_Z, HAZARD_Y, HAZARD_W, HAZARD_A, HAZARD_B = 60, 61, 58, 57, 56, 54


# Marker gaps of the hazard loops, from the butterfly latency: a turn of the first
# loop waits for its quantize to land, a turn of the second for its quantize and
# then for its load (76 and 89 at 16 multipliers)
def set_multipliers(count):
    global HAZARD_GAP, HAZARD_WAW_GAP
    latency = 4 + 32 // count
    HAZARD_GAP = 4 + 8 * (latency + 3)
    HAZARD_WAW_GAP = 41 + 8 * latency


set_multipliers(16)


def hazard_loop(label, bank, written, other):
    """One line: a load of 'written' in flight while 'other' is read (no wait), then 'written'
    itself is read (waits for the load). The body takes LAT_BFLY + 3 cycles, 9 or 11, so eight
    turns put the load's landing cycle at every position modulo 8."""
    return [f"{label}: | ld bank={bank} reg={written} ra=2 imm=0 inc",
            f"quant sh=0 g={IDENTITY_GROUP} dst={HAZARD_Z} src={other} | st bank={bank} reg={other} ra=1 imm=0 inc",
            f"| st bank={bank} reg={written} ra=1 imm=0 inc",
            f"sad u=0 n=0 off=1 ra={HAZARD_Z} rb={HAZARD_Y} rd={HAZARD_W} rdbank={1 - bank}"
            f" | loop step0=0 step1=0 count=8 target={label}"]


def hazard_program(bank):
    marker = ["| send ra=3 imm=0 inc", "| nop", "| nop", "| nop"]
    text = ["| seti rd=1 imm=0x200", "| seti rd=2 imm=0x100", "| seti rd=3 imm=0x3C0", "| nop"]
    for bit, (high, low) in enumerate(HAZARD_PAIRS):
        assert high ^ low == 1 << bit and high & (1 << bit)
        text += marker + hazard_loop(f"a{bit}", bank, high, low)
        text += marker + hazard_loop(f"b{bit}", bank, low, high)
        # write after write: the add lands before the quantize unless it waits
        text += ["| send ra=3 imm=0 inc",
                 f"quant sh=0 g={IDENTITY_GROUP} dst={high} src={HAZARD_Q}",
                 f"sad u=0 n=0 off={bit} ra={HAZARD_A} rb={HAZARD_B} rd={high} rdbank={bank}",
                 f"| st bank={bank} reg={high} ra=1 imm=0 inc"]
    text.append("| halt")
    return "\n".join(text)


def hazard_ports(bank):
    """Loads read back at once through each compute operand and a write after a quantize,
    each in a one-line loop of odd length; every pattern also runs with its bits inverted."""
    text = ["| seti rd=1 imm=0x200", "| seti rd=2 imm=0x100", "| seti rd=3 imm=0x3C0", "| nop"]
    sections = []
    for high in (0x2A, 0x15):
        if bank == 0:
            sections.append((f"sad u=1 n=0 off=2 ra={high} rb={HAZARD_Y} rd={HAZARD_W} rdbank=1", HAZARD_W, 1, high))
        else:
            sections.append((f"sad u=1 n=0 off=2 ra={HAZARD_A} rb={high} rd={HAZARD_W} rdbank=0", HAZARD_W, 0, high))
            sections.append((f"sad u=1 n=0 off=5 ra={HAZARD_A} rb={high - 1} rd={HAZARD_W} rdbank=0", HAZARD_W, 0, high))
        sections.append((f"quant sh=0 g={IDENTITY_GROUP} dst={HAZARD_Z} src={high}", HAZARD_Z, bank, high))
    for index, (compute, result, result_bank, register) in enumerate(sections):
        text += [f"p{index}: | ld bank={bank} reg={register} ra=2 imm=0 inc", compute,
                 f"| st bank={result_bank} reg={result} ra=1 imm=0 inc",
                 f"| loop step0=0 step1=0 count=8 target=p{index}"]
    for index, high in enumerate((0x33, 0x0C)):
        text += [f"w{index}: quant sh=0 g={IDENTITY_GROUP} dst={high} src={HAZARD_Q}",
                 f"sad u=1 n=0 off=3 ra={HAZARD_A} rb={HAZARD_B} rd={high} rdbank={bank}",
                 f"| st bank={bank} reg={high} ra=1 imm=0 inc",
                 f"| loop step0=0 step1=0 count=8 target=w{index}"]
    # write after write without a data trace: a load after a quantize of one register, and
    # the next quantize after that load, each wait for the landing of the one before
    text += ["| send ra=3 imm=0 inc", "| nop", "| nop", "| nop"]
    for index, high in enumerate((0x2A, 0x15)):
        text += [f"v{index}: quant sh=0 g={IDENTITY_GROUP} dst={high} src={HAZARD_Q}",
                 f"| ld bank={bank} reg={high} ra=2 imm=0 inc",
                 f"| loop step0=0 step1=0 count=8 target=v{index}",
                 "| send ra=3 imm=0 inc"]
    text.append("| halt")
    return "\n".join(text), 8 * (len(sections) + 2)


def case_hazards():
    s = Scenario("hazards")
    rng = random.Random(88)
    s.op("RES_MODE", 1)
    s.load_identity()
    for t in range(4):
        load(s, t, {p: (rand_word(rng), rand_word(rng)) for p in range(63)})
    fill(s, 0, 0x100, [rand_word(rng) for _ in range(96)])
    fill(s, 0, 0x3C0, [rand_word(rng) for _ in range(18)])
    stored = 33 * len(HAZARD_PAIRS)
    for bank in (0, 1):
        labels = s.program(hazard_program(bank), 0x00)
        assert max(labels.values()) < LOADER
        for t in range(4):
            s.drain()
            s.op("RES_MARK")
            s.launch(t, 0x00, 2 * t, 2 * t + 1, res=True, expect=True)
            s.run_and_wait(t)
            # markers are words 0, 1, 2 of each bit, with no other sends between
            for bit in range(len(HAZARD_PAIRS)):
                for step in range(2):
                    s.op("CHECK_GAP", 3 * bit + step, 3 * bit + step + 1, HAZARD_GAP,
                         100 * (8 * bank + 2 * t) + 10 * bit + step)
            dump_store(s, t, 0x200, stored)
    for bank in (0, 1):
        text, stored = hazard_ports(bank)
        s.program(text, 0x00)
        for t in range(4):
            s.drain()
            s.op("RES_MARK")
            s.launch(t, 0x00, 2 * t, 2 * t + 1, res=True, expect=True)
            s.run_and_wait(t)
            # the landing cycle itself may or may not count as in flight for a write after write;
            # the second loop starts right after the first one's marker, three cycles sooner
            for step in range(2):
                s.op("CHECK_GAP", step, step + 1, (HAZARD_WAW_GAP - 3 * step) | (15 << 28),
                     2000 + 100 * bank + 10 * t + step)
            dump_store(s, t, 0x200, stored)
    return [s]


# Halt events against interrupt clears and launches

def case_events():
    s = Scenario("events")
    s.op("RES_MODE", 1)
    s.load_identity()
    for t in range(4):
        s.program("| nop\n| nop\n| nop\n| halt", 0x40 + 8 * t)
        s.load_firmware({0x44 + 8 * t: 0, 0x45 + 8 * t: 0, 0x46 + 8 * t: 0, 0x47 + 8 * t: bundle(0, control_raw(12))})
    s.program("s: | loop step0=0 step1=0 count=0 target=s\n| halt", 0x78)

    # IRQ_PENDING cleared in every cycle while the event arrives: a clear in the cycle of the
    # event leaves the bit set, so each event shows as exactly one rise of irq
    for bit in range(8):
        t = bit % 4
        error = bit >= 4
        s.write(IRQ_ENABLE, 1 << bit)
        s.model.irq_enable = 1 << bit
        for skip in range(4):
            s.op("IRQ_RISES", 0)
            s.launch(t, 0x40 + 8 * t + 4 * error + skip, 2 * t, 2 * t + 1, expect=True)
            s.run(t)
            s.op("REPEAT", IRQ_PENDING, 1 << bit, 48)
            s.read(STATUS, (3 if error else 2) << (2 * t), 3 << (2 * t))
            s.read(thread_info(t), 0x40 + 8 * t + 4 * error + 3 + (0x100 if error else 0), 0xFFF)
            s.read(IRQ_PENDING, 0, 1 << bit)
            s.op("IRQ_RISES", 1, 1)
            s.model.irq_pending &= ~(1 << bit)
            s.op("CHECK_IRQ", 0)
        # one clear as soon as irq shows the event: the bit must stay clear
        s.op("IRQ_RISES", 0)
        s.launch(t, 0x40 + 8 * t + 4 * error, 2 * t, 2 * t + 1, expect=True)
        s.run(t)
        s.op("WAIT_IRQ", 1, 200)
        s.write(IRQ_PENDING, 1 << bit)
        s.model.irq_pending &= ~(1 << bit)
        s.idle(30)
        s.read(IRQ_PENDING, 0, 1 << bit)
        s.op("CHECK_IRQ", 0)
        s.op("IRQ_RISES", 1, 1)
    s.write(IRQ_ENABLE, 0)
    s.model.irq_enable = 0

    # a launch after its lines were rewritten runs the new lines, not the ones held from the last run
    illegal = bundle(0, control_raw(12))
    stop = bundle(0, 0x1000_0000)
    for t in range(4):
        s.load_firmware({a: 0 for a in range(0xE0, 0xE6)} | {0xE6: stop, 0xE7: illegal, 0xE8: stop}
                        | {a: illegal for a in range(0xE9, 0xEC)})
        s.launch(t, 0xE0, 2 * t, 2 * t + 1, expect=True)
        s.run_and_wait(t)
        s.read(thread_info(t), 0xE6, 0xFFF)
        s.load_firmware({0xE4: 0, 0xE5: stop, 0xE6: illegal, 0xE8: 0, 0xE9: 0, 0xEA: stop})
        s.launch(t, 0xE8, 2 * t, 2 * t + 1, expect=True)
        s.run_and_wait(t)
        s.read(thread_info(t), 0xEA, 0xFFF)
        s.launch(t, 0xE4, 2 * t, 2 * t + 1, expect=True)
        s.run_and_wait(t)
        s.read(thread_info(t), 0xE5, 0xFFF)

    # a launch that meets a halt not yet taken by the AHB side is rejected, so the first one
    # accepted finds the pending bit already set; the same through a bank of the halting
    # thread, with the halt swept across the launch's round trip
    s.program("\n".join(["| nop"] * 31) + "\n| halt", 0x00)
    s.program("s: | loop step0=0 step1=0 count=64 target=s\n| halt", 0x78)
    for t in range(4):
        for other in (t, (t + 1) % 4):
            for skip in range(t % 3, 32, 3):
                banks = s.model.threads[t].banks
                s.launch(t, skip, *banks, expect=True)
                s.run(t)
                if other == t:
                    wanted = list(banks)
                else:
                    wanted = [s.model.threads[t].banks[0], s.model.threads[other].banks[1]]
                assert s.model.launch(other, 0x78, *wanted, False, False)
                s.op("WRITE_UNTIL", LAUNCH, launch_word(other, 0x78, *wanted), 400)
                s.read(IRQ_PENDING, 1 << t, 0xFF)
                s.read(thread_info(t), 0x01F, 0xFFF)
                s.read(STATUS, 1 << (2 * other), 3 << (2 * other))
                s.clear_pending(1 << t)
                s.run_and_wait(other)
            s.read(LAUNCH, s.model.last_launch, 0x3FFFF)
            s.read(thread_info(other), 0x79, 0xFFF)
            s.check_maps()
    irq_status_events(s)
    return [s]


def irq_status_events(s):
    """Halt events against reads and clears one data phase per cycle: a read in the cycle
    of the event returns the old value, a clear in that cycle leaves the bit set, and a
    masked bit shows in IRQ_PENDING alone."""
    s.program("\n".join(["| nop"] * 31) + "\n| halt", 0x00)
    s.load_firmware({a: 0 for a in range(0x20, 0x3F)} | {0x3F: bundle(0, control_raw(12))})
    s.clear_pending(0xFF)

    def launch(t, error, count, alone=False):
        bit = 1 << (t + 4 * error)
        if alone:
            s.write_register(IRQ_ENABLE, bit)
        s.launch(t, (0x3F if error else 0x1F) - count, *s.model.threads[t].banks, expect=True)
        return bit

    def halted(t, cleared):
        s.run(t)
        if cleared:
            s.model.irq_pending &= ~cleared
            s.drain()
            s.read(thread_info(t), s.model.thread_info[t], 0xFFF)
            s.read(STATUS, s.model.status(), 3 << (2 * t))
        else:
            s.wait_halt(t)

    # IRQ_STATUS read in every cycle, the bit enabled
    only = {1: (IRQ_PENDING, IRQ_PENDING), 2: (IRQ_STATUS, IRQ_STATUS), 3: (IRQ_STATUS, IRQ_STATUS)}
    for t in range(4):
        for error in (0, 1):
            for count in (8 + t, 11 + 2 * error, 16 - t):
                bit = launch(t, error, count, alone=True)
                s.by_revision(lambda revision: s.event_reads(only[revision], bit))
                halted(t, 0)

    # IRQ_STATUS and IRQ_PENDING in turn, bits enabled and masked, with and without
    # another enabled bit pending
    pairs = {1: (IRQ_PENDING, IRQ_ENABLE), 2: (IRQ_STATUS, IRQ_PENDING), 3: (IRQ_STATUS, IRQ_PENDING)}
    s.write_register(IRQ_ENABLE, 0x0F)
    for held in (False, True):
        if held:
            bit = launch(0, 0, 9)
            s.run(0)
            s.wait_halt(0, clear=False)
        for t in range(1 if held else 0, 4):
            for error in (0, 1):
                for count in (9, 12):
                    bit = launch(t, error, count + t)
                    s.by_revision(lambda revision: s.event_reads(pairs[revision], bit))
                    halted(t, 0)
    s.clear_pending(0xFF)

    # clears and reads in turn: over these events both the cycle of a clear and the cycle
    # of a read meet the event
    clears = {1: IRQ_PENDING, 2: IRQ_STATUS, 3: IRQ_STATUS}
    for t in range(4):
        for error in (0, 1):
            for count in range(8, 13):
                bit = launch(t, error, count + t, alone=True)
                s.by_revision(lambda revision: s.clear_reads(clears[revision], bit))
                halted(t, bit)
                s.read(IRQ_PENDING, 0)
    s.clear_phases()
    s.write_register(IRQ_ENABLE, 0)
    s.op("CHECK_IRQ", 0)


# Random multi-thread run against the model

def random_program(rng, t, origin, region):
    """Random bundles for thread t at origin, touching only its local-store region."""
    lines = [f"| seti rd=2 imm={region + rng.randint(0, 31)}", f"| seti rd=3 imm={region + rng.randint(0, 31)}"]
    blocks = []
    label = [0]

    def sad_op():
        # each unit keeps one group size, so no group is cut by another size
        unit = rng.randint(0, 1)
        n = unit
        return (f"sad u={unit} n={n} off={rng.randint(0, 7)} ra={rng.randint(0, 63)} rb={rng.randint(0, 63)} "
                f"rd={rng.randint(0, 62)} rdbank={rng.randint(0, 1)}" + (" x" if rng.random() < 0.3 else ""))

    def compute():
        kind = rng.random()
        if kind < 0.35:
            return sad_op()
        if kind < 0.6:
            return (f"quant sh={rng.randint(0, 15)} g={rng.choice([0, 1, 2, 3, 9, 14, 126])} dst={rng.randint(0, 62)} "
                    f"src={rng.randint(0, 63)}" + (" x" if rng.random() < 0.3 else ""))
        return ""

    def control(loop_body=False):
        kind = rng.random()
        if kind < 0.2:
            return f"| seti rd={rng.randint(0, 1)} imm={rng.randint(0, 0xFFFF)}"
        if kind < 0.3:
            return f"| addi rd={rng.randint(0, 1)} imm={rng.randint(0, 0xFFFF)}"
        if kind < 0.5:
            return f"| ld bank={rng.randint(0, 1)} reg={rng.randint(0, 63)} ra={rng.randint(2, 3)} imm={rng.randint(0, 31)}" + (" inc" if rng.random() < 0.5 else "")
        if kind < 0.65:
            return f"| st bank=0 reg={rng.randint(0, 63)} ra={rng.randint(2, 3)} imm={rng.randint(0, 31)}" + (" inc" if rng.random() < 0.5 else "")
        if kind < 0.8 and t == 0:
            return f"| recv ra={rng.randint(2, 3)} imm={rng.randint(0, 31)}" + (" inc" if rng.random() < 0.5 else "")
        if kind < 0.8 and t == 1:
            return f"| send ra={rng.randint(2, 3)} imm={rng.randint(0, 31)}" + (" inc" if rng.random() < 0.5 else "")
        return "| nop"

    def bundle_text():
        return f"{compute()} {control()}".strip() or "| nop"

    open_blocks = 0
    while len(lines) < 50:
        kind = rng.random()
        if kind < 0.5:
            lines.append(bundle_text())
        elif kind < 0.65:
            body = [bundle_text() for _ in range(rng.randint(0, 2))]
            name = f"r{t}_{label[0]}"
            label[0] += 1
            comp = compute()
            lines += [f"{name}: " + body[0]] + body[1:] if body else []
            head = "" if body else f"{name}: "
            lines.append(f"{head}{comp} | loop step0={rng.randint(-8, 7)} step1={rng.randint(-8, 7)} "
                         f"count={rng.randint(1, 5)} target={name}")
        elif kind < 0.72:
            name = f"j{t}_{label[0]}"
            label[0] += 1
            lines.append(f"| jmp target={name}")
            lines += [f"| {rng.choice(['halt', 'seti rd=0 imm=9'])}"] * rng.randint(1, 2)
            lines.append(f"{name}: " + bundle_text())
        elif kind < 0.85 and open_blocks < 2:
            src = rng.randint(0, 56)
            for r in range(8):
                lines.append(f"tr1 row={r} src={src + r} {control()}".replace("  ", " "))
                if rng.random() < 0.3:
                    lines.append(bundle_text().replace("tr1", "nop") if "tr" not in bundle_text() else "| nop")
            blocks.append(rng.randint(0, 56))
            open_blocks += 1
        elif open_blocks:
            dst = blocks.pop(0)
            for r in range(8):
                lines.append(f"tr2 row={r} dst={dst + r} {control()}".replace("  ", " "))
            open_blocks -= 1
    while blocks:
        dst = blocks.pop(0)
        for r in range(8):
            lines.append(f"tr2 row={r} dst={dst + r}")
    lines.append("| halt")
    return "\n".join(lines)


def case_random(seed):
    s = Scenario(f"random_s{seed}")
    rng = random.Random(1000 + seed)
    s.op("RES_MODE", 2 if seed % 2 else 3)
    s.op("PIX_MODE", 1)
    s.load_identity()
    for line in range(8):
        s.load_scaling(line, [rng.randint(-8192, 8191) for _ in range(16)])
    for t in range(4):
        load(s, t, {p: rand_pair(rng) if rng.random() < 0.5 else (rand_word(rng), rand_word(rng)) for p in range(64)})
        fill(s, t, 0x100 * t, [rand_word(rng) for _ in range(128)])
    while True:
        texts = [random_program(rng, t, 0x40 * t, 0x100 * t) for t in range(4)]
        trial = copy.deepcopy(s.model)
        try:
            for t in range(4):
                image, _ = assemble(texts[t], 0x40 * t)
                assert max(image) < 0x40 * (t + 1)
                for address, word in image.items():
                    trial.firmware[address] = word
            trial.pixels = [0] * 400
            for t in range(4):
                trial.launch(t, 0x40 * t, 2 * t, 2 * t + 1, t == 0, t == 1)
                trial.run(t, limit=5000)
                assert trial.threads[t].state in (2, 3)
            break
        except Exception:
            continue
    for t in range(4):
        s.program(texts[t], 0x40 * t)
    s.feed([rand_word(rng) for _ in range(400)])
    for t in (2, 3, 1, 0):
        s.launch(t, 0x40 * t, 2 * t, 2 * t + 1, pix=(t == 0), res=(t == 1), expect=True)
    for t in range(4):
        s.run(t)
    for t in range(4):
        s.wait_halt(t)
    s.flush_pixels()
    s.model.pixels = []
    s.op("PIX_MODE", 0)
    for t in range(4):
        dump(s, t, 0, 63, with_temp=True)
        dump_store(s, t, 0x100 * t, 128)
    s.check_maps()
    return [s]


CASES = [case_regs, case_ops, case_exchange, case_core_reset, case_ahb_reset, case_contention,
         case_workload, case_hazards, case_events, lambda: case_random(1), lambda: case_random(2),
         case_corners]
CASES.append(case_ahb_races)
CASES.append(case_fetch_lines)
CASES.append(case_fetch_straight)
CASES.append(case_fetch_wait)
CASES.append(case_transform_range)


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's scripts and expected data.")
    parser.add_argument("--multipliers", type=int, choices=(8, 16), default=16, help="NUM_MULT of the build")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    set_multipliers(arguments.multipliers)
    folder = arguments.output
    os.makedirs(folder, exist_ok=True)
    for builder in CASES:
        for scenario in builder():
            scenario.save(folder)


if __name__ == "__main__":
    main()
