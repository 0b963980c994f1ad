008: release run
================

Release 1.0 of the block, commit ``c232027`` (tag ``v1.0``). Against run 007
it changes no RTL and no layout script. What changed is the ``shift`` mode of
sign-off, the bench, the hand-off views and the documents:

- In ``shift`` the two clocks are timed as the synchronous pair that the
  tester makes of them, and ``scan_en`` is a timed input instead of a
  constant (design review rows S6 and S7). Functional crossings keep their
  one-period bound and no hold check, now by the register clock pins of each
  side.
- The bench gained the run ``corners`` (nine mutant survivors of three draws
  now fail), two bench faults were fixed, and ``make bench8`` runs the whole
  bench at 8 multipliers in CI.
- ``make handoff`` ships one SPEF, and ``make handoff-compare`` times each
  corner's model against the routed block.

Before the release commit, a whole sign-off run on the working tree with these
changes (``signoff run signoff/vpu.toml --record``, build/signoff/rec1, on the
layout of run 007) gave SIGNOFF PASS with 28 checks and wrote the figures
that moved into runs/signoff.csv: 58,023 timed endpoints (47,224 before,
the difference being the ``scan_en`` pins now timed in shift), 12 exceptions
(9), a longest ``set_max_delay`` of 0.889 ns (5.889 ns, the old shift
crossing bound at the 5 ns period) and 171.24 mW (171.26 mW, the workload's
quantize loop moved after the transforms).

The release run
---------------

In a fresh clone of ``c232027`` with an empty build folder,
``make signoff NUM_CORES=8`` rebuilt the block from synthesis to GDS, ran the
whole sign-off with four jobs, the project's checks, the hand-off views and
their comparison with the block. Then ``make signoff-run
SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/vpu.release`` ran the whole
sign-off again with the release bars. They ended::

  make signoff:
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: sign-off, checks and hand-off views passed

  make signoff-run SIGNOFF_FLAGS=--release:
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` took 44 minutes (3 for the flow, 35 for sign-off), the
release run 32. In both the ``record`` check found the main figures within
2% of runs/signoff.csv, and the release run's report marks the verdict as a
release with nothing open.

==============================  =====================  =====================
Figure                          Run 007                Run 008
==============================  =====================  =====================
Setup slack, func SS            +28.5 ps               +28.5 ps
Hold slack, func FF             +3.7 ps                +3.7 ps
Setup slack, shift SS           +2,394.8 ps            +467.5 ps (crossing)
Hold slack, shift FF            +3.7 ps                +3.7 ps
Timed endpoints                 47,224                 58,023
Exceptions                      9                      12
Clock latency (sign-off)        290 ps                 290 ps
Clock skew (sign-off)           71.7 ps                71.7 ps
Port skew                       35.4 ps                36.2 ps
Static IR drop, VDD and VSS     2.33%, 2.38%           2.33%, 2.38%
Power                           171.26 mW              171.24 mW
Cell area                       9,127 um2              9,127 um2
Mutants, all and control        30/30, 19/20           30/30, 19/20
Coverage, lines and branches    100%, 99.8%            100%, 99.8%
==============================  =====================  =====================

The layout is the same as run 007's: the rebuilt DEF equals the one of run
007 byte for byte, since no flow input changed and the flow runs at a fixed
thread count. Setup in shift now reads +467.5 ps because the crossing from
the AHB staging registers into the scaling macro keeps its one-core-period
bound in that mode, where before the clock-wide exception at the 5 ns period
left it about 4.9 ns. Port skew moved from 35.4 to 36.2 ps because
``scan_en``, now timed in shift, is a port on a register path.

The project's own checks (``make checks``, part of ``make signoff``)::

  PASS  clock_insertion    329 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         69 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       7.3% of 9127 um2 of cells: 8166 holdN cells and 0 other delay cells, 663.1 um2 (target under 10%)
  PASS  slvt_share         18.5% of 58844 cells are SLVT (47931 LVT, 2 RVT; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 893 to 894 flops, 0.1% apart (target within 5%)
  PASS  utilization        52.4% of 33704 um2 of core: 7992 um2 of cells and taps, 9666 um2 of macros
  PASS  scan_shift         every chain of 12 shifts a 1820-cycle random pattern at 5 ns through 893 to 894 flops
  PASS  reset_x            no control output unknown after both resets
  PASS  handoff pins     262 pins, LEF and DEF agree
  PASS  handoff timing   3 corners, every difference within 5 ps or explained

Worst paths
-----------

The first four come from sign-off's own reports (timing/MODE/CORNER), the
rest from ``make record-paths`` on sign-off's layout and parasitics. That
session reads the kit's Liberty, whereas sign-off reads its own copies of the
sequential libraries without the clock gates' ``when`` conditions, which moves
the clock paths through the gates by about 3 ps (+25.2 ps against +28.5 ps on
the worst setup path).

Worst setup, ``func`` at SS, +28.5 ps. ``u_bfly.g_mult[14].carry_reg[3]`` to
``u_bfly.chain[1][6][0]``, the second multiplier stage: eight full adders of
the carry-save tree, the carry-propagate adder (OA21, OA331, AO21 chain) and
the XOR, OR4 and AND3 of the transform's rounding into the row register.
The multiplier's two pipeline stages limit the clock::

  0.3216 ^ u_bfly.g_mult[14].carry_reg[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  0.4590 v u_bfly._19530_/SN (FAx1_ASAP7_75t_SL)
  0.7417 v u_bfly._29828_/CON (FAx1_ASAP7_75t_L)
  0.8993 ^ u_bfly._29885_/Y (AO21x1_ASAP7_75t_SL)
  1.0381 v u_bfly._30930_/Y (AND3x2_ASAP7_75t_SL)
  1.1270 v u_bfly.chain[1][6][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.1555   data required time
  0.0285   slack (MET)

Worst hold, ``func`` and ``shift`` at FF, +3.7 ps.
``u_lsu.u_pixel_fifo.popped_word[50]`` to
``u_lsu.u_pixel_fifo.g_entry[3].word[24]``, a direct flop-to-flop path inside
the pixel FIFO, where the capturing flop's leaf is a few picoseconds later
than the launching one's. Hold repair stops at its margin on such paths.

Worst setup in ``shift`` at SS, +467.5 ps. ``u_ahb.staging[5][0]`` (``hclk``)
to the scaling macro's ``wd_in[160]``: a functional crossing, which keeps its
one-core-period bound in shift. The worst synchronous shift path has over
2 ns.

Into a bank macro, ``func`` at SS, +77.6 ps setup and, at FF, +22.2 ps hold.
The setup path runs from ``u_sad1.wr_bank[1]`` through the write-select
network (AND3, three repair buffers, AO332) and five hold buffers to
``u_regfile.g_bank[7].u_copy0.u_macro/wdata_in[12]``. The macro is clocked
about 60 ps before that flop (250.8 against 311.2 ps), which costs the setup
and pays the macro's 50 ps of hold; the hold buffers on this path serve the
same 50 ps for its fast branches.

Out of a bank macro, ``func`` at SS, +251.0 ps setup and, at FF, +131.7 ps
hold. The read from ``u_regfile.g_bank[3].u_copy0.u_macro`` (240 ps access
with the 10% derate) through the read select network (AO32, AO332, OR3) and
two repair inverters into ``u_regfile.g_store[2].store_word[18]``; the early
macro clock adds about 20 ps to it.

Chain 0 across the lockup latch, ``shift``::

  path                                   setup SS   hold SS   setup FF   hold FF
  last hclk flop (u_ahb.irq) to latch    +2391.2    +53.4     +2427.8    +19.0
  latch to first clk flop (SI)           +2537.0    +2343.1   +2539.6    +2369.0

The ``hclk`` tree reaches the latch at about 50 ps at FF, the ``clk`` tree
the first ``clk`` flop at about 190 ps. Without the latch, the last ``hclk``
flop would feed that flop directly and miss hold by about 126 ps at FF; the
latch holds its bit until the falling edge of ``hclk``, so the hold check
out of it counts from 2.5 ns.

``scan_en`` in ``shift``: +3,433.8 ps setup at SS (into ``u_ahb.staging``)
and +36.7 ps hold at FF (into a fetch buffer flop's SE pin through four
buffers of its tree).

What this run does not show
---------------------------

Every figure that involves an SRAM macro rests on its typical-only view and
abstract power and is an estimate; the macros have no internal clock latency,
so skew and insertion delay stop at their clock pins. The kit's DRC deck ran
on 76 of the die's 380 windows in both runs. Two more draws on the same
layout (``signoff run --only drc --seed 2`` and ``--seed 3``, in
build/signoff/drc-s2 and drc-s3) passed as well, but the draws may overlap, so part of the
die was never checked; markers in rules that stock blocks also break are not
judged. The mutant check in these runs uses the default draw; the draws of
seeds 2 and 3 were run separately on the bench of this commit (28/30 and
30/30 of all mutants, 19/20 of control mutants each), and their survivors are
listed in the README.
