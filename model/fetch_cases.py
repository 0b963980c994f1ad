"""Fetch under contention: every thread in turn runs back and forth across lines while the
other three jump between lines of their own, so that line requests wait and land in either
buffer."""

from scenario import *  # noqa: F403

WORDS = 0x3C0
FILLER = 0xD0
SPIN_ORIGIN = 0x80
LINES = 16


def fill(s, t, first, words):
    s.fill_store(t, first, words, FILLER)


def back_and_forth(origin, landing):
    """Sixteen lines in which bundle 1 of each line after the first jumps once to bundle
    landing of the line before, so that most jumps ask again for a line that the prefetch has
    just replaced. Every other bundle sends a word of its own, so a bundle taken from a wrong
    line or too early shows on the result port."""
    text = ["| seti rd=3 imm=%d" % WORDS]
    for index in range(1, 4 * LINES - 1):
        line, slot = divmod(index, 4)
        if slot == 1 and line > 0:
            target = origin + 4 * (line - 1) + landing
            text.append(f"| loop step0=0 step1=0 count=2 target={target}")
        else:
            text.append(f"| send ra=3 imm={index}")
    text.append("| halt")
    return "\n".join(text)


def spinner(origin, count):
    """Jumps between two lines eight bundles apart, each jump a line request."""
    return f"""
            x: | loop step0=0 step1=0 count={count} target=y
               | halt
            @{origin + 8}
            y: | loop step0=0 step1=0 count={count} target=x
               | halt
    """


def case_fetch_lines():
    s = Scenario("fetch_lines")
    s.op("RES_MODE", 1)
    fill(s, 0, WORDS, [0x0E00_0000_0000_0000 | (0x0101 * i) | (i << 40) for i in range(4 * LINES)])
    origins = {2: 0x00, 3: 0x40}
    for landing, origin in origins.items():
        s.program(back_and_forth(origin, landing), origin)
    for t in range(4):
        s.program(spinner(SPIN_ORIGIN + 0x10 * t, 48), SPIN_ORIGIN + 0x10 * t)

    for landing, origin in origins.items():
        for sender in range(4):
            others = [t for t in range(4) if t != sender]
            for t in others:
                s.launch(t, SPIN_ORIGIN + 0x10 * t, *s.model.threads[t].banks, expect=True)
            s.launch(sender, origin, *s.model.threads[sender].banks, res=True, expect=True)
            for t in others + [sender]:
                assert s.run(t) == "halted", f"{s.name}: thread {t} did not halt"
            for t in others + [sender]:
                s.wait_halt(t)
    s.read(STATUS, s.model.status())
    return [s]


STRAIGHT_SENDS = 48
STRAIGHT_TURNS = 20


def straight_programs():
    spinner = ["| nop"] * 96 + ["| loop step0=0 step1=0 count=12 target=0", "| halt"]
    sender = (["@104", "| seti rd=2 imm=0"] + ["| send ra=2 imm=0 inc"] * STRAIGHT_SENDS
              + [f"| loop step0=0 step1=0 count={STRAIGHT_TURNS} target=105", "| halt"])
    jumper = ["@160", "| seti rd=0 imm=0", "| nop", "| nop", "| nop", "| jmp target=168", "| nop", "| nop", "| nop",
              "| loop step0=0 step1=0 count=0 target=164", "| halt"]
    return "\n".join(spinner + sender + jumper)


def case_fetch_straight():
    """Thread 0 sends a word from each of 48 bundles in a row, twenty times over, while
    threads 1 to 3 keep the firmware memory busy with line requests."""
    s = Scenario("fetch_straight")
    s.op("RES_MODE", 1)
    total = STRAIGHT_SENDS * STRAIGHT_TURNS
    words = [0x5A00_0000_0000_0000 | (i << 32) | (0x0101 * (i & 0xFF)) for i in range(total)]
    for first in range(0, total, 240):
        fill(s, 0, first, words[first:first + 240])
    s.program(straight_programs(), 0)
    s.drain()
    s.op("RES_MARK")
    for t in (1, 2, 3):
        s.launch(t, 160 if t == 1 else 0, *s.model.threads[t].banks, expect=True)
    s.launch(0, 104, *s.model.threads[0].banks, res=True, expect=True)
    for t in (1, 2, 3, 0):
        assert s.run(t) == "halted", f"{s.name}: thread {t} did not halt"
    for t in (1, 2, 3, 0):
        s.wait_halt(t)
    assert [word for word, _, _ in s.res] == words

    # Bundles of one pass issue back to back. The turn of the loop refetches
    # line 26 and then line 27, which together may take up to the interface's
    # bound for a refetch: bundle 108, the first of the line after the target,
    # issues at most 10 cycles after the LOOP, which issues one cycle after
    # bundle 152. Bundles 105 to 107 of the target line still issue back to back.
    for index in range(1, total):
        turn, place = divmod(index, STRAIGHT_SENDS)
        if place == 0:
            s.op("CHECK_GAP", index - 1, index, 2 | (5 << 28), 5000 + index)
        elif place == 3 and turn > 0:
            s.op("CHECK_GAP", index - 4, index, 5 | (6 << 28), 5000 + index)
        else:
            s.op("CHECK_GAP", index - 1, index, 1, 5000 + index)
    s.read(STATUS, s.model.status())
    return [s]


# Read-after-write pairs on SAD unit 0 in the sender's compute slot. The second
# bundle of each pair is the last of its line and waits for the first one's
# result, 1, 2, 3, 1 and 2 cycles.
WAIT_PAIRS = ((111, 115), (120, 123), (129, 131), (135, 139), (144, 147))
SAD_LATENCY = 4
WAIT_OFFSETS = range(8)


def wait_programs():
    spinner = ["| nop"] * 96 + ["| loop step0=0 step1=0 count=12 target=0", "| halt"]
    compute = {}
    for number, (first, second) in enumerate(WAIT_PAIRS):
        compute[first] = f"sad u=0 n=0 off=0 ra=5 rb=9 rd={20 + number} rdbank=0"
        compute[second] = f"sad u=0 n=0 off=0 ra={20 + number} rb=9 rd={30 + number} rdbank=0"
    sender = ["@104", "| seti rd=2 imm=0"]
    for address in range(105, 105 + STRAIGHT_SENDS):
        sender.append(f"{compute.get(address, '')} | send ra=2 imm=0 inc")
    sender += [f"| loop step0=0 step1=0 count={STRAIGHT_TURNS} target=105", "| halt"]
    jumper = ["@160", "| seti rd=0 imm=0", "| nop", "| nop", "| nop", "| jmp target=168", "| nop", "| nop", "| nop",
              "| loop step0=0 step1=0 count=0 target=164", "| halt"]
    return "\n".join(spinner + sender + jumper)


def case_fetch_wait():
    """The straight run of fetch_straight with a wait at the last bundle of five lines in
    each pass, repeated with the sender launched at eight different cycles, so that in some
    passes the early line is granted while the thread waits."""
    s = Scenario("fetch_wait")
    s.op("RES_MODE", 1)
    total = STRAIGHT_SENDS * STRAIGHT_TURNS
    words = [0x5B00_0000_0000_0000 | (i << 32) | (0x0101 * (i & 0xFF)) for i in range(total)]
    for first in range(0, total, 240):
        fill(s, 0, first, words[first:first + 240])
    s.program(wait_programs(), 0)
    s.drain()
    waits = {second - 105: SAD_LATENCY + 1 - (second - first) for first, second in WAIT_PAIRS}
    for offset in WAIT_OFFSETS:
        s.op("RES_MARK")
        first_word = len(s.res)
        for t in (1, 2, 3):
            s.launch(t, 160 if t == 1 else 0, *s.model.threads[t].banks, expect=True)
        s.op("IDLE_CLK", offset)
        s.launch(0, 104, *s.model.threads[0].banks, res=True, expect=True)
        for t in (1, 2, 3, 0):
            assert s.run(t) == "halted", f"{s.name}: thread {t} did not halt"
        for t in (1, 2, 3, 0):
            s.wait_halt(t)
        assert [word for word, _, _ in s.res[first_word:]] == words

        # Every bundle after a wait issues in the cycle after the one before,
        # the turn of the loop within the interface's refetch bound as in
        # fetch_straight, and each waiting bundle exactly its wait late.
        for index in range(1, total):
            turn, place = divmod(index, STRAIGHT_SENDS)
            if place == 0:
                s.op("CHECK_GAP", index - 1, index, 2 | (5 << 28), 6000 + index)
            elif place == 3 and turn > 0:
                s.op("CHECK_GAP", index - 4, index, 5 | (6 << 28), 6000 + index)
            else:
                s.op("CHECK_GAP", index - 1, index, 1 + waits.get(place, 0), 6000 + index)
    s.read(STATUS, s.model.status())
    return [s]
