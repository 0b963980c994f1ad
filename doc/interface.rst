Haridwar-VPU interface
======================

Haridwar-VPU is seen from outside through three interfaces: the AHB-Lite
subordinate on the west edge (launches, firmware, scaling lists, status and the
interrupt), the pixel input port on the north edge and the result output port on
the south edge. This page gives everything that can be observed at those ports,
so that a testbench can be written from it alone. Times are in cycles of the
clock named. Bit fields are written ``[msb:lsb]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, registered level
   * - ``pix_valid``, ``pix_data[63:0]``
     - in
     - 1, 64
     - clk
     - pixel words from the frame-buffer DMA
   * - ``pix_ready``
     - out
     - 1
     - clk
     - pixel FIFO can take a word
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - 1, 64
     - clk
     - result words to the entropy coder
   * - ``res_ready``
     - in
     - 1
     - clk
     - entropy coder takes the word
   * - ``scan_en``, ``scan_in[11:0]``
     - in
     - 1, 12
     - clk
     - scan shift enable and chain inputs; 0 in functional mode
   * - ``scan_out[11:0]``
     - out
     - 12
     - clk
     - chain outputs

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted for protocol
completeness and ignored. Every burst is handled as a sequence of single
transfers.

Programming model
-----------------

The block holds four threads. Each thread runs microcode from the firmware
memory and owns two register banks (its logical banks 0 and 1) out of eight, and
optionally the pixel port, the result port or both. The controller writes
firmware lines and scaling lists, then launches a thread with a start address, a
bank pair and its ports. The thread runs until it executes a ``HALT`` or makes
an error, and then raises a halt event, which sets a pending bit and can raise
``irq``.

A typical use is: load firmware and scaling lists, launch thread 0 with the
pixel port to receive a block into the local store, and when it halts launch
thread 1 with the bank of thread 0 that holds the block, and the result port, to
transform, quantize and send it.

AHB-Lite register map
---------------------

Every register is 32 bits wide and takes word accesses only. Byte or halfword
transfers (``ahb_hsize`` other than 2) and transfers to addresses not listed are
answered with a two-cycle ERROR response and have no effect. Reads of
write-only locations return 0. Writes to read-only registers are ignored and
answered OKAY. Bits that a register's row does not name read 0, and writes to
them are ignored. Register reads and writes, other than the three below, take no
wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x56505503
     - [31:8] block identifier 0x565055; [7:0] revision of the function
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x00000000
     - [2t+1:2t] state of thread t (0 idle, 1 running, 2 halted, 3 halted on an
       error); [8] core in reset
   * - 0x0008
     - ``IRQ_PENDING``
     - R/W1C
     - 0
     - [3:0] halt event of thread 3..0; [7:4] error halt event of thread 3..0
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [7:0] enable for each bit of ``IRQ_PENDING``
   * - 0x0010
     - ``LAUNCH``
     - W (read: last value written, accepted or not)
     - 0
     - [1:0] thread; [9:2] start bundle address; [12:10] bank for logical
       bank 0; [15:13] bank for logical bank 1; [16] take the pixel port;
       [17] take the result port
   * - 0x0014
     - ``BANK_MAP``
     - RO
     - 0x00FAC688
     - for bank b, bits [3b+2:3b] = owner thread [3b+2:3b+1] and the
       owner's logical slot [3b]
   * - 0x0018
     - ``PORT_MAP``
     - RO
     - 0
     - [0] pixel port owned, [2:1] its owner (0 when not owned); [3] result
       port owned, [5:4] its owner (0 when not owned)
   * - 0x001C
     - ``IRQ_STATUS``
     - RO
     - 0
     - [7:0] ``IRQ_PENDING[7:0]`` AND ``IRQ_ENABLE[7:0]``; [31:8] 0
   * - 0x0020 + 4t
     - ``THREAD_INFO[t]``
     - RO
     - 0
     - [7:0] bundle address of the last halt of thread t; [11:8] its error
       code
   * - 0x1000 to 0x17FC
     - ``FIRMWARE``
     - W
     -
     - word w of firmware line l at 0x1000 + 32l + 4w
   * - 0x2000 to 0x27FC
     - ``SCALING``
     - W
     -
     - word w of scaling line l at 0x2000 + 32l + 4w

After reset the bank map is the identity pairing: thread t owns bank 2t as its
logical bank 0 and bank 2t+1 as its logical bank 1. No thread owns a port.

The revision in ``ID[7:0]`` names the function that the ports show: 0x01 is
that of release 1.0, 0x02 that of releases 1.1 to 1.4, and 0x03 that of
releases 1.5 and 1.6. It moves with
every change of function, whether the change is made in all layers or in the
metal layers only, so software can tell the functions apart. A new layout of
an unchanged function, as release 1.2 is, keeps the number. The differences
between the revisions are listed under "Changes between releases" below.

``STATUS``, ``BANK_MAP`` and ``PORT_MAP`` are copies, in the ``hclk`` domain, of
state held in the core. They are brought up to date by every answer of the core
to a command (a launch or a status request) and by every halt event, so they
lag the core by the crossing time. A halt event with none ahead of it reaches
the copies and ``IRQ_PENDING`` at most four ``hclk`` cycles and one ``clk``
cycle after its thread counts as halted. Each event that waits behind another
takes at most one handshake more, eight ``hclk`` cycles and eight ``clk``
cycles.

Line writes
~~~~~~~~~~~

The firmware and scaling memories are written a whole line (256 bits) at a
time. One staging buffer of eight 32-bit words serves both windows. A write of
word w (0 to 6) of any line in either window only stores the word in staging
word w, with no wait state. A write of word 7 of line l stores it and then
commits all eight staged words as line l of the memory that the window names.
Word w of the line holds line bits [32w+31:32w]. The commit write waits with
``ahb_hreadyout`` low until the core has written the line, then ends OKAY, or
ERROR if the core is in reset (the line is then not written). A command that
the core carried out just before its reset may end OKAY or ERROR: a line
commit leaves the line written, and the launched thread is idle after the
reset. A command not yet carried out ends in ERROR and is never executed.
Staging words
keep their values after a commit, so a line that differs only in word 7 from
the previous one needs one write.

Launch
~~~~~~

A write to ``LAUNCH`` waits with ``ahb_hreadyout`` low until the core has
decided, and ends OKAY if the launch was accepted and ERROR if it was rejected.
A launch of thread T with banks (B0, B1) and ports P is accepted only if all of
these hold, judged on the core's state at the start of the cycle of the
decision:

1. the core is not in reset;
2. T is idle or halted;
3. B0 differs from B1;
4. each of B0 and B1 that T does not own now is owned by a thread that is idle
   or halted;
5. each port named in P that another thread owns now is owned by a thread that
   is idle or halted.

A thread whose halt event has not yet been taken by the AHB side counts as
running in these checks. A rejected launch changes nothing.

An accepted launch gives T bank B0 as its logical bank 0 and B1 as its logical
bank 1. Each of T's old banks that is not among B0 and B1 is handed to a thread
that loses a bank to T, so the bank map stays a permutation. The pairing is:
the banks that T gives up, in the order of T's old slots (slot 0 first), go to
the losing threads in the order of T's new slots (the loser of B0 first), and
each takes the slot in which it lost its bank.

Example: thread 0 owns (0, 1) and thread 1 owns (2, 3), both halted. Launching
thread 0 with (3, 0) takes bank 3 from slot 1 of thread 1, keeps bank 0 and
gives up bank 1. Thread 1 then owns (2, 1) and thread 0 owns (3, 0).
Launching thread 0 with (2, 3) instead gives bank 0 to slot 0 of thread 1 and
bank 1 to slot 1 of thread 1.

Each accepted launch sets T's port ownership afresh: T owns exactly the ports
named in P. A named port owned by another thread moves to T. A port that T
owned and does not name becomes unowned. An unowned port can be taken by any
launch.

An accepted launch sets T running at the start address with its scalar
registers, loop counter and SAD counters at zero. Register bank and local store
contents are not changed.

Interrupt
~~~~~~~~~

When thread t halts with error code 0 its halt event sets ``IRQ_PENDING[t]``;
with a nonzero code it sets ``IRQ_PENDING[4+t]``. The event also sets
``STATUS`` for the thread to halted or halted on an error and fills
``THREAD_INFO[t]``, in the same ``hclk`` cycle as the pending bit. ``irq`` is a register, high while any bit of
``IRQ_PENDING & IRQ_ENABLE`` is set. Writing ones to ``IRQ_PENDING`` clears
those bits. If an event sets a bit in the same cycle as a write clears it, the
bit stays set.

``IRQ_STATUS`` shows which pending bits drive ``irq``, so that an interrupt
handler needs one read. It is read like every other register, from the
register values at the data phase of the read, with no wait state. A halt event
that sets a bit of ``IRQ_PENDING`` in the data phase of a read of
``IRQ_STATUS`` is not seen by that read and is seen by the next one. A read
that follows a write of ``IRQ_PENDING`` or ``IRQ_ENABLE`` directly (its address
phase in the write's data phase) sees the written value: the cleared bits are 0
and the new enables apply. ``irq`` itself rises and falls one ``hclk`` cycle
after ``IRQ_STATUS`` becomes nonzero or zero, since it is a register.

Example: with ``IRQ_ENABLE`` = 0x0F, thread 2 halts with error code 0 and sets
``IRQ_PENDING[2]``. ``IRQ_STATUS`` reads 0x00000004 and ``irq`` is high. A
write of 0x04 to ``IRQ_PENDING`` clears the bit, and a read of ``IRQ_STATUS``
right after it returns 0. A halt of thread 1 with error code 3 sets
``IRQ_PENDING[5]``, which ``IRQ_ENABLE`` masks: ``IRQ_STATUS`` stays 0 and
``irq`` stays low.

Thread states in ``STATUS`` change to running when the core accepts a launch and
to a halted state when the halt event arrives in the ``hclk`` domain.

Microcode
---------

The firmware memory holds 256 bundles of 64 bits in 64 lines of four. Bundle
address a is bundle a[1:0] of line a[7:2], at line bits [64j+63:64j] for
j = a[1:0]. Bits [63:32] are the compute slot and bits [31:0] the control slot.
Both slots of a bundle issue together, or the whole bundle waits.

Thread state
~~~~~~~~~~~~

Each thread has a program counter (8 bits), four 16-bit scalar registers r0 to
r3, a loop counter (8 bits) and, in each SAD unit, a sum counter and
accumulator. All are zero after a launch.

A register operand names a logical bank (0 or 1) and an entry (0 to 63). A
register pair with index i is entry i of logical bank 0 (the low word) together
with entry i of logical bank 1 (the high word). A pair holds eight signed 16-bit
values, value k in bits [16k+15:16k] of the low word for k < 4 and of the high
word for k >= 4.

In the compute slot, bit [27] (X) makes the operand indices relative:
fields marked "a" add r0[5:0] and fields marked "b" add r1[5:0], modulo 64,
and row fields add r0[2:0] (TR1) or r1[2:0] (TR2), modulo 8.

Compute slot (bits [63:32] of the bundle, given here as [31:0])
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - [31:28]
     - Name
     - Fields
     - Operation
   * - 0
     - NOP
     -
     - nothing
   * - 1
     - SAD
     - [26] unit u; [25:23] n; [22:20] off; [19:14] ra (a); [13:8] rb (b);
       [7] rd bank; [5:0] rd
     - sum of absolute differences on SAD unit u (below)
   * - 2
     - TR1
     - [22:20] row (a); [19:14] src pair (a)
     - transform pass 1 of one row into the transpose buffer
   * - 3
     - TR2
     - [22:20] row (b); [13:8] dst pair (b)
     - transform pass 2 of one row from the transpose buffer
   * - 4
     - QUANT
     - [26:23] sh; [22:16] group g; [13:8] dst pair (b); [5:0] src pair (a)
     - quantize eight values against a scaling group
   * - other
     -
     -
     - illegal, error 1

Unused field bits are ignored.

**SAD.** Let a be logical bank 0 entry ra, as bytes a0 to a7 (byte i in bits
[8i+7:8i]), and let w be bytes off to off+7 of the 128-bit value
{bank 1 entry rb+1, bank 1 entry rb} (entry rb+1 modulo 64). The op adds
s = sum over i of abs(a_i - w_i), bytes taken as unsigned, to the thread's
accumulator in unit u, or sets the accumulator to s when the thread's sum
counter in that unit is 0. The counter then counts up. When it reaches 2^n or more, the
op writes the 32-bit accumulator, zero-extended to 64 bits, to register rd of
logical bank "rd bank", and the counter returns to 0. With n = 5 a 16x16
candidate takes 32 SAD ops and writes one result. SAD units 0 and 1 each take
one op per cycle.

**TR1, TR2 (8x8 two-pass integer transform).** For an input row x0 to x7,
the row transform computes

- E_k = x_k + x_{7-k} and O_k = x_k - x_{7-k} for k = 0 to 3, exactly
  (17 bits);
- y_{2m} = sum over k of CE[m][k] * E_k and y_{2m+1} = sum over k of
  CO[m][k] * O_k, exactly, with

  ====  ====  ====  ====  =====  ====  ====  ====  ====
  CE    k=0   k=1   k=2   k=3    CO    k=0   k=1   k=2   k=3
  m=0   64    64    64    64     m=0   89    75    50    18
  m=1   83    36    -36   -83    m=1   75    -18   -89   -50
  m=2   64    -64   -64   64     m=2   50    -89   18    75
  m=3   36    -83   83    -36    m=3   18    -50   75    -89
  ====  ====  ====  ====  =====  ====  ====  ====  ====

- pass 1 output z_j = sat16((y_j + 2) >> 2), pass 2 output
  z_j = sat16((y_j + 256) >> 9), where >> is an arithmetic shift and sat16
  clamps to -32768..32767.

TR1 takes x from register pair src and writes z_j to element [j][row] of the
thread's filling transpose buffer. TR2 takes x_c = element [row][c] of the
thread's oldest complete transpose buffer and writes z to register pair dst.
For a block X, with row r of X given to TR1 row r, TR2 row k holds column k
of C X C^T (with the rounding of each pass), where C is the 8x8 matrix whose
row 2m is CE[m] applied to E and row 2m+1 is CO[m] applied to O.

The butterfly has two transpose buffers. They belong to one thread at a time.
The first TR1 row 0 of a thread takes a free buffer as its filling buffer; a
TR1 row 0 of another thread waits while either buffer belongs to a different
thread. A buffer is complete once TR1 row 7 has written it. TR2 waits until the
thread's oldest buffer is complete, and TR2 row 7 frees that buffer. TR1 row 0
waits for a free buffer. The firmware issues the rows of a block in order 0 to
7 in each pass. Both buffers are freed when their owner halts.

TR1 with a row other than 0 while the thread has no filling buffer, and TR2
while the thread owns no filling or complete buffer, are illegal (error 4).

Each TR1 or TR2 occupies the multipliers for 32 / ``NUM_MULT`` cycles (2 at 16),
during which the butterfly takes no other op. A thread that interleaves pass 1
of block n+1 with pass 2 of block n keeps the butterfly busy:
``transform_cycles`` is 32 at 16 multipliers and 64 at 8.

**QUANT.** x is register pair src, and s_0 to s_7 are entries 8*g[0] to
8*g[0]+7 of scaling line g[6:1], each entry being line bits [16e+13:16e]
taken as a signed 14-bit value. The op writes
q_k = sat16((x_k * s_k + r) >> sh) to pair dst, with r = 2^(sh-1) for sh > 0
and 0 for sh = 0. QUANT occupies the butterfly for one cycle.

Control slot (bits [31:0])
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - [31:28]
     - Name
     - Fields
     - Operation
   * - 0
     - NOP
     -
     - nothing
   * - 1
     - HALT
     -
     - the thread stops after this bundle and halts with error code 0
   * - 2
     - SETI
     - [25:24] rd; [15:0] imm
     - r[rd] = imm
   * - 3
     - ADDI
     - [25:24] rd; [15:0] imm
     - r[rd] = r[rd] + imm, modulo 2^16
   * - 4
     - LOOP
     - [27:24] step0; [23:20] step1; [15:8] count; [7:0] target
     - loop (below)
   * - 5
     - JMP
     - [7:0] target
     - continue at target
   * - 6
     - LD
     - [25:24] ra; [23] inc; [22] bank; [21:16] reg; [9:0] imm
     - register = store[(r[ra] + imm) mod 1024]
   * - 7
     - ST
     - same as LD
     - store[(r[ra] + imm) mod 1024] = register
   * - 8
     - RECV
     - [25:24] ra; [23] inc; [9:0] imm
     - store[address] = next pixel word
   * - 9
     - SEND
     - [25:24] ra; [23] inc; [9:0] imm
     - next result word = store[address]
   * - other
     -
     -
     - illegal, error 1

With inc set, r[ra] is incremented by one after its use as the address.

**LOOP.** The thread has one loop counter c. When a LOOP executes, c becomes
count - 1 if c is 0 (count 0 stands for 256) and c - 1 otherwise. The loop is
taken (the thread continues at target) if the new c is not 0. In every case
r0 = r0 + step0 and r1 = r1 + step1, the steps being signed 4-bit values. The
body therefore runs count times, and c is 0 again after the last time. Loops do
not nest.

Scalar register updates (SETI, ADDI, LOOP steps, inc) take effect for the next
bundle of the thread. The compute slot of a bundle uses r0 and r1 as they were
before the bundle.

Fetch and timing of a thread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The firmware memory delivers one line a cycle to the threads that ask for one,
in round-robin order, so a thread that keeps asking gets a line within four
cycles. Each thread holds the line with its current bundle and its next line.
At the last bundle of a line it already asks for the line after the next one,
so a thread that runs straight through or loops inside one line issues a
bundle every cycle when nothing else stalls it, whatever the other threads
fetch. A firmware line commit takes the memory for one cycle and can delay
such a line by that cycle.

A taken LOOP or JMP whose target lies in neither line that the thread holds
costs a refetch of the target's line and then of the line after it. With the
three other threads fetching, the target bundle issues at most 6 cycles after
the LOOP or JMP, and the first bundle of the line after the target at most
10 cycles after it, when nothing else stalls the thread. Each firmware line
commit in that time adds at most one cycle. Example: a LOOP in cycle c back to
bundle 105 (line 26) runs bundles 105 to 107 from cycle c + 6 at the latest,
and bundle 108 issues in cycle c + 10 at the latest.

Local store and ports
~~~~~~~~~~~~~~~~~~~~~

The local store holds 1024 words of 64 bits, in four memories interleaved by
word: address a lies in memory a[1:0] at word a[9:2]. Each memory takes one
access a cycle. LD, ST, RECV and SEND use their memory in the second cycle
after issue, so accesses to one memory happen in issue order.

RECV takes the oldest word of the pixel FIFO at issue and waits while the FIFO
is empty. SEND waits while the result FIFO has no free place, counting the
words that are on their way into it. Only the thread that owns the pixel port
may RECV, and only the owner of the result port may SEND. Otherwise the bundle
is illegal (error 3).

The pixel FIFO and the result FIFO each hold 8 words. ``pix_ready`` is high
while the pixel FIFO has a free place. ``res_valid`` is high while the result
FIFO holds a word, with the oldest word on ``res_data``. The source may change
``pix_valid`` and ``pix_data`` in any cycle; a word moves only at a rising
``clk`` edge at which valid and ready are both high. A word that entered the pixel
FIFO at a clock edge can be taken by a RECV issued in the cycle after that
edge at the earliest. A SEND puts its
word into the result FIFO three cycles after issue.

Issue rules
~~~~~~~~~~~

In each cycle every running thread may issue its next bundle. A bundle waits
while any of these holds:

- the bundle is not yet fetched;
- a source or destination register has a write in flight (read after write
  and write after write, per thread);
- a SAD unit, the butterfly or a local-store memory that it needs is busy or
  goes to a thread ahead of it in priority;
- the write port of a destination bank is already reserved for the cycle in
  which its result lands;
- a transpose buffer condition above is not met;
- RECV with an empty pixel FIFO, SEND with no result FIFO place;
- QUANT in a cycle in which a scaling line commit takes the scaling memory.

One rotating priority order serves all arbitration. Thread p is first, then
p+1, p+2 and p+3 modulo 4, and each thread in that order is granted only when
it gets everything its bundle needs. After each cycle p moves to the next
thread, except while thread p has a bundle that is ready but for a unit or
local-store memory that is busy or taken; p then stays until that thread has
issued. Within one thread bundles issue in order.

A bundle that reads three or more registers of one logical bank (counting both
slots, and rb+1 of SAD, and counting each operand, also two that name one
register) is illegal (error 2). An illegal bundle does not issue.

Result latencies, from the issue cycle to the cycle in which the write lands
in the bank:

==========  ==============================================
Op          Latency (cycles)
==========  ==============================================
SAD         4
LD          5
TR2, QUANT  4 + 32 / ``NUM_MULT`` (6 at 16, 8 at 8)
==========  ==============================================

Every butterfly result lands at most 8 cycles after issue. A register written
in cycle w can be read by a bundle issued in cycle w + 1. A TR2 of a block can
issue in the cycle after TR1 row 7 of that block lands (4 + 32 / ``NUM_MULT``
cycles after its issue).

Halts and errors
~~~~~~~~~~~~~~~~

A HALT bundle issues; an illegal bundle does not. The thread then issues nothing
more, waits until all of its writes have landed and its store accesses are done
(``4 + 32 / NUM_MULT + 1`` cycles after the HALT or the fault), and then counts
as halted. Its transpose buffers are freed and its halt event is raised with the
bundle address of the HALT or the illegal bundle.

================  =====  ========================================================
Error             Code   Cause
================  =====  ========================================================
none              0      HALT
opcode            1      illegal opcode in either slot
bank reads        2      three or more reads of one logical bank, counting each
                         operand, also two that name one register
port              3      RECV without the pixel port or SEND without the result port
transpose         4      TR1 row other than 0 with no filling buffer, or TR2 with none
================  =====  ========================================================

When several apply, the lowest code is reported.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two threads need the same SAD unit, the butterfly or one local-store memory
     - the first in priority order issues, the other waits
   * - Bank write ports
     - each bank belongs to one thread, whose writes reserve the port at issue;
       a bundle whose result would land in a reserved cycle waits
   * - Bank read ports
     - each bank has two, both used by its owner only, so reads never conflict
   * - Firmware line commit and a fetch in the same cycle
     - the commit takes the memory and the fetch is repeated later; a thread
       that fetches the line in the cycle of the commit gets either the old or
       the new line, and the order is free
   * - Firmware line commit to a line that a running thread already holds
     - the thread keeps running the copy it holds, as its current line or its
       prefetched next line, and sees the new line only when it fetches that
       line again
   * - Scaling line commit and QUANT
     - the commit takes the scaling memory in the slot of a QUANT issued in
       that cycle, and no QUANT issues in that cycle
   * - Launch and a halt of the thread or of a bank owner in the same cycle
     - the launch is judged on the state at the start of the cycle and the
       halting thread counts as running
   * - ``IRQ_PENDING`` clear and a new event on the same bit
     - the bit stays set, and ``IRQ_STATUS`` shows it if it is enabled
   * - A read of ``IRQ_STATUS`` or ``IRQ_PENDING`` and a halt event in its
       data phase
     - the read returns the value before the event
   * - ST and LD of one local-store address by any threads
     - they take effect in issue order; in one cycle they use one memory and
       cannot meet
   * - Two halt events waiting
     - an event whose crossing has begun (also one raised while ``hresetn``
       is low) arrives first; the waiting ones follow one at a time, lowest
       thread first
   * - The two slots of one bundle writing one register (SAD with LD, QUANT
       or TR2 with LD)
     - both writes land, and the one of the longer latency stays

Resets
------

``rst_n`` (core). The core enters reset at the first rising edge of ``clk``
after ``rst_n`` falls. From that edge ``pix_ready`` and ``res_valid`` are low,
and a word that moved at that edge is lost with the rest of the core's state.
``pix_ready`` can be high from the third or fourth rising edge of ``clk`` after
``rst_n`` rises. A core
reset returns every thread to idle, the bank map and the port map to their reset
state, empties both FIFOs and drops any waiting halt event, and leaves the
register banks, local store, firmware and scaling memories as they were. While
the core is in reset and until the AHB side has seen that it was, ``STATUS[8]``
reads 1, and every LAUNCH, FIRMWARE word 7 or SCALING word 7 write ends in
ERROR with no effect. A command that the core carried out just before its
reset may end OKAY or ERROR: a line commit leaves the line written, and the
launched thread is idle after the reset. A command not yet carried out ends in
ERROR and is never executed. The other AHB registers stay readable. When the
AHB side sees the core reset it sets its copies of ``STATUS``, ``BANK_MAP`` and
``PORT_MAP`` to their reset values. ``IRQ_PENDING``, ``IRQ_ENABLE`` and
``THREAD_INFO`` are kept, so ``IRQ_STATUS`` and ``irq`` read the same in every
``hclk`` cycle before, during and after a core reset: from the cycle in which
``rst_n`` falls, through the cycle in which it rises, to the cycles after the
core has left reset and the AHB side has seen it.

``hresetn`` (AHB). It is sampled on ``hclk`` edges. While it is low the AHB
registers take their reset values, ``ahb_hreadyout`` is high and ``irq`` is low.
The core runs on. A halt event raised meanwhile waits in the core domain and is
delivered after ``hresetn`` rises. A transfer may start in the first cycle after
``hresetn`` rises. ``IRQ_PENDING``, ``IRQ_ENABLE`` and so ``IRQ_STATUS`` read 0
in that cycle, and ``IRQ_STATUS`` stays 0 until software writes
``IRQ_ENABLE``. After release, the AHB side asks the core for its state, so
that ``STATUS``, ``BANK_MAP`` and ``PORT_MAP`` are correct again at most 8
``hclk`` cycles after ``hresetn`` rises, with both clocks at their specified
periods (6 cycles in simulation); a LAUNCH or line commit written meanwhile
waits for that to finish.

The reset sequence that the SoC must follow, with the clocks running, is
given in the integration notes, section "Resets".

Changes between releases
------------------------

Releases 1.5 and 1.6 (revision 0x03) differ from releases 1.1 to 1.4
(revision 0x02) in three things that the ports show:

- ``ID`` reads 0x56505503.
- TR1 and TR2 take E_k and O_k exactly, in 17 bits. Releases 1.1 to 1.4
  wrapped them to 16 bits, so a row whose pairs of values summed beyond
  -32768..32767 came out wrong. An 8-bit residual block reaches such sums in
  pass 2 once a row's mean is about 128 or more: a flat block of 255 gives
  32640 (0x7F80) as value 0 of TR2 row 0, where revision 0x02 gave -128
  (0xFF80). Blocks whose sums stay within 16 bits give the same results as
  before.
- A thread that runs straight issues a bundle every cycle whatever the other
  threads fetch. In releases 1.1 to 1.4 the first bundle of a line could issue
  one cycle late while the three other threads fetched. Only the timing
  changes, and only to fewer stall cycles; the refetch after a jump has the
  bound of "Fetch and timing of a thread", as before.

Release 1.6 differs from release 1.5 in fetch timing only. In release 1.5 a
thread that waited at the last bundle of a line could issue the first bundle
of the line after the next one cycle late while the three other threads
fetched.

Release 1.1 is a new layout of the block, whose base carries spare cells and
the function of release 1.0, with a change of function made in its metal
layers. It differs from release 1.0 at the ports in two registers only.
Release 1.2 is a new layout of release 1.1's function in all layers, and the
ports show exactly what they show in release 1.1, ``ID`` included.

.. list-table::
   :header-rows: 1

   * - Address
     - Release 1.0 (revision 0x01)
     - Releases 1.1 to 1.4 (revision 0x02)
   * - 0x0000 ``ID``
     - reads 0x56505501
     - reads 0x56505502
   * - 0x001C
     - not a register: every transfer is answered with the two-cycle ERROR
       response and has no effect
     - ``IRQ_STATUS``: word reads return ``IRQ_PENDING & IRQ_ENABLE`` with no
       wait state; word writes are ignored and answered OKAY; byte and
       halfword transfers are answered ERROR

