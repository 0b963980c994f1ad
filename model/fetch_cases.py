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
