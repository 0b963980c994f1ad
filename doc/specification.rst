Haridwar-VPU specification
==========================

Haridwar-VPU is one cluster of the video encoder's media accelerator. Four
threads run two-slot microcode bundles from a shared firmware memory. Their
compute slots share two SAD units and one butterfly unit, and their
load/store slots share a local store of four memories. Operands live in eight
register banks, two per thread, which a launch can hand from one thread to
another. Pixels arrive from the frame-buffer DMA on the north edge and results
leave for the entropy coder on the south edge. The controller loads firmware
and scaling lists, launches threads and takes interrupts over AHB-Lite on the
west edge.

The block is built flat in ASAP7 with about 50,000 standard cells and 22 SRAM
macros, and runs its core clock at 1.125 GHz (889 ps) at the SS corner
(0.63 V, 100 C). A faster grade of the same block runs the core clock at
1.25 GHz (800 ps) at that corner, with the same function, outline and pins.
From release 1.3 one layout is built for the 800 ps clock and signed off at
both periods. From release 1.4 a second layout of the same RTL serves a 2:1
floorplan slot at 889 ps (see "The 2:1 derivative" below). The SoC carries
four copies. What is visible at the ports and
registers is specified in the Haridwar-VPU interface document; this page
covers the internal organisation, the floorplan, the clocking and the budgets
that the implementation is held to.

The planned size is about 50,000 standard cells, and this is also the
specification's locked cell figure. Sign-off's size check allows 1.5 times
it, 75,000 synthesized cells. The RTL was frozen at commit ``678bf91``
with ``NUM_MULT`` = 16, after the first synthesis (44,610 cells, 89% of the
plan) and the first routed layout. A later change of
the RTL needs a reason from a report, a review or a failing test, and is
recorded in runs/. The last one, for release 1.6, has a thread ask for its
early line in every cycle at a line's last bundle, so that a wait there costs
no cycle later (runs/015-release-1.6.rst). Release 1.5 made the transform's
butterfly sums exact and the straight-line fetch free of lost cycles
(runs/014-release-1.5.rst).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ahb_if``
     - hclk
     - AHB-Lite subordinate, registers, line staging, interrupt
   * - ``cdc``
     - both
     - command and halt-event handshakes, core reset status
   * - ``thread_ctl``
     - clk
     - thread states, bank and port maps, launch decision, halt drain, events
   * - ``fetch``
     - clk
     - firmware memory, round-robin line fetch, two line buffers per thread
   * - ``issue``
     - clk
     - decode, scalar registers, loops, scoreboard, write-port reservation,
       arbitration
   * - ``regfile``
     - clk
     - 16 bank macros, read select network, store-data registers, write ports
   * - ``sad`` (two)
     - clk
     - byte-alignment funnel, 8 absolute differences, per-thread accumulators
   * - ``butterfly``
     - clk
     - ``NUM_MULT`` 16x14 multipliers, transform, quantizer, two transpose
       buffers, scaling memory
   * - ``lsu``
     - clk
     - local store (four memories), pixel FIFO, result FIFO

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_1rw_64x256``,
``sram_1r1w_64x64``, ``sram_1rw_256x64``, ``vpu_clock_gate``, ``vpu_sync2``,
``vpu_reset_sync``), so that a change of kit touches only those files.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Access
   * - Firmware, 64 lines of four bundles
     - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - one port, one line a cycle
   * - Scaling lists, 64 lines of 16 entries
     - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - one port
   * - Register banks, two copies per bank
     - 16
     - fakeregfile_64x64
     - 8.36 x 28.0
     - one read and one write port each, write mask tied high
   * - Local store, word-interleaved
     - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - one port

Every macro answers 218 ps after its clock and needs 50 ps of setup and hold at
every corner, since the kit gives one typical view. Sign-off derates such an
instance by 10%, so we budget 240 ps for the access. Timing figures that rest
on these views are estimates. The kit ships no usable simulation model for
fakeram7_64x256 or fakeregfile_64x64, so the project keeps its own models of
all three macros with the testbench.

Pipeline
--------

Cycle 0 is the cycle in which ``issue`` grants a bundle. A write "lands" in
cycle w when the bank macro's write enable is high in that cycle.

Bank reads are speculative. In every cycle ``issue`` drives the read addresses
of the head bundle of each running thread into that thread's own banks, before
arbitration. Each bank has two copies and belongs to exactly one thread, so the
sixteen read ports never conflict: a thread has four. The first read of a
logical bank uses copy 0 and the second uses copy 1.

In cycle 1 the macro data goes through the read select network (a 16:1
selection per operand, with selects registered in ``issue``) into the operand
registers of the SAD units and the butterfly, and into the store-data register
of the thread. This is the longest path of the design and is budgeted below.

.. list-table::
   :header-rows: 1

   * - Op
     - Cycle 1
     - Cycle 2
     - Later
     - Lands
   * - SAD
     - operands
     - funnel, 8 absolute differences
     - 3: sum, accumulate
     - 4
   * - TR1, TR2, QUANT
     - operands (TR2: transpose row)
     - add/subtract or scaling alignment
     - one or more multiply phases, two stages each
     - 4 + 32 / ``NUM_MULT``
   * - LD
     - address to the memory
     - memory access
     - 3, 4: data registers
     - 5
   * - ST, RECV, SEND
     - store data or pixel word
     - memory access
     - SEND: 3, into the result FIFO
     -

Every local-store access uses its memory in cycle 2, so the arbiter at issue
is the only one, and accesses to one memory happen in issue order. Every unit
has a fixed latency and its write port is reserved at issue, so no write is
ever refused or delayed. The latencies differ between units (4, 5 and 6 or 8),
so the two slots of one bundle can never need one write port in one cycle.

The butterfly result lands at most 8 cycles after issue at any ``NUM_MULT``:
a row needs 32 multiplications (16 for the even outputs of E, 16 for the odd
outputs of O), so it takes 2 phases at 16 multipliers and 4 at 8, and each
phase adds one cycle to the 4 cycles of operand, add/subtract and the two
multiply stages. ``NUM_MULT`` is 8 or 16, where 32 divides evenly.

The sums E_k and O_k of a row need 17 bits, while the multipliers are 16 x 14
bits (radix-4 Booth, with the coefficient side kept as registered digits). A
sum is carried as its upper 16 bits and its lowest bit: the multiplier takes
the upper bits against twice the coefficient, and the coefficient itself
enters the multiplier's addend when the lowest bit is set, so the product is
exact at the same rate and latency. The first multiplier of each lane also
adds the pass's rounding constant. Twice the largest coefficient (178) needs
five Booth digits, so the eight multipliers that serve only the transform take
five, and the eight that also quantize keep their seven. A lane sum fits 26
bits, and each pass saturates its rounded shift to 16 bits.

Transpose buffers
~~~~~~~~~~~~~~~~~

The butterfly keeps two 8x8 buffers of 16-bit values. Pass 1 of a block fills
one, pass 2 drains it, and a thread that runs pass 1 of block n+1 before pass 2
of block n keeps the multipliers busy while block n's last row lands. Both
buffers belong to one thread at a time (see the design review table, case S1):
a TR1 row 0 of another thread waits until both are free. Ownership ends with
the owner's last pass-2 row or its halt.

Arbitration
~~~~~~~~~~~

One rotating priority serves all arbiters, and a thread is granted only when it
gets every unit, memory, write port and FIFO place that its bundle needs, so the
first ready thread in the order always issues and two arbiters can never hold
each other off. The priority pointer moves on every cycle, except that it stays
on a thread whose bundle is ready but for a unit or memory that is busy or
taken, until that thread has issued. Without the hold, a thread that wants the
butterfly would find it busy in every cycle in which it is first, behind a
thread that streams two-cycle transform rows.

Threads, halts and exchanges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A HALT or an illegal bundle stops a thread's issue. ``thread_ctl`` then waits
``LAT_BFLY + 1`` cycles, which covers the longest write in flight and every
store access, before the thread counts as halted, frees its transpose buffers
and raises its halt event. A thread counts as halted for a later launch (its
own or another's that takes its banks or ports) only once the AHB side has
taken that event, so ``STATUS`` never shows a thread running that the core
already considers halted, and a bank never changes hands under a write.

Fetch
~~~~~

The firmware memory reads one 256-bit line per cycle for the threads that need
one, in round-robin order, so a thread that keeps asking is granted within
four cycles. Each thread holds its current line and its next line in two
buffers. A line arrives in its buffer at the end of the cycle after its grant,
and its first bundle can issue one cycle later, so a thread that asked for its
next-but-one line only once inside the next line had three cycles in which to
be granted, and lost a cycle when the three other threads were granted first.
A thread therefore already asks at the last bundle of its line, for the line
after the next one, into the buffer that it is reading, and asks again in
every cycle that it stays there. That line is written into the buffer only
if the thread has moved to the next line by the time it arrives, and is
dropped otherwise (a stall or a loop back inside the line), so the old line
stays usable. The request then spans the cycle in which the last bundle
issues and the three after it, whatever the thread waited for before, and a
thread that runs straight or loops inside a line issues every cycle. A
thread that waits at the last bundle of a line reads, and drops, a line at
each of its grants, and a loop whose last bundle is the last of its line
reads and drops one line in each turn. The firmware memory still reads at
most one line a cycle, as it does when four threads run straight. A jump or
loop into another line costs a refetch of the target's line
and then of the next one, at most 10 cycles to the first bundle of the next
line. A firmware line commit takes the memory for one cycle and the displaced
fetch is retried.

Clocks and resets
-----------------

``clk`` (889 ps, or 800 ps in the 1.25 GHz grade) and ``hclk`` (2.5 ns) are
asynchronous. The constraints take the core period as one parameter
(``VPU_CLK_PERIOD``, set by the Makefile and by each sign-off configuration),
and every figure that follows the core clock, the crossing bounds and the
scan port budgets among them, is derived from it. Every crossing goes
through ``cdc``, which uses four-phase request and acknowledge handshakes with
the data held stable behind them and sampled only under a synchronized request
or acknowledge. Synchronizers are two flops behind ``vpu_sync2``.

``rst_n`` asserts asynchronously into a two-stage synchronizer of
DFFASRHQNx1 cells, which are not scanned, followed by one ordinary flop. The
logic sees the output of that flop, so the core reset asserts and releases on a
``clk`` edge (design review case S3). ``hresetn`` is released on an ``hclk``
edge by the fabric and is used directly as a synchronous reset, so a transfer
in the first cycle after release is sampled. Every other flop resets
synchronously or not at all, because ASAP7's scan flops have no reset pin, so
the clocks must run while a reset is held (integration notes, section
"Resets").

The core reset is ORed into every clock-gate enable, so gated state resets too,
and it gates ``pix_ready`` and ``res_valid``. A reset of one side drives its
request or acknowledge low, which the other side reads as the end of a
handshake. After its own reset each side accepts a request only once it has
seen it low, with one exception: after ``hresetn`` the AHB side accepts a
halt-event request that is already high, since an event raised during the AHB
reset waits in the core domain and must still be delivered (case S2). The core
holds its in-reset status as a level until the AHB side has seen it. A command
that the core carried out just before its reset may end OKAY or ERROR, since
its answer races the reset's own crossing: a line commit leaves the line
written, and the launched thread is idle after the reset. A command not yet
carried out ends in ERROR and is never executed.

Clock gates are ICG cells behind ``vpu_clock_gate``, one for each unit and each
thread's state, with the test enable on ``scan_en``. State that changes only at
some events has gates of its own, each enable also taking the core reset:

- ``issue_thread``, ``u_schedule0_gate`` and ``u_schedule1_gate``: an entry
  valid, or the thread active with a head bundle that writes the slot; the
  schedule's ``entry_valid`` and ``entry_idx`` (42 flops each).
- ``fetch_thread``, ``u_line_gate``: start, grant or ``fill_valid``; tags, tag
  and line valid bits, fill flags (18 flops each).
- ``fetch_thread``, ``u_head_gate``: start, ``head_valid``, grant or
  ``fill_valid``; ``pc`` and the head flags (21 flops each).
- ``lsu``, ``u_stage_3_gate``: a load in cycle 2 of any memory; ``wbank_3``
  and ``widx_3`` of the four memories (36 flops).
- ``thread_ctl``, ``u_launch_gate``: an accepted launch; thread banks, bank
  map and port owners (56 flops).
- ``thread_ctl``, ``u_event_gate``: a thread draining, a release pulse, an
  event acknowledge or an accepted launch; drain counts, release pulses,
  pending events and thread states (28 flops).
- ``cdc``, ``u_held_gate``: a command start, a command answer or an event
  start; the core side's held command fields, answer and event data (79
  flops), which keep their own load conditions.

Registers loaded from the grant (cycle 1 of the local store, the butterfly's
requests, the halt code and pc) stay on the free-running clock, since a gate
enable from the grant would be later than the SAD units' gate enables, which
already end the latest path.

Scan is full, with 12 chains balanced to within one flop where possible and
stitched by location after the first global placement. Once the clock tree is
built, the flops between each chain's head and its last flop are taken again
leaf by leaf: a leaf's flops follow each other in their old order, and the
leaves follow the mean of their flops' old places. A link between two flops
on one leaf meets hold in shift with no delay cell, and one between leaves
needs about one. In release 1.1, stitched by location alone, 7,197 of the
10,724 links joined different leaves, and they took 6,739 of its 8,225 hold
cells. The ``hclk`` flops sit
at the head of one chain behind a DLLx1 lockup latch, which holds the last
``hclk`` flop's bit through the low half of the clock. In the ``shift`` mode
both clocks run at 5 ns in phase from the tester, so they are timed there as
one synchronous pair: the path through the lockup latch and ``scan_en`` into
the ``hclk`` registers get ordinary setup and hold checks. Capture pulses one
clock at a time, so the functional crossings keep their one-period bound and
no hold check in that mode too. ``scan_en`` is a timed input in ``shift``,
with the scan ports' budget of a fifth of the period, since the tester
switches it between shift and capture at the shift clock. Its buffer tree
reaches about 10,700 scan-enable and clock-gate test-enable pins. The
implementation flow's constraints also leave it free, at the functional
clocks, and the ``func`` mode holds it at 0.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The macros take 2 x 33.25 x 46.8 + 16 x 8.36 x 28.0 + 4 x 16.72 x 42.0 =
9,667 um2. With the planned 7,200 um2 of standard cells (scan flops included)
the core needs (7,200 + 9,667) / 0.52 = 32,440 um2 at 52% utilization, which as
a 4:1 rectangle is about 360 x 90 um. The outline is recomputed from the first
synthesis by ``flow/outline.py`` and is fixed at RTL freeze. Utilization counts
cells and macros over the core area, as sign-off's placement figure does.

Zones
~~~~~

The zones follow the data flow from west to east, and each is sized so that its
own cells and macros fill about half of it. The strip's plan
(``flow/plan/vpu.plan``) gives them, with the macro rows, the pin file and
the spare clusters, to the flow's scripts and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Contents
   * - A
     - 20
     - ``ahb_if``, ``cdc``, ``thread_ctl``, reset synchronizer, west pins
   * - B
     - 60
     - firmware memory on the north edge with its pins facing east, ``fetch``
       and ``issue`` below and east of it
   * - C
     - 115
     - register banks, four on the north edge and four on the south edge,
       each bank's two copies mirrored to face one pin channel of about 10 um;
       read select network, SAD units and store-data registers in the middle
       band
   * - D
     - 90
     - butterfly, scaling memory on the south edge facing the multipliers
   * - E
     - 75
     - ``lsu``, the four local-store memories alternating between the north
       and south edges, FIFOs, ``pix_`` pins above and ``res_`` pins below

Macros sit flush with the core edge, so that no row shorter than 14 um is left
beside them, and get a halo and placement blockage in their channels.
Orientations are R0 or MY on the north edge and MX or R180 on the south edge.
The local-store memories are staggered so that the LSU's wiring never has to
pass through a narrow band between two 42 um macros facing each other across
the 90 um strip.

The signal pins stand where release 1.1 placed them, on M4 along the west
edge and on M5 along the north and south edges of zone E, so that the SoC's
floorplan holds for every later layout. The flow places each one from release
1.1's abstract view (``flow/pin_places.tcl``, written by
``scripts/pin_places.py``), and its pin placer has none left to move.

Power grid
~~~~~~~~~~

M1 and M2 carry the followpins, M5 straps reach the macros' M4 pins, and an
M8/M9 mesh carries the current, with the block's supply pins on M9. Signals
route on M1 to M7, so M8 and M9 are given over to the mesh: groups of three
straps (2.0 um on M8 every 9.0 um, 1.76 um on M9 every 8.33 um, a sixth of the
bump pitch), each ordered VSS, VSS, VDD. The VSS bumps stand in one row along
the middle of the strip while the VDD bumps stand over the macro rows, so VSS
current travels further on M9 and gets the double share. The M9 groups are
placed from the bump grid, so that every pad has straps of its rail under it.
Each bank macro has a grid of its own from its M4 rails up to M8 (M5 every
1.08 um, M6 every 4.32 um, M7 every 2.7 um), because an 8.4 um wide macro
otherwise meets only one or two core straps and its current runs sideways on
thin M5 and M6 (run 005).

For the static drop check the sources are the SoC's bumps over the block:
16 um pads on a 50 um pitch for each rail, each fed as points along the M9
straps under its footprint. Macro power is taken as 3.5 mW for each 256x64 or
64x256 macro and 1.5 mW for each 64x64 macro, 45 mW in all, and the figure
that results is an estimate. The limit is 3% of the supply (18.9 mV) on VDD
and on VSS for this block. The SoC grid above the bumps is outside the block,
and its own drop must be budgeted at the SoC level on top of this one.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge and runs east on a buffered
trunk on M6/M7, tapped into a regional tree for each zone. The kit's width
table holds no double width on these layers, so the trunk's nets take a
non-default rule of 0.16 um width and 0.072 um spacing on M6 and M7, and the
router tapers them to the least width at their pins. An early zone's tap is followed by padding buffers, one at a time
until its mean arrival on the placed tree is within 7 ps of the latest
zone's.

Before the trees are built, every clock gate is moved to the middle of its
registers and sized up to ICGx3. A gate whose registers spread over more
than 48 um is copied, one copy for each 48 um of their span (and at least 16
registers a copy), each copy clocking the registers nearest it and standing
halfway between the gate and their middle, but no more than 24 um from that
middle. A copy has the gate's clock, enable and test enable, so its
registers see the same clock. The copies of a gate whose enable has less
than 200 ps of slack on ideal clocks stand with the gate instead, since the
enable would otherwise run across the unit. These are the SAD units' gates,
whose enables open from the cycle after issue (the request stage before them
runs on the free clock). The gates and their copies are held in place once
the trees are built, since repair would move them towards their enables.

The tree builder would put the SRAMs on a macro tree of their own, far ahead
of their flops, so the flow takes the macro clock pins off before the tree is
built and afterwards gives each macro a BUFx6f of its own beside its clock
pins. The buffer is fed from the net of a zone tree, or from a feeder buffer
at the zone's tap ahead of its padding, that brings the macro's clock pins
about 20 ps ahead of the flops within 30 um of it. The padding nets
themselves feed no macro, since a macro's wire on one of them loads the whole
zone. A feeder that no macro takes is removed; in run 010 every macro found
a zone tree's net in time, and no feeder stayed.

.. list-table::
   :header-rows: 1

   * - Macro group
     - Clock pins
     - Target
     - Measured at SS, run 010
   * - register banks
     - 32
     - 20 ps
     - -17 to 25 ps
   * - local store
     - 4
     - 20 ps
     - 16 to 18 ps
   * - firmware memory
     - 1
     - 20 ps
     - 22 ps
   * - scaling memory
     - 1
     - 20 ps
     - 24 ps

The figures are the distance from the macro's clock pins to the mean arrival
at the flops within 30 um, from the flow's clock report of the routed block;
a negative one is a macro clocked after its flops. Some bank macros of zone
C stayed up to 32 ps behind their targets on the placed tree, where the
search found no net early enough within its reach, and came out up to 17 ps
after their flops once routed.

The reason is the read paths launched from the macros. The bank read through
the read select network into the operand registers was the longest path of
the design, and every macro clocked early starts its read early by the same
amount. The offset shrinks with the tree's delay at FF, where hold rather
than setup binds. In return the macro inputs are captured early, so the
50 ps of hold that every macro input needs is partly met by the offset (in
release 1.1 only 296 of the 8,225 hold cells served macro inputs), and the
setup of paths into the macros loses the offset. Release 1.1 aimed 30 ps
ahead; its first layouts with the new trees left the bank inputs 5 ps of
setup and the bank reads 76 ps, so release 1.2 aims 20 ps ahead. The skew
budget of 80 ps covers it.

The abstract macros carry no internal clock latency: their Liberty views have
no clock-tree path arcs, and the kit gives one typical view for every corner.
The insertion delay and skew figures of this block are therefore taken at the
macro clock pins, so "macro latency included" adds nothing to them, and every
figure that involves a macro clock pin is an estimate. A real SRAM's internal
clock latency would move its launch later by that latency and its hold
requirement with it, and the offsets above would be set again from its views.

The 2:1 derivative
------------------

From release 1.4 the same RTL also has a second layout, ``vpu-2to1``, for a
floorplan slot of 2:1 with the long edges north and south. It has the strip's
function, ports, pin edges and layers, grid rules, bump rule, scan plan and
spare plan, and it is built and signed off at the specification's 889 ps. The
strip stays the product for the 4:1 slot, at both grades. Both layouts run
the same scripts: each reads its own plan (``flow/plan/vpu.plan`` and
``flow/plan/vpu-2to1.plan``), which gives the zones, the macro rows, the pin
file, the pin edges, the spare clusters and the scan chains, and ``make LAYOUT=vpu-2to1``
selects it.

Outline
~~~~~~~

The outline follows the strip's rule, 52% starting utilization, computed by
``flow/outline.py`` once from release 1.3's synthesized netlist (45,189
cells): 7,101.5 um2 of cells, 7,890.3 um2 once the 10,820 flops become scan
flops, and 9,666.4 um2 of macros, 17,556.7 um2 in all. At 2:1 that needs a
core of 33,763 um2. The core height goes in steps of 2.16 um (eight rows)
and the width in steps of 1.728 um, with a 2.16 um margin all round. The
script takes the steps whose die meets both locked goals (area at most
35,720 um2, width over height 1.9 to 2.1) and comes nearest 52%, and fails
when none does: 60 height steps and 151 width steps give a core of 260.928 x
129.600 um (51.9%) and a die of 265.248 x 133.920 um, 35,522 um2 at 1.98:1.
One more width step would give 35,753 um2, over the goal.

Zones
~~~~~

The derivative keeps the strip's zones in the strip's order, west to east,
each a column of the full 129.6 um height, sized so that its own cells and
macros fill about half of it. The bank rows need 26 um a pair for a pin
channel of about 8 um, so zone C takes 104 um and the other zones share the
rest.

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Contents
   * - A
     - 12.1
     - ``ahb_if``, ``cdc``, ``thread_ctl`` and the reset synchronizer, west
       pins
   * - B
     - 44.9
     - firmware memory at the north-west corner with its pins facing east,
       ``fetch`` and ``issue`` below and east of it
   * - C
     - 104.1
     - register banks, four pairs on the north edge and four on the south
       edge at a pitch of 26.0 um, each pair facing a pin channel of 8.2 um;
       read select network, SAD units and store-data registers in the
       75 um band between the rows
   * - D
     - 56.2
     - butterfly, scaling memory in the middle of the south edge facing the
       multipliers
   * - E
     - 43.6
     - ``lsu``, the four local-store memories alternating between the north
       and south edges at a step of 9.1 um, FIFOs, ``pix_`` pins at the east
       end of the north edge and ``res_`` pins at the west end of the south
       edge

The placer does not keep to the zones. In the placed block the ``issue``
unit spreads from zone B well into zone C, towards the read select network
that its selects drive, and the butterfly spreads over zones D and E, where
the local store leaves room (run 013 gives the cells of each unit by zone).
Zone A holds no ``thread_ctl`` cells, so its spare cluster for that unit is
placed along the zone.

Macros and pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Edge
     - West edge x (um)
     - Orientation, pins facing
   * - firmware memory
     - north
     - 14.3
     - MY, east
   * - register banks 0 to 3, two copies each
     - north
     - 59.7 to 154.4
     - MY (copy 0, east) and R0 (copy 1, west)
   * - register banks 4 to 7, two copies each
     - south
     - 59.7 to 154.4
     - R180 (copy 0, east) and MX (copy 1, west)
   * - scaling memory
     - south
     - 174.8
     - MX, west
   * - local store 0 and 2
     - north
     - 219.5 and 237.4
     - MY (east) and R0 (west)
   * - local store 1 and 3
     - south
     - 228.4 and 246.4
     - R180 (east) and MX (west)

The pins keep the strip's edges and layers: the 66 ``pix_`` pins on M5
along the north edge from x = 254.4 to 260.7 um, the 66 ``res_`` pins on M5
along the south edge from x = 220.3 to 227.7 um, each in a stretch of zone E
that no local-store memory covers, and ``clk`` on M4 at the middle of the
west edge (y = 66.97 um), with the AHB, reset, interrupt and scan pins along
the rest of that edge. Release 1.4's layout placed them from the plan's
edges and stretches; from release 1.5 the plan names a pin file written from
that layout (``flow/pin_places-vpu-2to1.tcl``, by ``scripts/pin_places.py``),
so every later layout of the derivative keeps each pin where release 1.4 has
it, as the strip keeps release 1.1's.

Power grid
~~~~~~~~~~

The grid follows the strip's rules unchanged: followpins on M1 and M2, M5,
M6 and M7 straps, a mesh of VSS, VSS, VDD groups on M8 and M9, each bank
macro's own grid up to M8, and the M9 groups placed from the bump grid. Each
rail's 16 um bumps stand on a 50 um pitch centred on the core, the VSS grid
offset by half a pitch both ways, which over this core gives 15 VDD bumps in
three rows (y = 17, 67 and 117 um) and 8 VSS bumps in two rows (y = 42 and
92 um). ``scripts/power_sources.py`` writes them from the derivative's grid
into its own sources file (``signoff/vpu-2to1.power.toml``), since the
strip's file holds bumps off this die. The limit is 3% of the supply on each
rail, as for the strip.

The core is 260.9 um wide, so the VSS column at x = 257.6 um would put its
pad over the edge, and the east 55 um of the block, zone E with its four
local-store memories (14 mW), has no VSS bump. With the strip's grid the
first layout dropped 5.5% on VDD and 5.8% on VSS at the fourth local-store
memory. The local-store macros therefore get the banks' grid of their own
in this layout (``macro_grid`` in the plan), which took the drop to 2.1% on
VDD and 1.9% on VSS, the worst now at bank macros (run 013).

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge. The trunk has the strip's
shape: a root buffer in zone A drives a west branch a quarter of the way
along the block and, through a repeater, an east branch three quarters of
the way along, and each zone's tap stands at the middle of its zone, zones
A to C on the west branch and D and E on the east one. Gates, copies,
padding and the macro buffers follow the strip's rules, with each macro's
clock pins aimed 20 ps ahead of the flops within 30 um.

.. list-table::
   :header-rows: 1

   * - Macro group
     - Clock pins
     - Target
     - Measured at SS, run 013
   * - register banks
     - 32
     - 20 ps
     - 10.2 to 26.6 ps
   * - local store
     - 4
     - 20 ps
     - 11.8 to 15.0 ps
   * - firmware memory
     - 1
     - 20 ps
     - 6.3 ps
   * - scaling memory
     - 1
     - 20 ps
     - 7.8 ps

The figures are the distance from the macro's clock pins to the mean arrival
at the flops within 30 um, from the flow's clock report of the routed
block, as for the strip. By macro group, the hand-off's clock report of run
013 at SS gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Insertion delay (ps)
     - Skew (ps)
   * - flops
     - 10,409
     - 217.1 to 257.3
     - 40.2
   * - register banks
     - 32
     - 223.1 to 231.4
     - 8.3
   * - local store
     - 4
     - 227.8 to 231.8
     - 4.0
   * - firmware memory
     - 1
     - 239.1
     - 0
   * - scaling memory
     - 1
     - 231.4
     - 0

The two single memories came out short of their target: the firmware memory's buffer found no zone net early enough within
its reach at the north-west corner, and the scaling memory's stands between
zone D's late branches.

The ``pix_`` and ``res_`` registers both sit in zone E, 130 um apart at
most, and hang on zone E's tree, so both port groups stay near the clock's
mean arrival, which sign-off's clock check holds them to within 44.5 ps of
at every corner. The zones' means on the routed tree lie within 4.8 ps of
each other (252.8 to 257.6 ps at SS).

Bank reads
~~~~~~~~~~

The bank read runs from any of the sixteen bank macros through the read
select network into a unit's operand register in one cycle. In the strip it
crosses up to 230 um of strip. In the derivative the bank rows span 95 um of
zone C, and the butterfly's operand registers sit in zone D, so the longest
expected wire runs from the westmost bank pair (x = 60 um) to the middle of
zone D (x = 191 um) and 50 um up or down from a bank row to the middle of
the block, about 180 um. In the routed block the farthest pair of a bank
macro's pins and a butterfly operand register lie 162 um apart (Manhattan),
against 197 um in the strip (run 013).

Spare cells
-----------

The block carries spare cells, so that a change of function can be made in
the metal layers alone, as release 1.1 did to reach revision 2 from a base
at revision 1. A flow step after the global placement inserts them in clusters,
once the scan chains are stitched, and the detailed placement legalizes them
with the other cells; the clock tree, routing and fill follow as usual. Each
spare is named ``spare_<zone><cluster>_<kind><index>`` (``spare_B3_xor2``,
say), and each of its cluster's tie nets ``spare_<zone><cluster>_tie<index>``,
so that a change finds them by pattern.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster of zones A and B
     - In another cluster
     - In all
   * - inverter
     - INVx1
     - 4
     - 3
     - 111
   * - buffer
     - BUFx2
     - 2
     - 2
     - 68
   * - NAND2
     - NAND2x1
     - 6
     - 3
     - 129
   * - NOR2
     - NOR2x1
     - 6
     - 2
     - 104
   * - AOI21
     - AOI21x1
     - 3
     - 2
     - 77
   * - OAI21
     - OAI21x1
     - 3
     - 2
     - 77
   * - XOR2
     - XOR2x1
     - 6
     - 2
     - 104
   * - mux
     - AO22x1
     - 2
     - 1
     - 43
   * - scan flop
     - SDFHx1
     - 1
     - 1
     - 34
   * - tie-high
     - TIEHIx1
     - 1
     - 1
     - 34
   * - tie-low, tying the inputs
     - TIELOx1
     - 5
     - 3
     - 120

Every spare is RVT (``_ASAP7_75t_R``), the flavour of least leakage that the
flow reads, and none is SLVT. The kit has no two-input multiplexer, so the mux
is AO22x1, which takes the select on one AND input and its inverse, from a
spare inverter, on the other. The sizes are the x1 cells that the flow uses
elsewhere, so that a patch synthesized for a change maps onto them one for
one. The 901 spares take 91.1 um2, 1.11% of the 8,220 um2 of the other
standard cells at global placement, and leak 0.08 uW at the typical corner of
sign-off's power check (run 010).

.. list-table::
   :header-rows: 1

   * - Zone
     - Clusters
     - Where they stand
     - Cells
     - Area (um2)
   * - A
     - 4
     - among the cells of ``ahb_if`` (two), ``cdc`` and ``thread_ctl``
     - 156
     - 16.0
   * - B
     - 7
     - among the cells of ``ahb_if`` below the firmware memory (three) and
       of ``thread_ctl`` (two); two spread along the zone
     - 239
     - 24.5
   * - C
     - 9
     - spread along the zone, a third and two thirds of the way up in turn
     - 198
     - 19.8
   * - D
     - 8
     - as in C, moved clear of the scaling memory
     - 176
     - 17.6
   * - E
     - 6
     - as in C, moved clear of the local-store memories
     - 132
     - 13.2

A cluster among a unit stands at the median of an equal share of that unit's
cells in the zone, taken west to east. The register change of a release lands
in ``ahb_if`` and ``thread_ctl``, so zones A and B hold the larger clusters,
rich in XOR, NAND, NOR, AOI and OAI cells: 238 such gates, 20 muxes,
42 inverters, 22 buffers and 11 flops. The change from revision 1 to 2 takes
81 of them (26 NOR2, 21 inverters, 20 NAND2, 8 AO22, 4 XOR2 and 2 AOI21),
all in zones A and B, and the two zones hold every kind at least twice over
for it: 58 NOR2, 42 inverters, 60 NAND2, 20 AO22, 58 XOR2 and 31 AOI21. The
patch writer takes only spares of the mapped cell's own master, so the
NOR2 count is set by that change's 26.

Every input of a spare is tied low, by a tie-low cell of its cluster for at
most 16 inputs, so that no gate floats to mid-rail, where it would leak and
could switch at random; outputs are left open, so that a change connects a
spare without cutting any net. The spares, flops aside, and their tie nets are
``dont_touch``, which keeps repair from sizing, buffering or removing them and
from splitting the tie nets. The tree builder stops at a ``dont_touch`` flop,
so the spare flops stay free: their clock pins are tied low with their other
inputs, they are on no clock tree and no repair step times them, and they
came out of the layout unchanged. They are inserted after the chains are
stitched and are on none, and the project's own checks count all spares apart
from the function's cells.

A changed gate takes the nearest free spare of its master: its inputs move
from the tie net onto the logic nets and its output is wired to its loads, as
the next section describes. A changed constant would take a tie-high or
tie-low cell, and a new register a spare flop, whose clock pin would move
onto a nearby leaf net of the tree; it would stay off the chains. No cell
moves, so only the metal layers change.

Revisions and the metal-only change
-----------------------------------

The repository holds one RTL, at the function of the newest release,
revision 3. The macro ``VPU_REVISION`` (default 3) gives ``ID[7:0]`` and
switches the register added at revision 2: at revision 1 the word at 0x001C is
not decoded and its read term is 0. The transform and fetch of revision 3 are
not switched, so a build at revision 1 or 2 has them too.

Release 1.1 was made from a base of revision 1 by a change in its metal
layers, and up to release 1.4 that change stayed in the flow as a tested
stage, signed off as ``vpu-eco`` with a ``frozen`` check that holds it to its
base. Releases 1.5 and 1.6 are laid out again in all layers, so they need
no such change. The change's scripts, patch, configuration and make targets stay in
the tree, outside ``make signoff`` and CI, and run at release 1.4's commit
``6b1939a``, where a base of revision 1 is built by the same scripts
(``build/eco-base``) and the change is made on it (``build/eco``).

The change is a chain of scripted stages on the routed base database (make
``eco-change``):

1. The RTL is synthesized at revision 2 with the base's settings.
2. Every endpoint (output port, register data pin, clock-gate enable and
   macro input) of the base netlist is compared with its namesake in the new
   netlist. Both are simulated on 16,384 random values of the registers,
   ports and macro outputs, and the endpoints that agree on all of them are
   then proved equal one by one with an SMT solver, each within half a
   second, since a change that shows at one address alone passes random
   values unseen. An endpoint that differs has changed.
3. For each changed endpoint the base keeps the buffers that serve that
   endpoint alone (port and hold buffers), and the pin ahead of them is
   rewired. The new function is written as the old net XOR the difference
   of the new and the old cone, both taken down to registers, ports and
   macros. The two cones share all but a few terms, and synthesis onto the
   spares' masters alone reduces the difference to those terms.
4. Each cell of that logic takes the nearest free spare of its master, by
   the mean place of what it connects to. The result is written as the
   patch ``eco/patch.tcl``, a list of new nets and pin connections that is
   committed; the stage writes it again and fails if it differs.
5. The router's session reads the base's final database, applies the patch,
   removes the wires of every net that gained or lost a pin (the new nets,
   the rewired logic nets and the spares' tie nets), and routes those nets by
   incremental global routing and detailed routing on the base's signal
   layers. It fails if the number of instances changed. The flow's final
   report, parasitics and GDS follow as a variant of their own.

Sign-off's ``frozen`` check holds the changed layout to the base: the same
cells in the same places, fill included, the same pins, pin order, ports and
outline, and wiring changes on the signal layers M1 to M7 and their vias
alone. Its equivalence check proves the changed netlist against the netlist
synthesized at revision 2 and against the RTL.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Figure
   * - Bank read path
     - 889 ps less 30 ps uncertainty, 240 ps macro access, 25 ps flop setup
       and 40 ps OCV, plus the 20 ps macro clock offset; at 800 ps the same
       less 89 ps
     - 574 ps for the 16:1 select (about 160 ps) and up to 230 um of repeated
       wire to the butterfly's operand registers (about 140 ps); 485 ps at
       800 ps
   * - Butterfly result to bank
     - 4 + 32 / ``NUM_MULT`` cycles
     - 6 at 16 multipliers, 8 at 8
   * - Insertion delay, core clock
     - 360 um trunk and a regional tree
     - at most 350 ps
   * - Skew, flops and macro clock pins
     - including the 20 ps macro offset
     - at most 80 ps
   * - Hold buffers
     - RVT delay cells, mostly between clock leaves on shift paths
     - under 10% of cell area
   * - SLVT
     - LVT first, SLVT for repair; after routing, one threshold up where
       18 ps of setup stays, down on paths short of it, and the cells of the
       port paths as repair left them
     - at most 32% of cells
   * - Static IR drop
     - 45 mW of macros plus the logic, bumps at 50 um
     - 3% (18.9 mV) on each rail
   * - Scan chains
     - 12 chains
     - lengths within 5% of each other
   * - Port budgets
     - north 400 ps, south 330 ps in and out of 889 ps, the same absolute
       delays at 800 ps; AHB 1.1 ns of 2.5 ns
     - port registers next to the pins

Throughput
----------

A 16x16 SAD candidate is 256 pixel pairs, 8 per op, so one SAD unit finishes a
candidate every 32 cycles when a thread issues a SAD op every cycle from a
one-line loop. An 8x8 two-pass transform is 16 row ops of 32 / ``NUM_MULT``
cycles each, 32 cycles at 16 multipliers and 64 at 8, when pass 1 of the next
block runs before pass 2 of the current one. Quantize takes 8 coefficients per
cycle. The testbench's sustained workload measures these as
``FIGURE sad_cycles``, ``FIGURE transform_cycles`` and ``FIGURE multipliers``.
