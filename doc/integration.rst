Haridwar-VPU integration notes
==============================

Haridwar-VPU is one flat hard macro of 375.84 x 95.04 um, a 4:1 strip with
its long edges north and south. The pixel port is on the north edge facing the
frame-buffer DMA, the result port on the south edge facing the entropy coder,
and AHB-Lite, the interrupt, clocks, resets and scan on the west edge. The SoC
places four copies. These notes give what is needed to place, power, clock and
test the block. Its behaviour at the ports and registers is in the
Haridwar-VPU interface document. The figures below come from run 010, the
release 1.2 run (runs/), unless they are given as release 1.1's.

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

The static drop figure of the block (2.33% on ``VDD`` and 2.38% on ``VSS``
of the 0.63 V supply at SS in run 010, as in releases 1.0 and 1.1) assumes the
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
     - 889 ps (1.125 GHz)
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
reports of run 010. The pin has no driver in these reports, since the SoC
brings its own. With the BUFx4 driver of the port budgets, as the block's own
clock check times it, the slow figures are about 15 ps higher (341 ps at most,
against the specification's 350 ps). The skew over the flops and macro clock
pins is 70 ps at the slow corner either way, against the specification's
80 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - flops
     - 10,313
     - 267.3 to 325.5
     - 205.3 to 252.4
     - 172.4 to 215.1
   * - register banks
     - 32
     - 277.8 to 293.2
     - 214.4 to 225.8
     - 181.1 to 193.1
   * - local store
     - 4
     - 272.1 to 274.5
     - 213.6 to 214.4
     - 182.3 to 183.5
   * - firmware memory
     - 1
     - 255.4
     - 198.4
     - 168.7
   * - scaling memory
     - 1
     - 279.2
     - 219.1
     - 187.3

The macro clock pins are placed ahead of the flops beside them on purpose
(Haridwar-VPU specification, section "Clock tree"). The abstract macros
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
#. Release ``rst_n`` at any time. The core leaves reset three to four ``clk``
   cycles later. AHB commands to the core end in ERROR until the AHB side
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

Scan is full: 10,724 scan flops in 12 chains between ``scan_in[n]`` and
``scan_out[n]``. The kit's scan flop (SDFHx1) has only an inverting output, so
a chain of an odd number of flops inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Polarity
   * - 0
     - 894: 410 ``hclk`` flops, the lockup latch, 484 ``clk`` flops
     - non-inverting
   * - 1 to 7
     - 894
     - non-inverting
   * - 8 to 11
     - 893
     - inverting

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

The project's scan shift simulation (``make checks``, and ``make checks-eco``
for the changed layout) shifts a random pattern through every chain of the
routed netlist at 5 ns and gives the polarities above.

Hand-off views
--------------

``make handoff`` writes the views of the block into build/flow/handoff/.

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
arrival; at the slow corner 252.4 ps early and 290.6 ps late for ``clk``,
56.5 and 68.3 ps for ``hclk``). Worst slack per port group, and the range of
clock-to-output delay, in ps as model / block, with the largest difference of
the three corners (run 010):

===============================  ====================  =============  =============  ===============  ==================
Group                            Quantity              slow           typical        fast             Largest difference
===============================  ====================  =============  =============  ===============  ==================
``pix_*``                        input setup           55.9 / 55.9    172.4 / 172.4  238.9 / 238.9    0.0
``pix_*``                        input hold            88.8 / 88.8    57.3 / 57.3    32.9 / 32.9      0.0
``pix_*``                        output setup          30.6 / 31.0    147.8 / 148.5  217.7 / 217.9    0.7
``pix_*``                        output hold           267.7 / 267.9  187.4 / 187.6  140.2 / 140.3    0.2
``pix_*``                        clock to output, min  568.3 / 568.5  423.8 / 423.9  342.6 / 342.7    0.2
``pix_*``                        clock to output, max  680.8 / 680.4  508.4 / 507.7  409.6 / 409.4    0.7
``res_*``                        input setup           57.1 / 57.1    206.8 / 206.8  278.1 / 278.1    0.0
``res_*``                        input hold            87.1 / 87.1    52.8 / 52.8    36.7 / 36.7      0.0
``res_*``                        output setup          46.3 / 46.5    174.6 / 175.0  246.2 / 246.6    0.4
``res_*``                        output hold           91.3 / 91.3    54.8 / 55.0    33.5 / 33.7      0.2
``res_*``                        clock to output, min  391.9 / 391.9  291.2 / 291.4  235.9 / 236.1    0.2
``res_*``                        clock to output, max  735.1 / 734.9  551.7 / 551.2  451.1 / 450.7    0.4
``ahb_*``, ``irq``, ``hresetn``  input setup           549.6 / 549.6  827.9 / 827.9  982.3 / 982.3    0.0
``ahb_*``, ``irq``, ``hresetn``  input hold            36.7 / 36.7    18.0 / 18.0    8.2 / 8.2        0.0
``ahb_*``, ``irq``, ``hresetn``  output setup          699.3 / 700.0  926.6 / 927.0  1051.7 / 1051.8  0.6
``ahb_*``, ``irq``, ``hresetn``  output hold           142.8 / 142.9  90.8 / 90.8    60.9 / 61.0      0.1
``ahb_*``, ``irq``, ``hresetn``  clock to output, min  221.0 / 221.2  153.5 / 153.6  115.8 / 115.9    0.1
``ahb_*``, ``irq``, ``hresetn``  clock to output, max  727.2 / 726.5  487.5 / 487.2  356.3 / 356.1    0.6
``scan_*``                       input setup           214.9 / 214.9  369.4 / 369.4  457.4 / 457.4    0.0
``scan_*``                       input hold            36.5 / 36.5    22.1 / 22.1    9.3 / 9.3        0.0
``scan_*``                       output setup          133.2 / 133.4  288.9 / 289.4  377.7 / 378.1    0.5
``scan_*``                       output hold           165.7 / 165.8  103.1 / 103.1  66.4 / 66.5      0.1
``scan_*``                       clock to output, min  466.2 / 466.4  339.5 / 339.5  268.9 / 268.9    0.1
``scan_*``                       clock to output, max  800.4 / 800.2  589.6 / 589.1  471.8 / 471.4    0.5
``rst_n``                        input setup           827.5 / 827.5  850.2 / 850.2  862.5 / 862.5    0.0
===============================  ====================  =============  =============  ===============  ==================

Every port group agrees within 0.7 ps, and every port within 1.07 ps
(``ahb_hrdata[5]``, output setup, slow corner). The differences at the outputs
come from the reference: a ``-reference_pin`` earns the block a little clock
reconvergence credit at its outputs that a number in the top's SDC cannot
carry. Every input check agrees exactly, the AHB inputs' setup included,
which read up to 0.8 ps worse in the models of release 1.1.
Two points matter to the SoC:

- ``rst_n`` reaches only the set and clear pins of the two reset synchronizer
  stages, and the block bounds it to one core period with clock latency
  ignored. The models hold that bound as a setup check of ``rst_n`` against
  ``clk`` that counts no clock latency inside the block: 61.5, 38.8 and
  26.5 ps at the slow, typical and fast corners, the input buffer's delay plus
  the synchronizer's recovery time. The input buffer of ``rst_n`` is an HB1
  delay cell in this layout, where release 1.1 had 14.5, 10.5 and 8.6 ps. The SoC bounds ``rst_n`` the same way,
  ``set_max_delay 889 -ignore_clock_latency`` to each instance's ``rst_n``
  and no hold check, and then reads the slack that flat timing would give.
  Timed as a synchronous input against ``clk`` instead, the check is
  pessimistic by the synchronizer's clock arrival, which is safe. Only the
  release is checked; the assertion acts on the set and clear pins without a
  clock, and neither the block nor the models time it. The models of release
  1.0 took that clock arrival (220.8, 175.0 and 151.5 ps) off the check and
  read ``rst_n`` that much optimistic: with those views, bound ``rst_n`` to
  668, 714 and 737 ps at the three corners instead of 889 ps.
- Without any derate on either side (a second run of the same comparison)
  the models' input checks read 4 to 40 ps worse than the block per port
  group, 40 ps at the worst port (``ahb_hready``, input setup, slow
  corner), and ``rst_n`` 1.4 to 2.9 ps worse. The models keep the block's 5%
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

