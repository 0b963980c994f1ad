003: retiming the RTL for placement
===================================

Four runs through detailed placement, each in its own build folder, on the RTL
of commit ``b73faba`` (run 003a) and on the changes that became commit
``678bf91`` (runs 003b to 003d). The first placed run of this RTL gave
-61.7 ps rather than the -93.3 ps of run 002, because ``scan_en`` is now timed
against ``clk``.

====  =====================================================  ========  =========  =========
Run   Change                                                 WNS (ps)  TNS (ps)   Failing
====  =====================================================  ========  =========  =========
003a  RTL as committed                                       -61.7     -2,415     128
003b  registered pixel pop and credit; multiplier operands   -47.2     -876       76
      from registers; clock-gate enables from registers
003c  Booth digits and carry-save tree, final add still in   -53.7     -550       37
      stage a
003d  final add merged into stage b's lane sum; one-hot      -34.9     -34.9      1
      head-bundle select in fetch
====  =====================================================  ========  =========  =========

Run 003a failed in the butterfly (103 endpoints), the LSU (18) and fetch (7).
The butterfly paths ran from the scaling entry through the coefficient
multiplexer and a whole 16x14 product into the product register, and the LSU
paths from the fetch line buffers through the grant logic to the pixel FIFO's
pointers in zone E. With the multiplexers moved a cycle earlier (003b) the
multiply alone still missed, so the product is now split: partial products
and a carry-save tree in stage a, the final add merged into the lane sum and
the quantizer's rounding in stage b (003d). The latency is unchanged at
``LAT_BFLY``, for 16 and for 8 multipliers.

The one endpoint left failing in 003d is the ``pix_ready`` output: the reset
register's output crosses the block through an undersized inverter in
``thread_ctl`` and three repeaters, about 400 ps, before the port's 400 ps
budget. The same path met in 003a and missed by 10 ps in 003c, so placement
moves it by 15 to 25 ps from run to run. It is a buffering fault for the flow.

The cells grew from 42,891 to 44,632 (4.1%) and the registers from 10,097 to
10,726, mostly carry-save product registers and Booth digits. Hold at the fast
corner was -1.1 ps before any hold repair. The core became 371.5 x 90.7 um at
53.3% utilization. The bench passes, random equivalence runs of the new
butterfly and LSU against the old ones found no mismatch in 300,000 and
200,000 cycles, and the mutant runs read the new RTL as Verilator does.
