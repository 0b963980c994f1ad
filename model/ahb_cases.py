"""Directed races of the AHB side: the STATUS copy, line staging and commits cut by hresetn."""

import random

from assembler import bundle, compute_raw, control_raw
from scenario import *  # noqa: F403
from vpu_model import pack_pair

SLIDE, WAITER, FAULT, ERRORS, LOADER, SHARED_SAD, DUMPER = 0x00, 0x20, 0x24, 0x30, 0x80, 0x9C, 0xB0
READERS = {5: 0x40, 6: 0x50}
ONES, MASKED, LOW_GROUP, HIGH_GROUP = 20, 21, 10, 11
WORD_SEVEN_LINE, WORD_SEVEN_READER = 9, 0x5C
READER_THREAD = 3


def banks(s, t):
    return s.model.threads[t].banks


def reader_text(line):
    return f"""
            quant sh=0 g={2 * line} dst={LOW_GROUP} src={ONES} | seti rd=2 imm=0x340
            quant sh=0 g={2 * line + 1} dst={HIGH_GROUP} src={ONES} | seti rd=3 imm=0x340
            | st bank=0 reg={LOW_GROUP} ra=2 imm=0 inc
            | st bank=1 reg={LOW_GROUP} ra=2 imm=0 inc
            | st bank=0 reg={HIGH_GROUP} ra=2 imm=0 inc
            | st bank=1 reg={HIGH_GROUP} ra=2 imm=0 inc
          out:
            | send ra=3 imm=0 inc
            | loop step0=0 step1=0 count=4 target=out
            | halt
    """


def setup(s, rng):
    """Programs, and pairs of ones in the reader's banks, so that QUANT shows scaling entries
    as they are."""
    s.load_identity()
    s.program("\n".join(["| nop"] * 31) + "\n| halt", SLIDE)
    s.program("| recv ra=0 imm=0x3F0\n| halt", WAITER)
    s.load_firmware({FAULT: bundle(0, control_raw(12))})
    for line, origin in READERS.items():
        s.program(reader_text(line), origin)
    s.program(f"""
            quant sh=0 g={2 * WORD_SEVEN_LINE + 1} dst={HIGH_GROUP} src={MASKED} | seti rd=2 imm=0x348
            | st bank=1 reg={HIGH_GROUP} ra=2 imm=0
            | send ra=2 imm=0
            | halt
    """, WORD_SEVEN_READER)
    s.load_pairs(READER_THREAD, {ONES: pack_pair([1] * 8), MASKED: pack_pair([1, 1, 1, 1, 0, 0, 1, 1])}, LOADER)
    for line in READERS:
        s.load_scaling(line, [rng.randint(-8192, 8191) for _ in range(16)])


def read_line(s, line, other=None):
    """Sends the sixteen entries of a scaling line out of the result port; with other, the
    line may hold those words instead, as a whole."""
    first = len(s.res)
    s.launch(READER_THREAD, READERS[line], *banks(s, READER_THREAD), res=True, expect=True)
    s.run_and_wait(READER_THREAD)
    if other is None:
        return
    kept = s.model.scaling[line]
    s.model.scaling[line] = sum((word & 0xFFFFFFFF) << (32 * w) for w, word in enumerate(other))
    expected = [s.model.scaling_group(2 * line), s.model.scaling_group(2 * line + 1)]
    s.model.scaling[line] = kept
    alternatives = []
    for values in expected:
        low, high = pack_pair(values)
        alternatives += [low, high]
    for index, alternative in enumerate(alternatives):
        word, _, _ = s.res[first + index]
        s.res[first + index] = (word, alternative if alternative != word else None, False)


def line_address(window, line, word):
    return (FIRMWARE if window == "firmware" else SCALING) + 32 * line + 4 * word


# Register decode

def misaligned(s):
    """A word transfer to an address that is not a multiple of four is not a listed address."""
    s.write_register(IRQ_ENABLE, 0x5A)
    for offset in (1, 2, 3):
        for address in (ID, STATUS, IRQ_ENABLE, thread_info(1)):
            s.op("READ_SIZE", address + offset, 2, ERR)
        s.write_register(IRQ_ENABLE + offset, 0xA5)
        s.op("READ_SIZE", line_address("scaling", 5, 3) + offset, 2, ERR)
        s.op("WRITE_SIZE", line_address("scaling", 5, 7) + offset, 0x1234_5678, ERR, 2)
        s.op("WRITE_SIZE", line_address("firmware", 40, 7) + offset, 0x1234_5678, ERR, 2)
        s.op("WRITE_SIZE", LAUNCH + offset, launch_word(1, SLIDE + 31, 2, 3), ERR, 2)
    s.read(IRQ_ENABLE, 0x5A, 0xFF)
    s.read(STATUS, s.model.status())
    s.write_register(IRQ_ENABLE, 0)
    read_line(s, 5)


# Line staging

def staging_orders(s, rng):
    """Staging words written in any order, through any line of either window, between reads of
    the windows and transfers that end in ERROR; only writes of words 0 to 6 store them."""
    for round_number in range(3):
        words = [rng.getrandbits(32) for _ in range(8)]
        order = list(range(7))
        rng.shuffle(order)
        for w in order:
            window = rng.choice(("firmware", "scaling"))
            line = rng.randrange(64)
            s.write(line_address(window, line, w), rng.getrandbits(32))
            s.read(line_address(rng.choice(("firmware", "scaling")), rng.randrange(64), w), 0)
            s.write(line_address(window, line, w), words[w])
            s.op("WRITE_SIZE", line_address(window, line, w), rng.getrandbits(32), ERR, round_number % 2)
            s.op("WRITE_SIZE", line_address(window, line, w) + 2, rng.getrandbits(32), ERR, 2)
            s.op("READ_SIZE", line_address(window, line, w), 2, OKAY)
        for w in range(8):
            s.read(line_address("scaling", 5, w), 0)
        s.op("WRITE_SIZE", line_address("scaling", 5, 7), rng.getrandbits(32), ERR, 1)
        s.write(line_address("scaling", 5, 7), words[7])
        s.staging = list(words)
        s.model.staging = list(words)
        s.model.write_line("scaling", 5, words)
        read_line(s, 5)

        # words 0 to 6 stay staged, so a line that differs in word 7 alone takes one write
        words[7] = rng.getrandbits(32)
        s.write_line("scaling", 6, words, full=False)
        read_line(s, 6)

    # pipelined bursts across a commit: the address phase that follows word 7 waits with it
    first, step = rng.getrandbits(32), 0x0101_0101 + 2 * rng.getrandbits(24)
    values = [(first + step * i) & 0xFFFFFFFF for i in range(8)]
    s.op("BURST", 0x10000 | line_address("scaling", 5, 4), 8, first, step)
    s.model.write_line("scaling", 5, s.staging[:4] + values[:4])
    s.op("BURST", 0x10000 | line_address("scaling", 6, 4), 3, values[0], 0)
    last = rng.getrandbits(32)
    s.write(line_address("scaling", 6, 7), last)
    s.staging = values[4:] + [values[0]] * 3 + [last]
    s.model.staging = list(s.staging)
    s.model.write_line("scaling", 6, s.staging)
    read_line(s, 5)
    read_line(s, 6)


def cut_commits(s, rng):
    """hresetn in each cycle of a line commit: the core writes the line as staged or not at all."""
    for attempt, cut in enumerate([1, 2, 3, 3, 4, 4, 4, 5, 5, 6, 3, 4, 4, 5, 8]):
        line = 5 + attempt % 2
        old = [(s.model.scaling[line] >> (32 * w)) & 0xFFFFFFFF for w in range(8)]
        new = [word ^ (1 + rng.getrandbits(31)) for word in old]
        for w in range(7):
            s.write(line_address("scaling", line, w), new[w])
        s.idle(attempt % 5)
        s.op("WRITE_ASYNC", line_address("scaling", line, 7), new[7])
        s.idle(cut)
        s.op("AHB_ASSERT")
        s.op("WAIT_ASYNC", 4)
        s.idle(6)
        s.op("AHB_RELEASE")
        s.model.ahb_reset()
        s.staging = [None] * 8
        s.model.write_line("scaling", line, new)
        read_line(s, line, other=old)
        s.write_line("scaling", line, new)
    s.read(IRQ_ENABLE, 0, 0xFF)


def commit_behind_refresh(s, rng):
    """A word 7 write in the first cycles after hresetn waits for the state request and is
    then committed to its own window. The other staged words are unknown after the reset,
    so we look at word 7 alone."""
    for attempt in range(8):
        s.write_line("scaling", WORD_SEVEN_LINE, [rng.getrandbits(32) for _ in range(8)])
        value = (s.model.scaling[WORD_SEVEN_LINE] >> 224) ^ (1 + rng.getrandbits(13)) ^ (rng.getrandbits(16) << 16)
        s.op("AHB_ASSERT")
        s.idle(1 + attempt % 3)
        s.op("AHB_RELEASE")
        s.model.ahb_reset()
        s.staging = [None] * 8
        s.idle(attempt % 4)
        s.write(line_address("scaling", WORD_SEVEN_LINE, 7), value)
        s.model.write_line("scaling", WORD_SEVEN_LINE, [0] * 7 + [value])
        s.launch(READER_THREAD, WORD_SEVEN_READER, *banks(s, READER_THREAD), res=True, expect=True)
        s.run_and_wait(READER_THREAD)


# STATUS copy against halt events

def event_against_launch(s):
    """A launch answered after a halt event of another thread, with a state taken before the
    core saw that event taken, must leave the halted thread halted."""
    for halting in range(4):
        other = (halting + 1 + halting % 2) % 4
        for skip in range(31, 11, -2):
            s.launch(halting, skip, *banks(s, halting), expect=True)
            s.launch(other, SLIDE + 31, *banks(s, other), expect=True)
            s.run(halting)
            s.run(other)
            bits = (1 << halting) | (1 << other)
            s.poll(IRQ_PENDING, bits, bits, tries=200)
            s.read(STATUS, s.model.status())
            s.clear_pending(bits)


def event_against_relaunch(s):
    """A launch of a thread whose halt event is on its way is rejected, or accepted once the
    event was taken; either way the thread shows halted once its events are in."""
    for halting in range(4):
        for skip in range(31, 11, -2):
            s.launch(halting, skip, *banks(s, halting), expect=True)
            word = launch_word(halting, SLIDE + 31, *banks(s, halting))
            s.write(LAUNCH, word, ANY)
            s.model.last_launch = word
            s.run(halting)
            s.idle(60)
            s.poll(IRQ_PENDING, 1 << halting, 1 << halting, tries=200)
            s.read(STATUS, s.model.status())
            s.read(thread_info(halting), SLIDE + 31, 0xFFF)
            s.read(LAUNCH, word, 0x3FFFF)
            s.clear_pending(1 << halting)


def event_after_ahb_reset(s, rng):
    """The state request after hresetn against a halt event that arrives before its answer,
    while LAUNCH still names the halting thread; the other threads' states, running, halted
    and halted on an error, come back, and THREAD_INFO is back at 0."""
    s.launch(0, WAITER, *banks(s, 0), pix=True, expect=True)
    s.run(0)
    for halting in (1, 2, 3):
        if halting == 2:
            s.launch(1, FAULT, *banks(s, 1), expect=True)
            s.run_and_wait(1)
        for skip in range(31, 5, -2):
            for hold in (1, 3):
                s.launch(halting, skip, *banks(s, halting), expect=True)
                s.op("AHB_ASSERT")
                s.idle(hold)
                s.op("AHB_RELEASE")
                s.model.ahb_reset()
                s.staging = [None] * 8
                s.run(halting)
                s.poll(IRQ_PENDING, 1 << halting, 0xFF, tries=200)
                s.idle(30)
                s.read(STATUS, s.model.status())
                for t in range(4):
                    s.read(thread_info(t), s.model.thread_info[t], 0xFFF)
                s.check_maps()
                s.clear_pending(1 << halting)
    s.feed([rng.getrandbits(64)])
    s.run_and_wait(0)
    s.read(STATUS, s.model.status())


def launch_behind_refresh(s):
    """A LAUNCH written in the first cycles after hresetn waits for the state request, and
    then for its own answer: a rejected one ends in ERROR and an accepted one runs."""
    for delay in range(10):
        for accepted in (False, True):
            s.op("AHB_ASSERT")
            s.idle(2)
            s.op("AHB_RELEASE")
            s.model.ahb_reset()
            s.staging = [None] * 8
            s.idle(delay)
            t = delay % 4
            if accepted:
                s.launch(t, SLIDE + 31, *banks(s, t), expect=True)
                s.run_and_wait(t)
            else:
                s.launch(t, SLIDE + 31, 4 + delay % 3, 4 + delay % 3, expect=False)
                s.read(STATUS, s.model.status())
            s.read(LAUNCH, s.model.last_launch, 0x3FFFF)

    # launches that the running waiter makes fail
    s.launch(0, WAITER, *banks(s, 0), pix=True, expect=True)
    s.run(0)
    for delay in (0, 3, 6):
        s.op("AHB_ASSERT")
        s.idle(3)
        s.op("AHB_RELEASE")
        s.model.ahb_reset()
        s.staging = [None] * 8
        s.idle(delay)
        s.launch(0, SLIDE + 31, *banks(s, 0), expect=False)
        s.launch(1, SLIDE + 31, *banks(s, 1), pix=True, expect=False)
        s.read(STATUS, s.model.status())
        s.check_maps()


# Halts

def error_codes(s):
    """Every thread halts with every error code."""
    s.program("""
            | nop
            sad u=0 n=0 off=0 ra=1 rb=2 rd=30 | st bank=1 reg=5 ra=0 imm=0x3E0
            | recv ra=0 imm=0x3E0
            tr2 row=0 dst=30
            tr1 row=3 src=1
    """, ERRORS)
    s.load_firmware({ERRORS: bundle(compute_raw(9), 0)})
    for t in (3, 2, 1, 0):
        for start in range(ERRORS, ERRORS + 5):
            s.launch(t, start, *banks(s, t), expect=True)
            s.run_and_wait(t)
            s.read(STATUS, s.model.status())


def sad_sharing(s, rng):
    """Four threads accumulate on SAD unit 1 at once, each into its own sum."""
    text = """
            | nop
          body:
            sad u=1 n=7 off=3 ra=1 rb=2 rd=10 | loop step0=0 step1=0 count=128 target=body
            | halt
    """
    s.program(text, SHARED_SAD)
    for t in range(4):
        s.load_pairs(t, {p: (rng.getrandbits(64), rng.getrandbits(64)) for p in range(12)}, LOADER)
    for t in (0, 2, 1, 3):
        s.launch(t, SHARED_SAD, *banks(s, t), expect=True)
    for t in (0, 2, 1, 3):
        s.run(t)
    s.poll(IRQ_PENDING, 0x0F, 0xFF, tries=400)
    s.clear_pending(0x0F)
    for t in range(4):
        s.dump_pairs(t, 10, 1, DUMPER)


def case_ahb_races():
    s = Scenario("ahb_races")
    rng = random.Random(77)
    s.op("RES_MODE", 1)
    setup(s, rng)
    misaligned(s)
    staging_orders(s, rng)
    cut_commits(s, rng)
    commit_behind_refresh(s, rng)
    event_against_launch(s)
    event_against_relaunch(s)
    event_after_ahb_reset(s, rng)
    launch_behind_refresh(s)
    s.feed([rng.getrandbits(64)])
    s.run_and_wait(0)
    s.read(STATUS, s.model.status())
    error_codes(s)
    sad_sharing(s, rng)
    return [s]
