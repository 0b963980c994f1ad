Haridwar-VPU integration notes
==============================

The block is one flat hard macro with its ports on three edges: the pixel port
on the north edge facing the frame-buffer DMA, the result port on the south
edge facing the entropy coder, and AHB-Lite, interrupt, clocks, resets and scan
on the west edge. The SoC places four copies.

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
     - middle of the west edge
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - asynchronous to ``clk``
     - west edge
   * - both, scan shift
     - 5 ns (200 MHz)
     - in phase
     - as above

Every path between ``clk`` and ``hclk`` inside the block goes through its own
synchronizers. The SoC must not time the two clocks against each other at the
block's boundary.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum width
   * - ``rst_n``
     - asynchronous, active low
     - any time; synchronized inside
     - 4 ``clk`` cycles with ``clk`` running
   * - ``hresetn``
     - active low, sampled on ``hclk``
     - on an ``hclk`` edge, as AMBA requires of the fabric
     - 4 ``hclk`` cycles with ``hclk`` running

Most flops of the block reset synchronously, because the kit's scan flops have
no reset pin, so the clocks must run while a reset is held. Either reset may be
applied alone. The effects of each are given in the interface document,
section "Resets": in short, a core reset stops both streaming ports at the next
``clk`` edge and answers AHB commands with ERROR until the AHB side has seen
it, while an AHB reset leaves the core running and its halt events waiting.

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
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1.1 ns
     - 1.1 ns
     - BUFx4_ASAP7_75t_R, 4 fF

Port delays count from the mean arrival of the clock at the block's port
registers. Every port input goes to a register next to its pin and every output
comes from one.

Scan
----

``scan_en`` selects shift for every scan flop, and ``scan_in[11:0]`` and
``scan_out[11:0]`` carry 12 chains of equal length to within one flop. The
``hclk`` flops head one chain behind a lockup latch. In shift both clocks must
run at 5 ns in phase. The kit's scan flops have an inverting output, so a chain
may invert the shifted data; the scan shift simulation of the project gives
the polarity of each chain. ``scan_en`` must be 0 in functional mode.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are on M9. The SoC's bumps are
assumed over the block, 16 um pads on a 50 um pitch for each rail. The
static drop within the block is held to 3% of the supply; the SoC grid's own
drop comes on top.

Routing
-------

Signals use M1 to M7. M8 and M9 carry the power grid, and the SoC may route
over the block on layers above M9 only.

Hand-off views
--------------

``make handoff`` writes the routed block's views into build/flow/handoff/:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``vpu.gds``, ``vpu.v``
     - layout and netlist
   * - ``vpu.lef``
     - abstract, 375.84 x 95.04 um, supply pins on M9
   * - ``vpu_slow.lib``, ``vpu_typical.lib``, ``vpu_fast.lib``
     - timing model of each corner, each written with only that corner loaded
   * - ``vpu_slow.spef``, ``vpu_typical.spef``, ``vpu_fast.spef``
     - parasitics; the kit has one set of RC rules, so the three are equal
   * - ``vpu_func.sdc``, ``vpu_shift.sdc``
     - constraints of each mode, with the port budgets as numbers
   * - ``vpu_clock_slow.txt`` and the other corners
     - insertion delay and skew of the core clock for each macro group
       (register banks, local store, firmware memory, scaling memory, flops)

The timing models and clock figures rest on the typical-only views of the
SRAM macros and are estimates.
