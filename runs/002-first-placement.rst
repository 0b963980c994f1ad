002: first placement at 889 ps
==============================

The first run through detailed placement on the designed floorplan (RTL of commit
``8d6a9fa``, flow scripts of ``feb33c6``, build/flow). Core 362.88 x 90.72 um, die 367.20 x 95.04 um.

===========  ========  ================  =====================
Zone         Width     Cells + macros    Utilization
===========  ========  ================  =====================
A            20.3 um   428 um2           23.2%
B            60.5 um   3,354 um2         61.1%
C            115.8 um  5,381 um2         51.2%
D            90.7 um   4,423 um2         53.7%
E            75.6 um   4,033 um2         58.8%
core                                     53.5%
===========  ========  ================  =====================

Slow corner, ideal clocks: WNS -118.3 ps, TNS -18.8 ns over 981 endpoints.
Hold at the fast corner -1.2 ps. SLVT 14.7% of cells.

Two groups fail. ``scan_en`` to the SE pins fails by up to 118 ps on 479
endpoints: its input delay was taken against ``hclk`` (500 ps) and the path
then fell under the ``hclk`` to ``clk`` crossing bound of 889 ps, leaving 389
ps for a buffer tree of 10,000 loads that takes 420 ps. This is a constraint
fault, and ``scan_en`` is now timed against ``clk``.

The core clock fails by up to 93 ps on 502 endpoints, about 300 of them in the
butterfly. The worst paths are::

  -93.3  u_fetch head buffer -> issue grant -> pix_pop -> u_lsu.u_pixel_fifo.ready
  -91.2  u_bfly.scale -> coefficient mux -> 16x14 multiply -> g_mult[9].product_reg
  -90.3  u_fetch head buffer -> issue grant -> pix_pop -> u_lsu.u_pixel_fifo.read_ptr[0]

The first path has about 30 levels of logic and 100 ps of repeaters from zone
B to zone E. The second computes the whole product behind a multiplexer in one
cycle. Both call for RTL changes: the LSU registers the pop and credit
requests and pops a cycle later with the same visible behaviour, and the
multipliers take their operands straight from registers. The scan chains came
out at 842 and 841 flops, and the early sign-off run on the placed DEF passed
every check it ran.
