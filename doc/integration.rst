Haridwar-VPU integration notes
==============================

Haridwar-VPU is one flat hard macro of 375.84 x 95.04 um, a 4:1 strip with
its long edges north and south. The pixel port is on the north edge facing the
frame-buffer DMA, the result port on the south edge facing the entropy coder,
and AHB-Lite, the interrupt, clocks, resets and scan on the west edge. The SoC
places four copies. These notes give what is needed to place, power, clock and
test the block. Its behaviour at the ports and registers is in the
Haridwar-VPU interface document. The figures below come from run 015, the
release 1.6 run (runs/), unless they are given as an earlier release's.

Pins
----

Signal pins are 24 x 84 nm rectangles on the routing tracks, on M5 along the
north and south edges and on M4 along the west edge. Positions are pin centres
in um from the die's lower-left corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Least pitch (um)
   * - North
     - ``pix_valid``, ``pix_data[63:0]``, ``pix_ready`` (66)
     - M5
     - x 314.124 to 334.860
     - 0.096
   * - South
     - ``res_valid``, ``res_data[63:0]``, ``res_ready`` (66)
     - M5
     - x 326.988 to 345.132
     - 0.096
   * - West
     - ``ahb_*`` (98), ``irq``, ``hresetn``
     - M4
     - y 0.780 to 94.188
     - 0.096
   * - West
     - ``clk`` at y 47.532, ``scan_en`` at y 47.820, ``hclk`` at y 17.196,
       ``rst_n`` at y 84.684
     - M4
     - as given
     -
   * - West
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - M4
     - y 3.660 to 86.988
     - 0.288

The pixel and result pins sit over zone E, where the FIFOs are, so the DMA
and the entropy coder must reach the eastern fifth of the strip. The exact
position of every pin is in the abstract LEF. The east edge has no pins.

Power
-----

The supply pins are the M9 straps themselves: 43 ``VDD`` and 88 ``VSS``
straps, 1.76 um wide, running the full height of the core (90.74 um). They
stand in groups of three (two ``VSS``, one ``VDD``) every 8.33 um, a sixth of
the assumed bump pitch, and the SoC connects to them from its bumps.

The static drop figure of the block (2.44% on ``VDD`` and 2.50% on ``VSS``
of the 0.63 V supply at SS at 800 ps in run 015, and 2.32% and 2.38% at
889 ps) assumes the
following bumps over the block, each a 16 um pad on a 50 um grid per rail and
fed as four points along every M9 strap of its rail under the pad:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Centres (um, die coordinates)
   * - ``VDD``
     - 16, two rows of eight
     - x = 12.92 + 50 i (i = 0 to 7), y = 22.52 and 72.52
   * - ``VSS``
     - 7, one row
     - x = 37.92 + 50 i (i = 0 to 6), y = 47.52

The drop limit of 3% per rail is the block's own. The SoC's grid above the
bumps adds its drop on top, and the two must be shared out at the SoC level.
Macro power in the figure is the specification's assumption (3.5 mW for each
256x64 or 64x256 macro, 1.5 mW for each 64x64 macro), so the figure is an
estimate.

Layers
------

Signals use M1 to M7. M8 and M9 carry the block's power grid, so the block
uses every layer of the kit's stack and no SoC wiring may cross it. The SoC
reaches the block only at its edge pins and at the M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Entry
   * - ``clk``
     - 800 ps (1.25 GHz) in the views; signed off at 889 ps (1.125 GHz) too
     - core
     - west edge, y 47.532 um
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - asynchronous to ``clk``
     - west edge, y 17.196 um
   * - both, scan
     - 5 ns (200 MHz)
     - in phase, from the tester
     - as above

Every path between ``clk`` and ``hclk`` inside the block goes through its own
synchronizers. The SoC must not time the two clocks against each other at the
block's boundary in functional use.

Insertion delay of ``clk`` from the pin to the registers and macro clock pins,
with extracted parasitics and the 5% late derate, from the hand-off clock
reports of run 015. The pin has no driver in these reports, since the SoC
brings its own. With the BUFx4 driver of the port budgets, as the block's own
clock check times it, the slow figures are about 17 ps higher (332 ps at
most, against the specification's 350 ps). The skew over the flops and macro
clock pins is 48 ps at the slow corner in these reports and in the block's
own check, against the specification's 80 ps. The tree does not depend on the period, so these
figures hold at 889 ps too.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - flops
     - 10,461
     - 268.7 to 315.2
     - 209.6 to 245.8
     - 178.4 to 210.1
   * - register banks
     - 32
     - 267.1 to 288.0
     - 205.6 to 223.9
     - 173.2 to 190.7
   * - local store
     - 4
     - 285.5 to 287.7
     - 222.6 to 225.7
     - 189.8 to 194.2
   * - firmware memory
     - 1
     - 267.0
     - 207.0
     - 175.2
   * - scaling memory
     - 1
     - 287.1
     - 224.9
     - 192.2

The macro clock pins are placed ahead of the flops beside them on purpose
(Haridwar-VPU specification, section "Clock tree"). In run 015 the firmware
and scaling memories' pins came out 13.6 and 14.6 ps ahead of their flops
at the slow corner, against the 20 ps aimed for. The abstract macros
carry no internal clock latency, so these figures stop at the macro clock
pins and are estimates.

Resets
------

Either reset can be applied alone, and the block's response to each is given
in the interface document, section "Resets". Most flops reset synchronously,
because the kit's scan flops have no reset pin, so the sequences below keep
the clocks running.

Core reset alone (``rst_n``):

#. Keep ``clk`` running. ``rst_n`` may fall at any time; it is synchronized
   inside, and the streaming ports stop at the next ``clk`` edge.
#. Hold ``rst_n`` low for at least four ``clk`` cycles.
#. Release ``rst_n`` at any time. ``pix_ready`` can be high from the third or
   fourth rising edge of ``clk`` after ``rst_n`` rises. AHB commands to the core end in ERROR until the AHB side
   has seen the reset, after which a LAUNCH is accepted again.

AHB reset alone (``hresetn``):

#. Keep ``hclk`` running. Assert ``hresetn`` on an ``hclk`` edge.
#. Hold it low for at least four ``hclk`` cycles.
#. Release it on an ``hclk`` edge, as AMBA requires of the fabric. A transfer
   may start in the first cycle after release.

At power-up, assert both, run both clocks for four cycles of each, and release
them in either order.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Driver and load
   * - ``pix_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``res_*``
     - ``clk``
     - 330 ps
     - 330 ps
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 1.1 ns
     - 1.1 ns
     - BUFx4_ASAP7_75t_R, 4 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (``scan_in[0]``: ``hclk``)
     - a fifth of the period
     - a fifth of the period
     - BUFx4_ASAP7_75t_R, 4 fF

Port delays count from the mean arrival of the clock at the block's port
registers, and the minimum delays are 0. Every port input goes to a register
next to its pin and every output comes from one.

Scan
----

Scan is full: 10,872 scan flops in 12 chains between ``scan_in[n]`` and
``scan_out[n]``, as the scan checks of the release 1.6 layouts read them
(run 015). The kit's scan flop (SDFHx1) has only an inverting output, so a
chain of an odd number of flops inverts. The strip and the 2:1 derivative
have the same chain lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Polarity
   * - 0
     - 906: 410 ``hclk`` flops, the lockup latch, 496 ``clk`` flops
     - non-inverting
   * - 1 to 11
     - 906
     - non-inverting

The protocol:

- ``rst_n`` and ``hresetn`` are held high (released) through shift and
  capture. The two reset synchronizer stages of ``rst_n`` are not scanned.
- Shift: ``scan_en`` = 1, both clocks at 5 ns in phase. Chain 0 starts with
  the ``hclk`` flops, so ``scan_in[0]`` is timed against ``hclk``. A DLLx1
  lockup latch, transparent while ``hclk`` is low, sits between the last
  ``hclk`` flop and the first ``clk`` flop, so that chain 0 shifts correctly
  across the two clock trees.
- ``scan_en`` is timed as an input against ``clk``, with a fifth of the 5 ns
  period (1 ns) and a minimum of 0, and reaches every scan flop and the test
  enable of every clock gate. It may change only in the cycle between the
  last shift and the capture pulse, and back.
- Capture: ``scan_en`` = 0 and one clock pulses at a time. Paths between
  ``clk`` and ``hclk`` are functional crossings, which are not timed as
  synchronous paths in either mode, so a capture that pulsed both clocks
  together could catch an unknown value across them.
- ``scan_en`` must be 0 in functional use.

The project's scan shift simulation (``make checks``) shifts a random pattern through every chain of the
routed netlist at 5 ns and gives the polarities above.

Hand-off views
--------------

``make handoff`` writes the views of the strip into build/flow/handoff/ and
those of the 2:1 derivative, file for file, into build/vpu-2to1/handoff/.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner and mode
   * - ``vpu.gds``
     - layout; the SRAM macros are empty cells of their own names, since the
       kit has no layout for them
     - all
   * - ``vpu.v``
     - netlist of the routed block, scan included
     - all
   * - ``vpu.lef``
     - abstract, 375.84 x 95.04 um, signal pins on M4 and M5, supply pins on
       M9, M1 to M9 obstructed over the whole block
     - all
   * - ``vpu_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, ``func``
   * - ``vpu_typical.lib``
     - timing model
     - TT, 0.7 V, 25 C, ``func``
   * - ``vpu_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C, ``func``
   * - ``vpu_all_corners.spef``
     - parasitics of the routed block
     - the kit's one set of RC rules, for every corner
   * - ``vpu_func.sdc``
     - constraints, flat, port budgets as numbers against the routed tree
     - ``func``
   * - ``vpu_shift.sdc``
     - constraints, flat
     - ``shift`` (scan shift and capture at 5 ns)
   * - ``vpu_clock_slow.txt``, ``vpu_clock_typical.txt``,
       ``vpu_clock_fast.txt``
     - insertion delay and skew of ``clk`` per zone and per macro group
       (register banks, local store, firmware memory, scaling memory, flops)
     - each corner, ``func``

Each timing model is written in a session that has only its corner's
libraries loaded, and from constraints without the input driver, so that the
SoC adds its own drivers.

Views against the block
-----------------------

``make handoff-compare`` reads each corner's timing model as the only cell of
a small top and times it against the routed block, flat, with that corner's
libraries and one shared SDC: the ``func`` port budgets with the block's 5%
derates and no driving cell. The budgets count from the port reference that
each corner's clock report names (the register nearest the mean clock
arrival; at the slow corner 256.5 ps early and 293.3 ps late for ``clk``,
55.2 and 66.5 ps for ``hclk``). Worst slack per port group, and the range of
clock-to-output delay, in ps as model / block, with the largest difference of
the three corners (run 015, at 800 ps):

===============================  ====================  =============  ===============  ===============  ==================
Group                            Quantity              slow           typical          fast             Largest difference
===============================  ====================  =============  ===============  ===============  ==================
``pix_*``                        input setup           93.7 / 93.7    190.3 / 190.3    219.2 / 219.2    0.0
``pix_*``                        input hold            79.8 / 79.8    53.8 / 53.8      33.2 / 33.2      0.0
``pix_*``                        output setup          33.2 / 33.8    117.0 / 117.4    164.0 / 164.3    0.6
``pix_*``                        output hold           166.2 / 166.3  113.4 / 113.4    81.9 / 82.0      0.1
``pix_*``                        clock to output, min  469.5 / 469.6  351.3 / 351.4    285.5 / 285.5    0.1
``pix_*``                        clock to output, max  593.3 / 592.7  453.1 / 452.6    376.2 / 375.9    0.6
``res_*``                        input setup           60.0 / 60.0    167.1 / 167.1    210.1 / 210.1    0.0
``res_*``                        input hold            77.2 / 77.2    53.3 / 53.3      38.6 / 38.6      0.0
``res_*``                        output setup          52.4 / 52.6    151.5 / 151.6    207.1 / 207.1    0.2
``res_*``                        output hold           51.0 / 51.0    31.9 / 32.1      19.7 / 19.7      0.2
``res_*``                        clock to output, min  354.3 / 354.3  269.9 / 270.0    223.2 / 223.3    0.1
``res_*``                        clock to output, max  644.2 / 644.0  488.5 / 488.5    403.1 / 403.1    0.2
``ahb_*``, ``irq``, ``hresetn``  input setup           710.1 / 710.1  901.8 / 901.8    1009.8 / 1009.8  0.0
``ahb_*``, ``irq``, ``hresetn``  input hold            30.1 / 30.1    14.3 / 14.3      7.3 / 7.3        0.0
``ahb_*``, ``irq``, ``hresetn``  output setup          844.3 / 844.9  1003.1 / 1003.6  1092.3 / 1092.7  0.6
``ahb_*``, ``irq``, ``hresetn``  output hold           80.8 / 80.8    53.0 / 53.0      36.2 / 36.2      0.0
``ahb_*``, ``irq``, ``hresetn``  clock to output, min  157.3 / 157.3  114.3 / 114.3    89.5 / 89.5      0.0
``ahb_*``, ``irq``, ``hresetn``  clock to output, max  580.9 / 580.3  409.9 / 409.4    314.4 / 314.0    0.6
``scan_*``                       input setup           384.5 / 384.5  433.1 / 433.1    463.4 / 463.4    0.0
``scan_*``                       input hold            9.7 / 9.7      3.6 / 3.6        -2.6 / -2.6      0.0
``scan_*``                       output setup          226.7 / 226.9  352.3 / 352.5    413.5 / 413.8    0.3
``scan_*``                       output hold           133.4 / 133.6  89.5 / 89.7      63.7 / 63.8      0.2
``scan_*``                       clock to output, min  436.7 / 436.9  327.4 / 327.6    267.2 / 267.4    0.2
``scan_*``                       clock to output, max  639.9 / 639.6  457.7 / 457.6    366.6 / 366.4    0.3
``rst_n``                        input setup           785.3 / 785.3  789.8 / 789.8    792.7 / 792.7    0.0
===============================  ====================  =============  ===============  ===============  ==================

Every port group agrees within 0.6 ps, and every port within 0.69 ps
(``ahb_hrdata[30]``, slow). The differences at the outputs come from the
reference: a ``-reference_pin`` earns the block a little clock reconvergence
credit at its outputs that a number in the top's SDC cannot carry. Every
input check agrees exactly. In release 1.3's models the clock-to-output arc
of ``ahb_hrdata[10]`` read up to 5.1 ps late for the model writer's choice of
load points; no arc of run 015's models differs by more than 0.69 ps.

The scan inputs' hold reads -2.6 ps at the fast corner, model and block
alike. ``scan_in[9]`` feeds the first flop of chain 9, a fetch line-buffer
flop behind a clock gate, whose clock comes late against the register that
this comparison takes as the fast reference. Sign-off times the scan inputs
against its own reference and reads +5.4 ps for this path at FF. The SoC's
scan driver must hold ``scan_in[9]`` at least 2.6 ps past the fast
reference's early arrival, or the SoC times the block flat.

Two points matter to the SoC:

- ``rst_n`` reaches only the set and clear pins of the two reset synchronizer
  stages, and the block bounds it to one core period with clock latency
  ignored. The models hold that bound as a setup check of ``rst_n`` against
  ``clk`` that counts no clock latency inside the block: 14.7, 10.2 and
  7.3 ps at the slow, typical and fast corners, the input buffer's delay plus
  the synchronizer's recovery time. Release 1.2, whose ``rst_n`` input
  buffer was an HB1 delay cell, had 61.5, 38.8 and 26.5 ps. The SoC bounds
  ``rst_n`` the same way, ``set_max_delay 800 -ignore_clock_latency`` (889
  at the 1.125 GHz clock) to each instance's ``rst_n``
  and no hold check, and then reads the slack that flat timing would give.
  Timed as a synchronous input against ``clk`` instead, the check is
  pessimistic by the synchronizer's clock arrival, which is safe. Only the
  release is checked; the assertion acts on the set and clear pins without a
  clock, and neither the block nor the models time it. The models of release
  1.0 took that clock arrival (220.8, 175.0 and 151.5 ps) off the check and
  read ``rst_n`` that much optimistic: with those views, bound ``rst_n`` to
  668, 714 and 737 ps at the three corners instead of 889 ps.
- Without any derate on either side (a second run of the same comparison)
  the models' input checks read 3.7 to 32.7 ps worse than the block per port
  group, 32.7 ps at the worst port (``hresetn``, input setup, slow
  corner), and ``rst_n`` 0.7 to 1.4 ps worse. The models keep the block's 5%
  derates inside their input checks but carry none on their output arcs, so
  the SoC must derate the block instance by 5%, as the block itself is timed,
  or its outputs read about 5% optimistic. The comparison accepts the
  derates' share of an input check, 5% of the path and the clock: up to 75 ps
  at the AHB inputs, whose paths may take 1.4 ns (5% of 1.4 ns plus about
  100 ps of ``hclk`` insertion), and up to 40 ps at the other ports.

The abstract LEF against the routed DEF, pin by pin (name, direction, layer,
edge and shapes within 5 nm), and the three models' ports against the DEF:

=====  =====  ========  ========
Edge   Layer  LEF pins  DEF pins
=====  =====  ========  ========
West   M4     128       128
South  M5     66        66
North  M5     66        66
Over   M9     2         2
All           262       262
=====  =====  ========  ========

No pin differs. ``make handoff-compare-self-test`` shows both comparisons
failing on a LEF with one pin moved or put on another layer, and on the fast
model timed as the slow one.

What the models leave out:

- The internal crossings between ``hclk`` and ``clk``. The models hold only
  the arcs from each port to its clock, so the SoC sees neither the crossing
  bounds nor the synchronizers.
- Real SRAM timing. The macros have one typical view for every corner, so
  every arc that passes through a macro (none of the port arcs does) and
  every clock figure at a macro pin is an estimate.
- The ``shift`` mode. The models are written in ``func``; the scan ports'
  arcs are there, at the functional periods.

The 2:1 derivative
------------------

Release 1.4 adds a second layout of the same RTL for a floorplan slot of
2:1, ``vpu-2to1``: a hard macro of 265.248 x 133.920 um (35,522 um2), long
edges north and south, signed off at the specification's 889 ps. It is the
strip's block in every respect that the SoC's logic sees: the same ports,
function, ID register, protocol, latencies, resets, scan chains and port
budgets (north 400 ps, south 330 ps, AHB 1.1 ns of 2.5 ns). The edges and
layers of the pins are the strip's too. What differs is the outline, where
each pin stands along its edge, the supply straps and bumps over the new
die, and the timing arcs of the views, which come from its own layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
     - Least pitch (um)
   * - North
     - ``pix_valid``, ``pix_data[63:0]``, ``pix_ready`` (66)
     - M5
     - x 254.412 to 260.652
     - 0.096
   * - South
     - ``res_valid``, ``res_data[63:0]``, ``res_ready`` (66)
     - M5
     - x 220.332 to 227.724
     - 0.096
   * - West
     - ``ahb_*`` (98), ``irq``, ``hresetn``, ``hclk``, ``rst_n``,
       ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - M4
     - y 0.780 to 133.068
     - 0.096
   * - West
     - ``clk``
     - M4
     - y 66.972, the middle of the edge
     -

The pixel and result pins stand over zone E, the east 44 um of the block,
where the FIFOs are; the east edge has no pins. The flow places the pins
within their planned stretches, and the abstract LEF
(build/vpu-2to1/handoff/vpu.lef) holds every position. Releases 1.5 and
1.6 place every pin of the derivative where release 1.4's layout has it. The
supply pins are the derivative's M9 straps, and the static drop figure assumes the SoC's bumps on the same
50 um grids as for the strip, centred on this die (15 ``VDD`` and 8 ``VSS``
bumps).

.. list-table::
   :header-rows: 1

   * - Slot and clock
     - Release
     - Layout, sign-off configuration
   * - 4:1 strip, 1.125 GHz (889 ps)
     - 1.6 (1.5 with release 1.5's fetch timing, 1.3 and 1.4 in release
       1.4's function)
     - ``build/flow``, ``signoff/vpu.toml``
   * - 4:1 strip, 1.25 GHz (800 ps)
     - 1.6 (1.5 with release 1.5's fetch timing, 1.3 and 1.4 in release
       1.4's function)
     - ``build/flow``, ``signoff/vpu-1g25.toml``
   * - 2:1, 1.125 GHz (889 ps)
     - 1.6 (1.5 with release 1.5's fetch timing, 1.4 in release 1.4's
       function)
     - ``build/vpu-2to1``, ``signoff/vpu-2to1.toml``

The derivative is not signed off at 800 ps, and its views are written for
889 ps. Its own port slacks and arcs are in its hand-off comparison
(build/vpu-2to1/handoff/compare_timing.txt) and in run 015.

Changes from release 1.5
------------------------

Release 1.6 is a new layout, in all layers, of both the strip and the 2:1
derivative, with the same function, revision 3, and ``ID`` 0x56505503. Each
drops into the place of its release 1.5 layout: the outline, the pins with
their layers, places and order, the supplies, the M8 and M9 straps and the
bump points are unchanged.

What the SoC sees change:

- A thread that waits at the last bundle of a line and then runs straight
  no longer loses an issue cycle one line later while the three other
  threads fetch. Only the timing changes, and only to fewer stall cycles.
- The scan chains hold 10,872 flops, 906 in each chain, and none inverts
  (table above). Release 1.5 had 10,876, 906 or 907 in each chain, with
  chains 0 to 3 inverting, and a tester program must shift the new lengths.
- The port slacks, arcs and figures of this page are those of run 015. The
  scan inputs' hold at the fast corner reads -2.6 ps against this page's
  port reference, where release 1.5's read +5.0 ps ("Views against the
  block").

Changes from release 1.4
------------------------

Release 1.5 is a new layout, in all layers, of both the strip and the 2:1
derivative, with the function of revision 3 (interface document, "Changes
between releases"). Each drops into the place of its release 1.4 layout: the
outline, the pins with their layers, places and order, the supplies, the M8
and M9 straps and the bump points are unchanged.

What the SoC sees change:

- ``ID`` reads 0x56505503.
- Transform results are exact for every block. Blocks whose butterfly sums
  passed 16 bits, such as 8-bit residual blocks with row means of about 128
  or more, came out wrong in releases 1.1 to 1.4.
- A thread running straight through its firmware no longer loses an issue
  cycle at a line boundary while the three other threads fetch, so result
  words of such a thread can arrive a cycle sooner. No latency of the
  interface grows.
- The scan chains hold 10,876 flops, 906 or 907 in each chain, with chains
  0 to 3 inverting. Release 1.4 had 10,820, 901 or 902 in each chain, and a
  tester program must shift the new lengths.
- Release 1.5's port slacks, arcs and figures are those of run 014.

Changes from release 1.2
------------------------

Release 1.3 is the block's 1.25 GHz grade: a new layout of release 1.2's
function, built for the core clock at 800 ps and signed off at 800 ps and at
889 ps, so it serves SoCs with either clock. Releases 1.1 and 1.2 serve the
1.125 GHz clock only. The outline, the pins with their layers, places and
order, the supplies, the M8 and M9 straps and the bump points are release
1.2's, and ``make handoff-lef-compare`` held run 011's abstract to release
1.2's::

  PASS  lef_compare        262 pins and the header of vpu agree; obstructions differ on 0 layers

What the SoC sees change:

- The period. The views of release 1.3 (timing models, flat SDC, clock
  reports) are written for ``clk`` at 800 ps. The neighbours' port delays
  are absolute and unchanged (north 400 ps, south 330 ps, AHB 1.1 ns of
  2.5 ns), so at 800 ps the north inputs leave the block 400 ps and the
  south inputs 470 ps. ``hclk`` stays at 2.5 ns and scan shift at 5 ns.
- Latency. None changes at any port: the head-select copies and the SAD
  request stage on the free clock keep every cycle of the interface.
- The scan chains. Release 1.3's and 1.4's layouts hold 10,820 scan flops,
  901 or 902 in each chain (run 011), and a tester program for them shifts
  those lengths.
- The port slacks and arcs, below. Every port group keeps positive slack
  against its budget at 800 ps, the least being 25.2 ps (the AHB inputs' hold at the slow corner) and the
  least setup slack 36.7 ps (the ``pix_*`` outputs).

Worst slack per port group and the range of clock-to-output delay at the
slow corner with the derate, from the models of run 010 (release 1.2, at
889 ps) and run 011 (release 1.3, at 800 ps) (``make handoff-compare``, in
ps):

===============================  ====================  ===========  ===========  ========
Group                            Quantity              Release 1.2  Release 1.3  Change
===============================  ====================  ===========  ===========  ========
``pix_*``                        input setup           55.9         68.4         +12.5
``pix_*``                        input hold            88.8         79.9         -8.9
``pix_*``                        output setup          30.6         36.7         +6.1
``pix_*``                        output hold           267.7        197.7        -70.0
``pix_*``                        clock to output, min  568.3        499.0        -69.3
``pix_*``                        clock to output, max  680.8        588.5        -92.3
``res_*``                        input setup           57.1         46.9         -10.2
``res_*``                        input hold            87.1         70.3         -16.8
``res_*``                        output setup          46.3         46.5         +0.2
``res_*``                        output hold           91.3         46.7         -44.6
``res_*``                        clock to output, min  391.9        348.1        -43.8
``res_*``                        clock to output, max  735.1        648.7        -86.4
``ahb_*``, ``irq``, ``hresetn``  input setup           549.6        921.8        +372.2
``ahb_*``, ``irq``, ``hresetn``  input hold            36.7         25.2         -11.5
``ahb_*``, ``irq``, ``hresetn``  output setup          699.3        821.6        +122.3
``ahb_*``, ``irq``, ``hresetn``  output hold           142.8        87.1         -55.7
``ahb_*``, ``irq``, ``hresetn``  clock to output, min  221.0        163.9        -57.1
``ahb_*``, ``irq``, ``hresetn``  clock to output, max  727.2        603.8        -123.4
``scan_*``                       input setup           214.9        371.6        +156.7
``scan_*``                       input hold            36.5         32.5         -4.0
``scan_*``                       output setup          133.2        246.2        +113.0
``scan_*``                       output hold           165.7        115.3        -50.4
``scan_*``                       clock to output, min  466.2        416.7        -49.5
``scan_*``                       clock to output, max  800.4        618.9        -181.5
``rst_n``                        input setup           827.5        783.1        -44.4
===============================  ====================  ===========  ===========  ========

The north inputs and the AHB and scan setup gained slack although the period
fell by 89 ps, because the threshold stage now leaves the port paths at the
threshold that repair gave them, where release 1.2 raised them to RVT.
Clock-to-output delays fell by up to 181.5 ps (``scan_*``) for the same
reason, and the south inputs kept 46.9 ps of their budget at 800 ps. The SoC
must time the block with the new models, and hold at its side of the ports
with the shorter clock-to-output delays.

Changes from release 1.1
------------------------

Release 1.2 is a new layout, in all layers, of release 1.1's function, and
drops into the same place in the SoC. The outline, the pins with their
layers, places and order, the supplies, the M8 and M9 straps and the bump
points are those of release 1.1. ``make handoff-lef-compare`` held run
010's abstract to release 1.1's, rebuilt from its release commit::

  PASS  lef_compare        262 pins and the header of vpu agree; obstructions differ on 0 layers

Both abstracts obstruct M1 to M9 over the whole block, so even the
obstructions are equal.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Function, ``ID``
     - revision 2, 0x56505502
     - the same
   * - Layout
     - base layout of revision 1 with a metal-only change to revision 2
     - one layout of revision 2 in all layers, its spares all unused
   * - Clock gates
     - 75
     - 95 in the RTL, and 48 copies of those whose registers spread far
   * - Standard-cell power, sustained workload, TT
     - 8.42 mW
     - 7.50 mW
   * - Insertion delay and skew of ``clk``, SS
     - 341 ps, 68 ps
     - 341 ps, 70 ps
   * - Macro clock pins ahead of their flops
     - about 30 ps
     - 16 to 24 ps, and the bank macros from 16.5 ps behind to 25.4 ps
       ahead
   * - Threshold voltages
     - LVT, SLVT for repair; every clock cell SLVT
     - about two thirds of the logic and registers RVT after routing; clock
       cells SLVT

The timing models' port arcs moved with the new layout. Worst slack per
port group and the range of clock-to-output delay at the slow corner with
the derate, from the models of run 009 and run 010 (``make handoff-compare``,
in ps):

===============================  ====================  ===========  ===========  ========
Group                            Quantity              Release 1.1  Release 1.2  Change
===============================  ====================  ===========  ===========  ========
``pix_*``                        input setup           134.6        55.9         -78.7
``pix_*``                        input hold            75.0         88.8         +13.8
``pix_*``                        output setup          89.1         30.6         -58.5
``pix_*``                        output hold           226.4        267.7        +41.3
``pix_*``                        clock to output, min  532.8        568.3        +35.5
``pix_*``                        clock to output, max  626.7        680.8        +54.1
``res_*``                        input setup           109.8        57.1         -52.7
``res_*``                        input hold            62.9         87.1         +24.2
``res_*``                        output setup          155.8        46.3         -109.5
``res_*``                        output hold           39.4         91.3         +51.9
``res_*``                        clock to output, min  345.8        391.9        +46.1
``res_*``                        clock to output, max  630.0        735.1        +105.1
``ahb_*``, ``irq``, ``hresetn``  input setup           580.2        549.6        -30.6
``ahb_*``, ``irq``, ``hresetn``  input hold            29.0         36.7         +7.7
``ahb_*``, ``irq``, ``hresetn``  output setup          591.4        699.3        +107.9
``ahb_*``, ``irq``, ``hresetn``  output hold           86.0         142.8        +56.8
``ahb_*``, ``irq``, ``hresetn``  clock to output, min  170.2        221.0        +50.8
``ahb_*``, ``irq``, ``hresetn``  clock to output, max  841.3        727.2        -114.1
``scan_*``                       input setup           500.0        214.9        -285.1
``scan_*``                       input hold            20.1         36.5         +16.4
``scan_*``                       output setup          256.9        133.2        -123.7
``scan_*``                       output hold           112.8        165.7        +52.9
``scan_*``                       clock to output, min  419.2        466.2        +47.0
``scan_*``                       clock to output, max  681.0        800.4        +119.4
``rst_n``                        input setup           874.5        827.5        -47.0
===============================  ====================  ===========  ===========  ========

Most port slacks fell, since the threshold stage raised the cells of port
paths to RVT wherever their slack stayed above its margin. Every port group
keeps positive slack against its budget, the least being 30.6 ps at the
``pix_*`` outputs. The SoC must time the block with the new models, since
clock-to-output delays grew by up to 119 ps (``scan_*``) and fell by up to
114 ps (``ahb_*``).

Changes from release 1.0
------------------------

Release 1.1 is a new base layout of the block, which carries spare cells,
with a change of function made in its metal layers. It drops into the same
place in the SoC: outline, pins, pin order, supplies and bumps are those of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (0x0000)
     - 0x56505501
     - 0x56505502; ``ID[7:0]`` is the revision of the function
   * - 0x001C
     - unmapped, two-cycle ERROR response
     - ``IRQ_STATUS``, read-only, ``IRQ_PENDING & IRQ_ENABLE`` in bits [7:0]
   * - Spare cells
     - none
     - clusters of RVT spares in every zone, mostly in zones A and B
       (specification, section "Spare cells"); those that the change used
       are part of the function, the others stay tied
   * - Layers that differ from the base layout
     - (no base layout)
     - signal layers M1 to M7 and the vias between them; the base layers,
       M8, M9 and their vias are those of the base layout
   * - Views
     - run 008
     - all views written again from the changed layout; the ``rst_n`` arcs
       of the timing models now agree with the flat block (section "Views
       against the block")

Software tells the two apart by ``ID[7:0]``. A driver that reads
``IRQ_STATUS`` on revision 1 gets an ERROR response, so it should read
``IRQ_PENDING`` and ``IRQ_ENABLE`` there instead.

