"""Assembler for the Haridwar-VPU microcode (compute slot | control slot per bundle)."""

import re

COMPUTE_OPS = {"nop": 0, "sad": 1, "tr1": 2, "tr2": 3, "quant": 4}
CONTROL_OPS = {"nop": 0, "halt": 1, "seti": 2, "addi": 3, "loop": 4, "jmp": 5,
               "ld": 6, "st": 7, "recv": 8, "send": 9}


def field(value, width, name):
    if value < 0:
        value += 1 << width
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name}={value} does not fit {width} bits")
    return value


# Compute slot encoders

def sad(u, n, off, ra, rb, rd, rd_bank=0, x=False):
    return ((1 << 28) | (int(x) << 27) | (field(u, 1, "u") << 26) | (field(n, 3, "n") << 23)
            | (field(off, 3, "off") << 20) | (field(ra, 6, "ra") << 14) | (field(rb, 6, "rb") << 8)
            | (field(rd_bank, 1, "rd_bank") << 7) | field(rd, 6, "rd"))


def tr1(row, src, x=False):
    return (2 << 28) | (int(x) << 27) | (field(row, 3, "row") << 20) | (field(src, 6, "src") << 14)


def tr2(row, dst, x=False):
    return (3 << 28) | (int(x) << 27) | (field(row, 3, "row") << 20) | (field(dst, 6, "dst") << 8)


def quant(sh, g, dst, src, x=False):
    return ((4 << 28) | (int(x) << 27) | (field(sh, 4, "sh") << 23) | (field(g, 7, "g") << 16)
            | (field(dst, 6, "dst") << 8) | field(src, 6, "src"))


def compute_raw(op, bits=0):
    return (field(op, 4, "op") << 28) | (bits & 0x0FFFFFFF)


# Control slot encoders

def halt():
    return 1 << 28


def seti(rd, imm):
    return (2 << 28) | (field(rd, 2, "rd") << 24) | field(imm, 16, "imm")


def addi(rd, imm):
    return (3 << 28) | (field(rd, 2, "rd") << 24) | field(imm, 16, "imm")


def loop(step0, step1, count, target):
    return ((4 << 28) | (field(step0, 4, "step0") << 24) | (field(step1, 4, "step1") << 20)
            | (field(count & 0xFF, 8, "count") << 8) | field(target, 8, "target"))


def jmp(target):
    return (5 << 28) | field(target, 8, "target")


def _memory(op, ra, imm, inc, bank=0, reg=0):
    return ((op << 28) | (field(ra, 2, "ra") << 24) | (int(inc) << 23) | (field(bank, 1, "bank") << 22)
            | (field(reg, 6, "reg") << 16) | field(imm & 0x3FF, 10, "imm"))


def ld(bank, reg, ra, imm, inc=False):
    return _memory(6, ra, imm, inc, bank, reg)


def st(bank, reg, ra, imm, inc=False):
    return _memory(7, ra, imm, inc, bank, reg)


def recv(ra, imm, inc=False):
    return _memory(8, ra, imm, inc)


def send(ra, imm, inc=False):
    return _memory(9, ra, imm, inc)


def control_raw(op, bits=0):
    return (field(op, 4, "op") << 28) | (bits & 0x0FFFFFFF)


def bundle(compute=0, control=0):
    return ((compute & 0xFFFFFFFF) << 32) | (control & 0xFFFFFFFF)


# Text form
#   label:
#   sad u=0 n=5 off=1 ra=0 rb=0 rd=3 rdbank=0 x | loop step0=1 step1=1 count=32 target=label
# Either slot may be left out. Numbers are decimal or 0x hex, labels stand for bundle addresses.

_COMPUTE_ARGS = {
    "nop": [], "sad": ["u", "n", "off", "ra", "rb", "rd", "rdbank"], "tr1": ["row", "src"],
    "tr2": ["row", "dst"], "quant": ["sh", "g", "dst", "src"]}
_CONTROL_ARGS = {
    "nop": [], "halt": [], "seti": ["rd", "imm"], "addi": ["rd", "imm"],
    "loop": ["step0", "step1", "count", "target"], "jmp": ["target"],
    "ld": ["bank", "reg", "ra", "imm"], "st": ["bank", "reg", "ra", "imm"],
    "recv": ["ra", "imm"], "send": ["ra", "imm"]}


def _parse_slot(text, labels, table, compute):
    words = text.split()
    if not words:
        return 0
    name = words[0].lower()
    if name not in table:
        raise ValueError(f"unknown op {name!r}")
    args = {"x": False, "inc": False}
    for word in words[1:]:
        if word in ("x", "inc"):
            args[word] = True
            continue
        key, value = word.split("=")
        if key not in table[name]:
            raise ValueError(f"{name} takes no {key}")
        args[key] = labels[value] if value in labels else int(value, 0)
    get = lambda k: args.get(k, 0)
    if compute:
        if name == "nop":
            return 0
        if name == "sad":
            return sad(get("u"), get("n"), get("off"), get("ra"), get("rb"), get("rd"), get("rdbank"), args["x"])
        if name == "tr1":
            return tr1(get("row"), get("src"), args["x"])
        if name == "tr2":
            return tr2(get("row"), get("dst"), args["x"])
        return quant(get("sh"), get("g"), get("dst"), get("src"), args["x"])
    if name == "nop":
        return 0
    if name == "halt":
        return halt()
    if name in ("seti", "addi"):
        return (seti if name == "seti" else addi)(get("rd"), get("imm"))
    if name == "loop":
        return loop(get("step0"), get("step1"), get("count"), get("target"))
    if name == "jmp":
        return jmp(get("target"))
    if name in ("ld", "st"):
        return (ld if name == "ld" else st)(get("bank"), get("reg"), get("ra"), get("imm"), args["inc"])
    return (recv if name == "recv" else send)(get("ra"), get("imm"), args["inc"])


def assemble(text, origin=0):
    """Returns {bundle address: 64-bit bundle} for the program text placed at origin."""
    lines = []
    labels = {}
    address = origin
    for raw in text.splitlines():
        line = raw.split("#")[0].strip()
        while True:
            match = re.match(r"^([A-Za-z_]\w*):\s*(.*)$", line)
            if not match:
                break
            labels[match.group(1)] = address
            line = match.group(2).strip()
        if line.startswith("@"):
            address = int(line[1:], 0)
            continue
        if line:
            lines.append((address, line))
            address += 1
    image = {}
    for address, line in lines:
        if "|" in line:
            left, right = line.split("|", 1)
        else:
            first = line.split()[0].lower()
            left, right = (line, "") if first in COMPUTE_OPS and first != "nop" else ("", line)
        image[address & 0xFF] = bundle(_parse_slot(left, labels, _COMPUTE_ARGS, True),
                                       _parse_slot(right, labels, _CONTROL_ARGS, False))
    return image, labels
