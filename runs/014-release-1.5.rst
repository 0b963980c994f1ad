Run 014: release 1.5, transform sums and straight-line fetch
============================================================

Release 1.5 repairs two faults of the RTL that failing tests showed after
release 1.4, and lays out both released layouts again, the strip for the
800 ps grade and the 2:1 derivative at 889 ps. The function becomes
revision 3 (``ID`` reads 0x56505503). This record covers the two faults,
their tests, the layouts and the sign-off run.

Transform sums wrapped to 16 bits
---------------------------------

The interface's row transform wrapped E_k = x_k + x_{7-k} and
O_k = x_k - x_{7-k} to 16 bits, and the RTL followed it: the sums, the terms
and the multiplicand in ``butterfly.sv`` were 16 bits wide. That rule cannot
give C X C^T for an 8-bit residual block whose row means reach about 128,
since pass 1 then gives values up to 32640 and a pass-2 sum needs 17 bits.
A flat block of 255 gave -128 (0xFF80) as value 0 of TR2 row 0, where
C X C^T gives 32640 (0x7F80). The reference model and its self-test wrapped
the same way, so random cases, whose row means are small, passed.

The specification's case files whose expected data held wrapped sums
(contention, ops, random seeds 1 and 2, workload) were generated again with
exact sums. On release 1.4's RTL each of those five runs failed, for
example::

  ops        result word 116: expected 0000000000007fff, seen 000000020000ffac
  random s1  result word 25: expected 00000000000006d9, seen 0000000000000696
  workload   result word 188: expected fd27cbe0c1dc0202, seen f6270760075c0202

The repair keeps the multipliers at 16 x 14 bits. A 17-bit sum is held as
its upper 16 bits and its lowest bit; the multiplier takes the upper bits
against twice the coefficient, and the coefficient enters the multiplier's
addend when the lowest bit is set, as a constant chosen by the phase, the
pass and that bit. Twice the largest coefficient (178) needs five Booth
digits, so the eight transform-only multipliers went from four digits to
five (a seven-row carry-save tree, with the addend in the last level), and
their products and the lane sums from 25 to 26 bits. Both passes saturate
their rounded shift to 16 bits. The rate and latency are unchanged. The
model takes exact sums, and its self-test compares 906 blocks (random ones in
+-120, +-255 and the full 16-bit range, and full-range extremes) with
C X C^T directly.

The new run ``transform_range`` transforms flat blocks of +255 and -255, a
+-255 checkerboard, +200 and -200 halves and four 8-bit blocks with row
means of 129 to 240, then seven full-range blocks. On release 1.4's RTL it
failed with 20 errors, the first::

  result word 0: expected 0000000000007f80, seen 000000000000ff80

A note from the cases: pass 2 cannot saturate with 16-bit inputs. Its
largest sum, 512 x 32767, rounds to exactly 32767, so the pass-2 saturation
of the RTL is never reached by any input; it stands because the interface
gives both passes the same rule.

A straight run lost issue cycles to other threads' fetches
----------------------------------------------------------

A thread asked for the line after its current one only once it was inside
the current line. The line reaches its buffer at the end of the cycle after
the grant and its first bundle can issue one cycle later, so the request had
to be granted within the first three cycles of a four-bundle line, and the
round robin could grant the three other threads first. The first bundle of
the next line then issued one cycle late.

The mend asks earlier. At the last bundle of a line whose next line is held,
the thread asks for the line after the next one, into the buffer that it is
still reading. The line is written into that buffer only if the thread has
moved to the next line by the time it arrives; after a stall or a loop back
inside the line it is dropped, and the old line stays. The request then
spans four cycles, within which the round robin grants every thread that
keeps asking. Demand fetches after a jump are arbitrated as before, so a
refetch costs what it did: the target bundle issues at most 6 cycles after
the LOOP or JMP and the first bundle of the line after the target at most
10, which the interface now states.

The new run ``fetch_straight`` has thread 0 send from 48 bundles in a row
(105 to 152) twenty times, while threads 2 and 3 run a 96-bundle loop and
thread 1 jumps between two lines, and holds every gap inside a pass to one
cycle. On release 1.4's RTL it failed once in this bench's timing::

  line 546: gap 5395 is 2 cycles, expected 1 to 1

that is bundle 116 of the ninth pass. The fault's report had counted eight
late bundles in its own timing; the count depends on when the other threads'
fetches fall. The first version of the case also
held bundle 108, the first bundle of the line after the loop's target 105,
to one cycle. It failed at five passes on the repaired RTL as well, since
that line comes from the refetch after the LOOP, which the mend leaves as
it was; the case now holds bundles 105 to 107 to one cycle each and bundle
108 to the refetch bound (at most 11 cycles after bundle 152). The case
passes on the repaired RTL at 16 and 8 multipliers.

Revision 3 and the bench
------------------------

By the interface's rule ``ID[7:0]`` moves with every change of function, so
the RTL's default revision is 3 and the bench is built with
``VPU_REVISION=3``. The specification's scripts of the runs regs,
core_reset, ahb_reset and events hold their revised parts for revisions 1
and 2 only. A bench of revision 3 skips those parts and falls out of step
with the script; regs, for one, then reads ``STATUS`` while the core is
still in reset::

  line 6: read of 0004: expected 00000000 (mask ffffffff), seen 00000100

The case generator writes those four cases again for revision 3
(``*_revision3``), which the design file runs in their place. The
specification's four scripts stay in the tree unchanged and pass only in a
bench of revision 1 or 2.

The derivative's pins
---------------------

The derivative's first layout of this RTL placed its pins from the plan's
stretches, as release 1.4's had, and the pin placer moved 170 of the 262
pins along their edges (``ahb_haddr[0]`` from y = 33.036 to 32.556 um, for
one), against release 1.4's notes to the SoC that later layouts keep them.
Its sign-off run was stopped. ``scripts/pin_places.py`` now also reads a
DEF; on the strip's routed DEF it writes the committed release 1.1 pin file
again, line for line. A clean clone of 6b1939a was built to global placement
for the derivative, and its pins were written into
``flow/pin_places-vpu-2to1.tcl``, which the derivative's plan now names. Pins
do not move after global placement: the new derivative's pins in its
placed and its routed DEF were equal, all 262.

Synthesis
---------

The strip's synthesis at 800 ps grew from 45,211 to 46,913 cells and from
10,822 to 10,878 registers. The butterfly took 1,093 cells (the fifth Booth
row of eight multipliers, a bit more in every product and lane, the addend
selection) and fetch 415 (the early request and its drop). Sign-off's size
check counts 46,891 cells against its bar of 75,000.

Layouts and sign-off
--------------------

Both layouts were built from this RTL inside their frozen outlines and
signed off by ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` on a clean clone of 70a9301 with an empty HOME and
the lock beside it (build folder /var/cache/vpu-build/rel15)::

  SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpu-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL vpu-2to1 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's one failed item was a port register early at SS::

  fail port_skew/func/SS/clk 0.054685 ns (at most 0.04445), u_cdc.u_sync_command_request.stage1$_DFF_P_/CLK at 0.1767, mean 0.2313; 1 of 169 port registers over

Its zone A holds only the core-side crossing and reset flops (seven on the
zone's tap), whose tree stood 138 ps ahead of the latest zone before
padding. The padding loop adds one buffer a round and stopped after six
rounds with the zone still 66.5 ps ahead; the own skew check read 79 ps
against 80. The loop now runs up to twelve rounds (d4e08e7), and zone A
took ten buffers, ending 4.2 ps later than the latest zone's mean. The strip
had stopped at its sixth round too, with no further buffer due, so its
layout does not change: rebuilt from the tree on the same clone at d4e08e7,
its routed DEF, netlist and parasitics were byte for byte those that had
passed. The derivative was rebuilt from the tree and signed off again in
that clone, with its own checks::

  SIGNOFF PASS vpu-2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  clock_insertion    274 ps at most over 10503 pins (target at most 350 ps)
  PASS  clock_skew         42 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       0.9% of 8788 um2 of cells: 1226 holdN cells and 68 other delay cells, 78.0 um2 (target under 10%; 901 spares, 91.1 um2, not counted); the logs report 1226 inserted
  PASS  slvt_share         9.8% of 53327 cells are SLVT (15112 LVT, 33013 RVT; taps, fillers and 901 spares not counted; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 906 to 907 flops, 0.1% apart (target within 5%); 34 spare flops off the chains
  PASS  utilization        53.0% of 33816 um2 of core: 8254 um2 of cells and taps, 9666 um2 of macros (target 52% within 2 points)
  PASS  scan_shift         every chain of 12 shifts a 1846-cycle random pattern at 5 ns through 906 to 907 flops
  PASS  reset_x            no control output unknown after both resets
  PASS  handoff pins     262 pins, LEF and DEF agree
  PASS  handoff timing   3 corners, every difference within 5 ps or explained

The threshold stage's hold pass acted on this layout for the first time::

  logic     guard  15.0 ps:  2205 cells raised,  1687 taken back; setup 24.0 ps, hold 1.3 ps
  hold pass 0: 1 paths short, 2 cells raised; setup 24.0 ps, hold 6.7 ps

The own checks on the strip::

  PASS  clock_insertion    320 ps at most over 10503 pins (target at most 350 ps)
  PASS  clock_skew         51 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       1.9% of 9294 um2 of cells: 2517 holdN cells and 62 other delay cells, 177.3 um2 (target under 10%; 901 spares, 91.1 um2, not counted); the logs report 2518 inserted
  PASS  slvt_share         19.0% of 57931 cells are SLVT (15374 LVT, 31524 RVT; taps, fillers and 901 spares not counted; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 906 to 907 flops, 0.1% apart (target within 5%); 34 spare flops off the chains
  PASS  utilization        53.3% of 33704 um2 of core: 8282 um2 of cells and taps, 9666 um2 of macros (target 52% within 2 points)
  PASS  scan_shift         every chain of 12 shifts a 1846-cycle random pattern at 5 ns through 906 to 907 flops
  PASS  reset_x            no control output unknown after both resets

In the first derivative run the own skew check had read 79 ps and the
insertion delay 272 ps; after the padding change they read 42 and 274 ps.

Both layouts' views passed ``make handoff-compare`` (262 pins, LEF and DEF
agree; three corners, every difference within 5 ps or explained).

The strip against release 1.3's layout (run 011), and the derivative against
run 013 (sign-off figures, SS with 5% OCV; hold at FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, run 011
     - Strip, run 014
     - Derivative, run 013
     - Derivative, run 014
   * - Setup at 800 ps
     - +22.1 ps
     - +19.8 ps
     - -58.7 ps (information)
     - not timed
   * - Setup at 889 ps
     - +111.1 ps
     - +108.8 ps
     - +30.3 ps
     - +32.0 ps
   * - Shift setup (800 ps grade / 889 ps)
     - +110.2 / +199.2 ps
     - +177.6 / +266.6 ps
     - +349.4 ps
     - +332.2 ps
   * - Hold, FF
     - +7.1 ps
     - +7.0 ps
     - +4.99 ps
     - +3.3 ps
   * - Skew, insertion delay (own checks)
     - 64, 336 ps
     - 51, 320 ps
     - 40, 272 ps
     - 42, 274 ps
   * - Port registers from the clock's mean (run 011: the port-group
       script, ``res_`` at FF; run 014: sign-off, ``clk`` at SS)
     - 21.2 ps
     - 25.2 ps
     - 9.0 ps
     - 17.2 ps
   * - Hold cells
     - 1.7%, 156.9 um2
     - 1.9%, 177.3 um2
     - 0.9%, 78.8 um2
     - 0.9%, 78.0 um2
   * - SLVT share
     - 20.2%
     - 19.0%
     - 9.4%
     - 9.8%
   * - IR drop VDD / VSS at the layout's period (estimate)
     - 2.45% / 2.51% (800 ps)
     - 2.45% / 2.51% (800 ps)
     - 2.10% / 1.95%
     - 2.10% / 1.95%
   * - Power on the workload (estimate)
     - 184.29 mW (800 ps), 170.67 mW (889 ps)
     - 184.36 mW, 170.74 mW
     - 169.71 mW
     - 169.95 mW
   * - Cell area
     - 9,137.6 um2
     - 9,385.5 um2
     - 8,742.5 um2
     - 8,879.5 um2
   * - Scan chains
     - 901 to 902 flops
     - 906 to 907 flops
     - 901 to 902 flops
     - 906 to 907 flops

At 800 ps the strip's worst path runs from a fetch head-select copy
(``u_fetch.g_thread[2].u_thread.head_way[3][1]``) into a register of the
butterfly's transpose buffers (+19.8 ps); its cause was not studied further,
since it meets the clock. Mutants (default draw, the design file's bench): 29 of
30 and 19 of 20 caught, the survivors a schedule clock-gate enable stuck open
(``issue_thread.sv:308``) and a fetch flag's reset that every reset cycle
after the first also clears (``fetch_thread.sv:202``), both survivors of
earlier releases.

The derivative's hold at FF, +3.3 ps, meets the limit and falls short of
the +5 ps aimed for; its firmware memory's clock pin stands 2.6 ps ahead of
its flops and the strip's firmware and scaling pins 0.5 and 12.0 ps, against
the 20 ps aimed for.

Not run or not checked here: the release bars (``--release``);
DRC beyond the default draw of 76 of 380 windows on either layout; the
metal-only change, which no longer applies and runs at release 1.4's commit
only.
