Run 009: release 1.1, spare cells in the base and a metal-only change
======================================================================

Run 009 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 1888965 with an empty HOME; only the locked limits lay
beside the clone, for sign-off's lock check. It
synthesized the RTL at metal revision 1, laid out the base with its spare
cells, synthesized the RTL at revision 2, wrote the metal-only change again
(equal to the committed ``eco/patch.tcl``), routed it, signed off both
layouts, ran the project's own checks on both and built and compared the
hand-off views of the changed layout. It took 79 minutes: the two layouts in 9, then the two sign-off runs side by
side at two jobs each, with the own checks and the views beside them. ``--record`` wrote
the figures of both layouts into ``runs/signoff.csv``, which the next commit
holds.

Verdicts
--------

Both configurations gave SIGNOFF PASS::

  SIGNOFF PASS vpu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the figures rather than compare them (``--record``);
``frozen`` passed 9 of 9 items on the released layout::

  PASS  frozen       9 of 9 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 656 s
  PASS  slack        39 of 39 items passed, 1871 s
  PASS  drc          3 of 3 items passed, 4052 s
  PASS  mutants      2 of 2 items passed, 4225 s

Sign-off's figures of the released layout: ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 161, ``drc_violations`` 0, ``ir_drop_pct`` 2.38,
``setup_slack_ns`` 0.032851, ``hold_slack_ns`` 0.006354. The wire length
grew by 1,681 um, from 748,755 um in the base to 750,435 um.

With the recorded figures in place, ``signoff run signoff/vpu.toml
--release`` on the same build passed the release bars in 45 minutes, the
record check now comparing::

  SIGNOFF PASS vpu: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``signoff run signoff/vpu_base.toml --release`` on the base in 35
minutes::

  SIGNOFF PASS vpu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Base layout against run 008
---------------------------

The base is a new layout of every layer: a fresh synthesis at revision 1
(44,632 cells against 44,610; the RTL text of the revision switch moves the
netlist) with 883 spare cells placed after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (1.0)
     - Run 009, base
     - Run 009, released
   * - Setup, func, SS (sign-off)
     - +28.5 ps
     - +32.9 ps
     - +32.9 ps
   * - Setup, shift, SS
     - +467.5 ps
     - +417.7 ps
     - +417.7 ps
   * - Hold, FF
     - +3.7 ps
     - +6.4 ps
     - +6.4 ps
   * - Insertion delay, skew (own check)
     - 329 ps, 69 ps
     - 341 ps, 68 ps
     - 341 ps, 68 ps
   * - Hold buffers
     - 7.3%
     - 7.3%
     - 7.3%
   * - SLVT share (spares left out)
     - 18.5%
     - 17.4%
     - 17.4%
   * - Standard-cell area, function (own check)
     - 9,127 um2
     - 9,148 um2 and 89.6 um2 of spares
     - as the base
   * - IR drop, VDD and VSS
     - 2.33%, 2.38%
     - 2.33%, 2.38%
     - 2.33%, 2.38%
   * - Power (sign-off workload)
     - 171.24 mW
     - 171.21 mW
     - 171.22 mW

The spares take 89.6 um2 of standard-cell area (0.98% of 9,148 um2), and
leak 0.08 uW of the block's 3.10 mW at the typical corner of sign-off's
power check (its ``power/instances.tsv``). Utilization at the floorplan stays 52.4%,
since the spares come after it; at the end of the flow the layout reads
56% (design area 19,016 um2 in the flow's report, against 57% in run 008).

The first base with spares and the first layout of the change were built
with four more inverters and three more NOR2 in each cluster of zones A
and B. That base routed to 359 ps of insertion delay and 96 ps of skew. The
cause was the zone padding after the clock tree: it padded every zone more
than 7 ps ahead of the latest zone's mean, but took that mean afresh each
round, so a buffer that overshot raised the target and zones D and E were
padded too. With the target fixed at the latest mean before any padding the
same base read 349 ps and 82 ps, still over the skew target. With the first
spare table the base read 341 ps and 68 ps, and this run uses it. Its cost
is that zones A and B hold 40 NOR2 against the 52 that two changes of this
kind would take (specification, section "Spare cells").

The metal-only change
---------------------

The stages ran in about four minutes: synthesis at revision 2 (65 s),
the comparison of endpoints (124 s at eight jobs), synthesis of the change
onto the spares' masters (12 s), the choice of spares and the patch (7 s),
routing of the touched nets (4 s) and the flow's final report and GDS (23 s).

- Endpoints compared: 14,127. Random values showed 8 changed
  (``ahb_hrdata[7:0]``); the proofs found 4 more that no random vector
  reached, the decode registers ``data_valid``, ``data_window``,
  ``hreadyout_q`` and ``hresp_q`` (0x001C is one address in 2^14); 12,960
  were proved equal and 1,143 were left undecided.
- Taken as new logic, the new netlist's cones were 79 gates reading 124
  base nets. Taken as the old net XOR the difference of the two cones, the
  change took 81 spares: 26 NOR2, 21 inverters, 20 NAND2, 8 AO22, 4 XOR2
  and 2 AOI21, in clusters A0 to A3, B0, B3 and B4.
- The ``hresp_q`` pin is rewired ahead of its hold buffer (``hold17740``),
  and the read data pins ahead of their port buffers.
- The patch touched 159 nets, and sign-off counts 161 nets rerouted (the
  router moved two neighbours); cells added, removed, moved and resized are 0. The wiring
  changed on M1 to M7 and the vias between them (6 segments on M7); M8, M9
  and their vias are held, and ``frozen`` passed 9 of 9 items.

A first attempt held the change to M6, so that M7 would keep its masks. The
router then took up every net with wires on M7, 7,626 nets, and setup and
hold fell by 20 ps; the change now routes on the base's layers.

Worst paths through the changed logic, on sign-off's layout and parasitics
(``make record-paths``)::

  func, SS: u_ahb.data_window to ahb_hrdata[0], the AHB output budget
                 94.0   94.0   clock network delay (propagated)
     6   60.8   87.1  181.1 v u_ahb.data_window$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   54.8   48.9  230.0 ^ spare_A0_nand2/Y (NAND2x1_ASAP7_75t_R)
     ...
     2  147.3  123.1  593.9 v spare_B0_nor3/Y (NOR2x1_ASAP7_75t_R)
     2  115.8   96.0  689.9 ^ spare_A0_aoi2/Y (AOI21x1_ASAP7_75t_R)
     1   46.0   45.4  735.3 v spare_B3_inv3/Y (INVx1_ASAP7_75t_R)
     1   38.8   64.1  799.3 v spare_A2_mux0/Y (AO22x1_ASAP7_75t_R)
     1   27.6   40.7  840.0 v output1350/Y (BUFx2_ASAP7_75t_L)
              -1100.0 1455.9   output external delay
                      614.9   slack (MET)

  func, SS: u_cdc.c_answer_accept to u_ahb.hreadyout_q, the crossing bound
     1   36.4   44.3  303.7 v spare_A0_xor3/Y (XOR2x1_ASAP7_75t_R)
               889.0  889.0   max_delay
                      566.4   slack (MET)

  func, FF: hresetn to u_ahb.hresp_q, hold
     1    6.8    7.3   85.1 v spare_A0_xor1/Y (XOR2x1_ASAP7_75t_R)
                       22.1   slack (MET)

The read data path runs through nine spares and zig-zags between the
clusters of zone A and zone B (x 8 to 52 um), since each cell takes the
nearest free spare of its master by the mean place of what it connects to;
slews reach 152 ps, and the path keeps 615 ps of its budget. No path
through the change needed a hold buffer.


Own checks
----------

``make checks`` on the base and ``make checks-eco`` on the released layout
gave the same lines::

  PASS  clock_insertion    341 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         68 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       7.3% of 9148 um2 of cells: 8225 holdN cells and 0 other delay cells,
        667.3 um2 (target under 10%; 883 spares, 89.6 um2, not counted)
  PASS  slvt_share         17.4% of 58932 cells are SLVT (48662 LVT, 2 RVT; taps, fillers and
        883 spares not counted; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 893 to 894 flops, 0.1% apart; 34 spare flops off the chains
  PASS  utilization        52.4% of 33704 um2 of core (target 52% within 2 points)
  PASS  scan_shift         every chain of 12 shifts a 1820-cycle random pattern at 5 ns
  PASS  reset_x            no control output unknown after both resets

The 81 spares that the change used count as spares in these lines, as all
883 do; they are 6.0 um2 of the function now.

The two checks that the change writes itself were each seen to fail on a bad
input (runs/ci-landing-checks.rst): ``make eco-patch`` on a patch with one
spare renamed, and the instance count of ``flow/eco.tcl`` on a patch that
creates a buffer.

Hand-off
--------

``make handoff`` wrote the views of the released layout into
``build/eco/handoff``, and ``make handoff-compare`` passed::

  PASS  handoff pins     262 pins, LEF and DEF agree
  Faults: 0
  PASS  handoff timing   3 corners, every difference within 5 ps or explained

Every port group agrees within 1.1 ps with the block's derates, and
``rst_n`` agrees to 0.0 ps now that the views leave the reset synchronizer's
clock arrival out of its check. Without derates the AHB address inputs read
up to 41.1 ps less slack in the model than in the block, over the 40 ps that
the comparison allowed for every group in release 1.0; their paths now run
to the spares of zone A. That bound is 5% of the path and the capture
clock: 1.4 ns and about 100 ps of ``hclk`` insertion for the AHB inputs,
75 ps. The run used a bound of 88 ps, written from ``clk``'s insertion
limit; the commit after it holds 75 ps, and the comparison passed again on
run 009's reports with it.

What was not run or not shown
-----------------------------

- The random and exact comparison of endpoints left 1,143 endpoints
  undecided within half a second each (multipliers and adders of units that
  did not change); sign-off's equivalence check and the equivalence checker prove the whole
  changed netlist instead.
- DRC ran on sign-off's sample of windows only, as in run 008.
- The figures that rest on the abstract SRAM macros are estimates, as in
  run 008.
