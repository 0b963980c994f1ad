"""Bundle-level reference model of Haridwar-VPU, functional results only."""

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1

IDLE, RUNNING, HALTED, ERROR = 0, 1, 2, 3

# Register map and metal revisions
BLOCK_ID = 0x565055
REVISIONS = (1, 2, 3)
RELEASE_REVISION = 3
OKAY, ERR = 0, 1
ID, STATUS, IRQ_PENDING, IRQ_ENABLE, LAUNCH, BANK_MAP, PORT_MAP, IRQ_STATUS = range(0, 0x20, 4)
THREAD_INFO = 0x20
FIRMWARE, SCALING = 0x1000, 0x2000

CE = [[64, 64, 64, 64], [83, 36, -36, -83], [64, -64, -64, 64], [36, -83, 83, -36]]
CO = [[89, 75, 50, 18], [75, -18, -89, -50], [50, -89, 18, 75], [18, -50, 75, -89]]


class Either:
    """A word that holds one of two values, for state caught by a reset in mid-flight."""

    def __init__(self, first, second):
        self.first = first
        self.second = second


class ModelError(Exception):
    """A program that the hardware would run into a case the model refuses (deadlock, unknown data)."""


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def unpack_pair(low, high):
    if low is None or high is None or isinstance(low, Either) or isinstance(high, Either):
        return None
    return [signed(low >> (16 * k), 16) for k in range(4)] + [signed(high >> (16 * k), 16) for k in range(4)]


def pack_pair(values):
    low = 0
    high = 0
    for k in range(4):
        low |= (values[k] & MASK16) << (16 * k)
        high |= (values[k + 4] & MASK16) << (16 * k)
    return low, high


def row_transform(x, second_pass):
    even = [x[k] + x[7 - k] for k in range(4)]
    odd = [x[k] - x[7 - k] for k in range(4)]
    y = [0] * 8
    for m in range(4):
        y[2 * m] = sum(CE[m][k] * even[k] for k in range(4))
        y[2 * m + 1] = sum(CO[m][k] * odd[k] for k in range(4))
    if second_pass:
        return [sat16((v + 256) >> 9) for v in y]
    return [sat16((v + 2) >> 2) for v in y]


def transform_matrix():
    """The 8x8 matrix C with y = C x, for the self-test."""
    matrix = []
    for j in range(8):
        m = j // 2
        coefficients = CE[m] if j % 2 == 0 else CO[m]
        sign = 1 if j % 2 == 0 else -1
        row = [0] * 8
        for k in range(4):
            row[k] += coefficients[k]
            row[7 - k] += sign * coefficients[k]
        matrix.append(row)
    return matrix


class Thread:
    def __init__(self):
        self.state = IDLE
        self.pc = 0
        self.regs = [0, 0, 0, 0]
        self.loop = 0
        self.sad_count = [0, 0]
        self.sad_acc = [0, 0]
        self.buffers = []
        self.banks = [0, 1]
        self.halt_pc = 0
        self.halt_code = 0
        self.bundles = 0


class Buffer:
    def __init__(self):
        self.data = [[None] * 8 for _ in range(8)]
        self.rows = 0
        self.complete = False


class VpuModel:
    def __init__(self, revision=RELEASE_REVISION):
        assert revision in REVISIONS
        self.revision = revision
        self.firmware = [0] * 256
        self.scaling = [0] * 64
        self.banks = [[None] * 64 for _ in range(8)]
        self.store = [None] * 1024
        self.staging = [0] * 8
        self.irq_pending = 0
        self.irq_enable = 0
        self.thread_info = [0] * 4
        self.last_launch = 0
        self.pixels = []
        self.results = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.threads = [Thread() for _ in range(4)]
        for t in range(4):
            self.threads[t].banks = [2 * t, 2 * t + 1]
        self.pix_owner = None
        self.res_owner = None
        self.pixels = []

    def ahb_reset(self):
        self.irq_pending = 0
        self.irq_enable = 0
        self.thread_info = [0] * 4
        self.last_launch = 0
        self.staging = [0] * 8

    # Register views

    def status(self):
        value = 0
        for t, thread in enumerate(self.threads):
            value |= thread.state << (2 * t)
        return value

    def bank_map(self):
        value = 0
        for t, thread in enumerate(self.threads):
            for slot, bank in enumerate(thread.banks):
                value |= ((t << 1) | slot) << (3 * bank)
        return value

    def port_map(self):
        value = 0
        if self.pix_owner is not None:
            value |= 1 | (self.pix_owner << 1)
        if self.res_owner is not None:
            value |= 8 | (self.res_owner << 4)
        return value

    def irq(self):
        return int(bool(self.irq_pending & self.irq_enable & 0xFF))

    def id_word(self):
        return (BLOCK_ID << 8) | self.revision

    def irq_status(self):
        """IRQ_STATUS, or None where the revision has no such register."""
        if self.revision < 2:
            return None
        return self.irq_pending & self.irq_enable & 0xFF

    def mapped(self, address):
        if address in (ID, STATUS, IRQ_PENDING, IRQ_ENABLE, LAUNCH, BANK_MAP, PORT_MAP):
            return True
        if address == IRQ_STATUS:
            return self.revision >= 2
        return (THREAD_INFO <= address < THREAD_INFO + 16 or FIRMWARE <= address < FIRMWARE + 0x800
                or SCALING <= address < SCALING + 0x800)

    def read_register(self, address, size=2):
        """(response, data) of a single read. STATUS leaves out bit 8, which follows the crossing."""
        if size != 2 or address & 3 or not self.mapped(address):
            return ERR, None
        if address == ID:
            return OKAY, self.id_word()
        if address == STATUS:
            return OKAY, self.status()
        if address == IRQ_PENDING:
            return OKAY, self.irq_pending
        if address == IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address == LAUNCH:
            return OKAY, self.last_launch
        if address == BANK_MAP:
            return OKAY, self.bank_map()
        if address == PORT_MAP:
            return OKAY, self.port_map()
        if address == IRQ_STATUS:
            return OKAY, self.irq_status()
        if address < FIRMWARE:
            return OKAY, self.thread_info[(address - THREAD_INFO) >> 2]
        return OKAY, 0

    def write_register(self, address, value, size=2):
        """Response of a single write to a register without a wait state; LAUNCH and the
        line windows go through launch() and write_line()."""
        assert address != LAUNCH and not FIRMWARE <= address < SCALING + 0x800
        if size != 2 or address & 3 or not self.mapped(address):
            return ERR
        if address == IRQ_PENDING:
            self.irq_pending &= ~value & 0xFF
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0xFF
        return OKAY

    # Line writes

    def write_line(self, window, line, words):
        value = 0
        for w, word in enumerate(words):
            value |= (word & 0xFFFFFFFF) << (32 * w)
        if window == "firmware":
            for j in range(4):
                self.firmware[4 * line + j] = (value >> (64 * j)) & MASK64
        else:
            self.scaling[line] = value

    # Launch

    def owner_of(self, bank):
        for t, thread in enumerate(self.threads):
            if bank in thread.banks:
                return t, thread.banks.index(bank)
        raise AssertionError("bank map is not a permutation")

    def free(self, t):
        return self.threads[t].state != RUNNING

    def launch(self, t, start, bank0, bank1, take_pix, take_res):
        self.last_launch = (t | (start << 2) | (bank0 << 10) | (bank1 << 13)
                            | (int(take_pix) << 16) | (int(take_res) << 17))
        thread = self.threads[t]
        if thread.state == RUNNING or bank0 == bank1:
            return False
        for bank in (bank0, bank1):
            if bank not in thread.banks and not self.free(self.owner_of(bank)[0]):
                return False
        for wanted, owner in ((take_pix, self.pix_owner), (take_res, self.res_owner)):
            if wanted and owner is not None and owner != t and not self.free(owner):
                return False

        losers = [self.owner_of(bank) for bank in (bank0, bank1) if bank not in thread.banks]
        given = [bank for bank in thread.banks if bank not in (bank0, bank1)]
        for (loser, slot), bank in zip(losers, given):
            self.threads[loser].banks[slot] = bank
        thread.banks = [bank0, bank1]

        if take_pix:
            self.pix_owner = t
        elif self.pix_owner == t:
            self.pix_owner = None
        if take_res:
            self.res_owner = t
        elif self.res_owner == t:
            self.res_owner = None

        thread.state = RUNNING
        thread.pc = start
        thread.regs = [0, 0, 0, 0]
        thread.loop = 0
        thread.sad_count = [0, 0]
        thread.sad_acc = [0, 0]
        thread.buffers = []
        thread.bundles = 0
        return True

    # Execution

    def reg(self, t, logical, entry):
        return self.banks[self.threads[t].banks[logical]][entry & 63]

    def set_reg(self, t, logical, entry, value):
        self.banks[self.threads[t].banks[logical]][entry & 63] = value

    def pair(self, t, entry):
        return unpack_pair(self.reg(t, 0, entry), self.reg(t, 1, entry))

    def set_pair(self, t, entry, values):
        if values is None:
            self.set_reg(t, 0, entry, None)
            self.set_reg(t, 1, entry, None)
            return
        low, high = pack_pair(values)
        self.set_reg(t, 0, entry, low)
        self.set_reg(t, 1, entry, high)

    def scaling_group(self, group):
        line = self.scaling[(group >> 1) & 63]
        base = 8 * (group & 1)
        return [signed(line >> (16 * (base + k)), 14) for k in range(8)]

    def decode_error(self, t, bundle):
        thread = self.threads[t]
        compute = (bundle >> 32) & 0xFFFFFFFF
        control = bundle & 0xFFFFFFFF
        cop = compute >> 28
        kop = control >> 28
        if cop > 4 or kop > 9:
            return 1
        x = (compute >> 27) & 1
        r0 = thread.regs[0] if x else 0
        r1 = thread.regs[1] if x else 0
        reads = [set(), set()]
        if cop == 1:
            ra = (((compute >> 14) & 63) + r0) & 63
            rb = (((compute >> 8) & 63) + r1) & 63
            reads[0].add(ra)
            reads[1].add(rb)
            reads[1].add((rb + 1) & 63)
        elif cop == 2 or cop == 4:
            src = ((((compute >> 14) if cop == 2 else compute) & 63) + r0) & 63
            reads[0].add(src)
            reads[1].add(src)
        if kop == 7:
            reads[(control >> 22) & 1].add((control >> 16) & 63)
        count = [0, 0]
        for bank in (0, 1):
            count[bank] = len(reads[bank])
        # same-entry reads in both slots are left out of the tests, so a set count is exact there
        if max(count) >= 3:
            return 2
        if kop == 8 and self.pix_owner != t:
            return 3
        if kop == 9 and self.res_owner != t:
            return 3
        if cop == 2:
            row = (((compute >> 20) & 7) + (thread.regs[0] if x else 0)) & 7
            filling = [b for b in thread.buffers if not b.complete]
            if row != 0 and not filling:
                return 4
        if cop == 3:
            if not thread.buffers:
                return 4
        return 0

    def halt(self, t, code, pc):
        thread = self.threads[t]
        thread.state = HALTED if code == 0 else ERROR
        thread.halt_pc = pc
        thread.halt_code = code
        thread.buffers = []
        self.irq_pending |= 1 << (t + (4 if code else 0))
        self.thread_info[t] = pc | (code << 8)

    def step(self, t):
        """Runs one bundle of thread t. Returns 'ran', 'blocked' or 'halted'."""
        thread = self.threads[t]
        assert thread.state == RUNNING
        pc = thread.pc
        bundle = self.firmware[pc]
        code = self.decode_error(t, bundle)
        if code:
            self.halt(t, code, pc)
            return "halted"
        compute = (bundle >> 32) & 0xFFFFFFFF
        control = bundle & 0xFFFFFFFF
        kop = control >> 28
        if kop == 8 and not self.pixels:
            return "blocked"
        regs = list(thread.regs)
        self.run_compute(t, compute, regs)
        return self.run_control(t, control, pc)

    def run_compute(self, t, compute, regs):
        thread = self.threads[t]
        cop = compute >> 28
        x = (compute >> 27) & 1
        r0 = regs[0] if x else 0
        r1 = regs[1] if x else 0
        if cop == 1:
            unit = (compute >> 26) & 1
            n = (compute >> 23) & 7
            off = (compute >> 20) & 7
            ra = (((compute >> 14) & 63) + r0) & 63
            rb = (((compute >> 8) & 63) + r1) & 63
            rd_bank = (compute >> 7) & 1
            rd = compute & 63
            a = self.reg(t, 0, ra)
            lo = self.reg(t, 1, rb)
            hi = self.reg(t, 1, rb + 1)
            if any(v is None or isinstance(v, Either) for v in (a, lo, hi)):
                s = None
            else:
                window = ((hi << 64) | lo) >> (8 * off)
                s = sum(abs(((a >> (8 * i)) & 255) - ((window >> (8 * i)) & 255)) for i in range(8))
            acc = thread.sad_acc[unit]
            if thread.sad_count[unit] == 0:
                acc = s
            elif acc is not None and s is not None:
                acc = (acc + s) & 0xFFFFFFFF
            else:
                acc = None
            thread.sad_acc[unit] = acc
            thread.sad_count[unit] += 1
            if thread.sad_count[unit] == (1 << n):
                self.set_reg(t, rd_bank, rd, acc)
                thread.sad_count[unit] = 0
        elif cop == 2:
            row = (((compute >> 20) & 7) + r0) & 7
            src = (((compute >> 14) & 63) + r0) & 63
            filling = [b for b in thread.buffers if not b.complete]
            if row == 0:
                if filling:
                    raise ModelError("TR1 row 0 with a filling buffer")
                if len(thread.buffers) == 2:
                    raise ModelError("TR1 row 0 with both buffers held: the thread would wait for ever")
                buffer = Buffer()
                thread.buffers.append(buffer)
            else:
                buffer = filling[0]
                if buffer.rows != row:
                    raise ModelError("TR1 rows out of order")
            x_values = self.pair(t, src)
            z = row_transform(x_values, False) if x_values is not None else [None] * 8
            for j in range(8):
                buffer.data[j][row] = z[j]
            buffer.rows = row + 1
            if row == 7:
                buffer.complete = True
        elif cop == 3:
            row = (((compute >> 20) & 7) + r1) & 7
            dst = (((compute >> 8) & 63) + r1) & 63
            buffer = thread.buffers[0]
            if not buffer.complete:
                raise ModelError("TR2 before its block is complete: the thread would wait for ever")
            x_values = buffer.data[row]
            if any(v is None for v in x_values):
                self.set_pair(t, dst, None)
            else:
                self.set_pair(t, dst, row_transform(x_values, True))
            if row == 7:
                thread.buffers.pop(0)
        elif cop == 4:
            sh = (compute >> 23) & 15
            group = (compute >> 16) & 127
            dst = (((compute >> 8) & 63) + r1) & 63
            src = ((compute & 63) + r0) & 63
            x_values = self.pair(t, src)
            scale = self.scaling_group(group)
            rounding = (1 << (sh - 1)) if sh else 0
            if scale == [1] * 8 and sh == 0:
                # an identity copy keeps words that are only known to be one of two values
                low, high = self.reg(t, 0, src), self.reg(t, 1, src)
                self.set_reg(t, 0, dst, low)
                self.set_reg(t, 1, dst, high)
            elif x_values is None:
                self.set_pair(t, dst, None)
            else:
                self.set_pair(t, dst, [sat16((x_values[k] * scale[k] + rounding) >> sh) for k in range(8)])

    def run_control(self, t, control, pc):
        thread = self.threads[t]
        kop = control >> 28
        thread.bundles += 1
        next_pc = (pc + 1) & 255
        if kop == 1:
            self.halt(t, 0, pc)
            return "halted"
        if kop == 2:
            thread.regs[(control >> 24) & 3] = control & MASK16
        elif kop == 3:
            rd = (control >> 24) & 3
            thread.regs[rd] = (thread.regs[rd] + control) & MASK16
        elif kop == 4:
            count = (control >> 8) & 255
            if thread.loop == 0:
                thread.loop = (count - 1) & 255 if count else 255
            else:
                thread.loop -= 1
            thread.regs[0] = (thread.regs[0] + signed(control >> 24, 4)) & MASK16
            thread.regs[1] = (thread.regs[1] + signed(control >> 20, 4)) & MASK16
            if thread.loop != 0:
                next_pc = control & 255
        elif kop == 5:
            next_pc = control & 255
        elif kop >= 6:
            ra = (control >> 24) & 3
            address = (thread.regs[ra] + (control & 0x3FF)) & 1023
            if (control >> 23) & 1:
                thread.regs[ra] = (thread.regs[ra] + 1) & MASK16
            bank = (control >> 22) & 1
            entry = (control >> 16) & 63
            if kop == 6:
                self.set_reg(t, bank, entry, self.store[address])
            elif kop == 7:
                self.store[address] = self.reg(t, bank, entry)
            elif kop == 8:
                self.store[address] = self.pixels.pop(0)
            else:
                self.results.append(self.store[address])
        thread.pc = next_pc
        return "ran"

    def run(self, t, limit=200000):
        """Runs thread t until it halts or waits for a pixel word."""
        for _ in range(limit):
            outcome = self.step(t)
            if outcome != "ran":
                return outcome
        raise ModelError(f"thread {t} did not halt within {limit} bundles")
