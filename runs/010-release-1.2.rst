Run 010: release 1.2, power and area recovery
=============================================

Run 010 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e41107f with an empty HOME; only the locked files lay beside
the clone, for sign-off's lock check. It synthesized the RTL at revision 2,
laid out the block in all layers with its spare cells, built the metal-only
change's base at revision 1 with the same scripts, wrote the change again
(equal to the committed ``eco/patch.tcl``), routed and proved it, signed off
the block in full and the change by its ``frozen`` and ``equiv`` checks, ran
the project's own checks on both layouts, built and compared the hand-off
views, and read sign-off's power report by class. The whole target took 136 min 29 s
on one machine, with the landing checks of the same commit sharing it for
the first 38 minutes; the block's sign-off run took 107 minutes of that, its
``drc`` and ``mutants`` checks last.

Release 1.2 keeps release 1.1's function, ``ID`` included, its outline,
pins, grid and bumps, and recovers power and area. The figures of release
1.1 below come from run 009's build of its release commit (1888965): its
sign-off power report read by ``scripts/power_classes.py``, its clock report
and its sign-off timing reports.

Baseline: release 1.1
---------------------

Power at sign-off's power corner (TT) on the sustained workload, by class::

  class           sub-class          cells  area_um2  dynamic_mW   leakage_mW    total_mW
  macros                                22   9666.44       115.0        2.836       117.8
  clock network                       1024    255.65       3.434      0.06632       3.501
                  tree buffers         949    233.78       3.369      0.06335       3.433
                  clock gates           75     21.87     0.06500     0.002977     0.06798
  hold cells                          8225    667.31      0.1664      0.01063      0.1771
  registers                          10727   3920.88       3.103      0.05826       3.162
  spares                               883     89.55    0.005838   0.00007942    0.005917
  other logic                        38956   4303.87       1.449       0.1243       1.573
  standard cells                    146947  20296.64       8.159       0.2596       8.418

Every clock cell was SLVT, every hold cell an LVT BUFx2 or BUFx4, the
registers 9,755 LVT and 970 SLVT, and the other logic 30,682 LVT and 8,274
SLVT. Of the 10,727 registers, 1,432 were behind no clock gate and drew
1.71 mW, 1.2 uW each, where a gated register drew 0.15 uW.

Hold cells by the endpoint of their chain::

  class                    sub-class               chains  hold_cells  area_um2
  macro inputs                                        138         296     25.49
  scan links               Q/QN to SI                4945        6739    540.93
  functional flop to flop  same zone                  172         524     42.57
                           across zones               156         300     24.58
  ports                                                84         366     33.74
  all chains                                         5495        8225    667.31

The scan links carried four fifths of the hold cells. The chains had been
stitched by location before the clock tree existed, and 7,197 of the 10,724
links joined flops on different leaves of the tree. The macros' early clock,
30 ps ahead of their flops, works for their inputs' hold rather than against
it: the macro inputs took 296 cells.

Clock: insertion delay 341 ps, skew 68 ps with the macro clock pins, 65 ps
over the flops alone; sixteen padding buffers raised zones A to C, E and A
most (six buffers), to zone D, whose gated trees were deepest. Worst setup
+32.9 ps (``u_bfly.g_mult[6].carry_reg[3]`` to ``u_bfly.chain[1][2][3]``),
worst hold +6.4 ps at FF, on a scan link in the fetch buffers.

Causes and fixes
----------------

Each class was mended at its cause.

- Hold cells. After the tree is built, each chain's flops are taken leaf by
  leaf (``flow/scan_restitch.tcl``), which left about 1,900 links across
  leaves. Repair then had to leave the tree alone: its last step for near
  misses moved flops between leaves and brought 6,000 links across leaves
  back, so ``SKIP_LAST_GASP`` is set. Hold is mended with the kit's RVT delay
  cells (HB1 to HB4), which give more delay per area than LVT buffers and a
  tenth of their leakage.
- Registers. Twenty clock gates in the RTL now cover 691 core-clock
  registers that had an enable and no gate (the write-reservation
  schedules, the fetch line and head state, the third store stage, the
  thread control's launch and event state, and the crossing's held data).
  The locked bench passes at both revisions, and the default mutant draw
  catches 28 of 30 and 19 of 20.
- Clock network. The clock gates whose registers spread over more than
  48 um are copied, one copy for each 48 um; the SAD units' gates, one
  clocking 338 registers over 120 um, had trees four levels deep with
  accumulator gates behind them. The macros take their clock from a feeder
  at their zone's tap, not from padding nets, and their buffers are BUFx6f
  in place of BUFx16f, which spent 0.25 mW of internal power. A repeater
  halfway along the trunk's 270 um east wire shortened the root's net, and
  the clock gates and their copies are held in place once the trees are
  built, since repair moved them towards their enables.
- Threshold voltage. A stage on the routed block (``flow/vt_swap.tcl``)
  first lowers the cells of paths short of 24 ps by one threshold, then
  raises by one threshold every cell whose worst setup slack stays well
  above it, registers first, and reads the slack back after each round; a
  swap that leaves a path short of 24 ps, or its hold short of 6 ps, is
  taken back with the cells that load the path's nets.
- Macro clock offset. The macros aim 20 ps ahead of their flops, not 30:
  with the new trees the bank inputs' setup had come to 5 ps against 76 ps
  for the bank reads.
- Spares. Zones A and B hold 58 NOR2, against 40 before and the 26 that the
  change from revision 1 to 2 uses.

Trial layouts
-------------

The changes were judged on trial layouts from the working tree, each taken
to the routed and extracted block by the flow (figures from the flow's final
report at SS with OCV; sign-off read the routed setup of t21 as 17.7 ps
against the flow's 18.1).

=====  ===============================================  =======  =====  ======  =========  ======
Trial  Change                                           Setup    Hold   Hold    Insertion  Skew
                                                        (ps)     (ps)   (um2)   (ps)       (ps)
=====  ===============================================  =======  =====  ======  =========  ======
t1     delay cells for hold, BUFx6f macro buffers        +25.2    +6.4   470.9   349.7      90.1
t2     threshold stage, first form                       +5.3     +7.5   411.7   355.0      91.0
t4     RTL gates, chains by leaf, repair off the tree    -28.2    +5.5   301.9   364.0      82.6
t5     macros off the padding nets                       +2.8     +5.2   154.1   355.9      59.3
t6     clock gates copied                                +0.9     +5.8   154.7   318.7      63.2
t7     feeders; slew repair after hold                   +5.1     +5.3   104.9   320.0      79.3
t8     macros aimed 8 ps behind their flops              -37.7    +5.3   172.8   301.4      43.7
t9     setup repair margin 20 ps                         -133.9   +5.4   258.0   315.8      63.7
t10    margin 10 ps, macros aimed 2 ps ahead             -7.8     +5.1   137.7   313.0      53.1
t12    copies stand with their gate                      +15.1    +5.2   152.0   357.9      68.9
t13    copies amid their registers; hold margin 8        -96.0    +7.6   146.3   299.0      55.6
t14    own repair on global routes, delay cells barred   -98.0    +4.5   136.5   299.5      55.2
       for setup
t16    copies halfway                                    -7.1     +4.1   181.9   332.7      55.1
t18    the flow's order of repair on global routes       -39.0    +6.9   145.3   324.7      65.7
t21    delay cells barred for slew repair                +18.1    +7.8   179.5   333.1      71.3
t22    setup repair before the delay cells are freed     +18.3    +6.8   163.2   344.7      73.8
t23    repeater on the trunk's east wire                 +18.0    +6.6   138.6   331.4      59.8
t24    clock gates held in place after the tree          +24.0    +6.4   129.1   328.5      50.6
t25    t24 with LVT clock cells                          +17.7    +7.0   161.4   384.0      69.6
t26    t24 with release 1.1's pins                       +17.8    +7.0   201.3   341.6      70.0
=====  ===============================================  =======  =====  ======  =========  ======

What the trials taught, in order:

- t1 to t2. The delay cells cut hold area by 30%, and the first threshold
  stage cut leakage by 47% (sign-off's power report of t2: 8.03 mW of
  standard-cell power, 0.138 mW of leakage). The chains had not yet been
  ordered by leaf: the forward walk of each chain stopped at the first
  buffer that repair had put on a scan wire.
- t4. With the chains traced back from each scan input, hold cells fell to
  302 um2, but the RTL gates' new trees and the macro buffers on padding
  nets left zone C 23 ps late, and the insertion delay reached 364 ps.
- t5. The first layout under 15% of standard-cell power at sign-off (7.12 mW,
  -15.5%), but sign-off failed 17 pins on slew: delay cells at bank macro
  enables, which the flow's repair had placed after its last slew repair.
- t6. Copies of the widely spread clock gates took the placed tree from 295 to
  261 ps and the padding from 16 buffers to 5.
- t8, t9, t13, t14 and t18. Setup fell apart on global routes for three causes
  found one after another: setup repair took the delay cells as buffers once
  they were free (an HB1 cost 81 ps on a routed path), slew repair did the
  same (four in a row cost a local store's address 540 ps), and the copies
  of the SAD gates, each in the middle of its third of the unit, left the
  gates' late enables up to 90 ps short. A setup margin of 20 ps for repair
  overflowed global routing.
- t12 and t16. Copies standing with the gate kept the enables short but
  took the insertion delay to 358 ps; copies halfway still left the enables
  short. The final rule keeps the copies of gates with less than 200 ps of
  enable slack on ideal clocks with the gate, and puts the others halfway.
- t21 to t23. With the delay cells barred for setup and slew repair on
  global routes and the threshold stage lowering the last short paths, setup
  came to 18 ps. Splitting setup and hold repair after the tree (t22) moved
  the tree 12 ps later, so it stays one call. The repeater on the east wire
  (t23) took the skew from 71.3 to 59.8 ps. Its latest branch then ran from
  a local store's stage gate that repair had moved 100 um from its
  registers towards its enable; with the gates held in place once the trees
  are built (t24), the insertion delay came to 328.5 ps and the skew to
  50.6 ps.
- t25. LVT clock cells would take 0.07 mW off the leakage, but the tree
  came to 384 ps, over the specification's 350 ps.
- t26. Trials t1 to t25 had placed the pins afresh, and a release run of
  t24's scripts showed its abstract view 250 pins away from release 1.1's.
  With every signal pin placed from release 1.1's abstract, the layout came
  out with 341.6 ps of insertion delay and 70.0 ps of skew, and the
  threshold stage lifted the routed setup of -18.6 ps only to +18.6 ps, its
  last short paths being SLVT already. Release 1.2 is t26's scripts; there
  was no time for a fourth attempt at the insertion delay with these pins.
  (The hold column counts the repair's holdN cells alone, as the flow's
  report does; the own check counts every delay cell.)

Release runs that failed
------------------------

Four earlier runs of ``make signoff`` for release 1.2 stopped short:

- On commit 2a27670 the equivalence checker's proof of the change's routed
  netlist ended without an answer after 616 s: ``no relation between the
  registers was found``, with 3,602 registers unpaired. Those were the
  registers behind the layout's copies of clock gates. The check now folds
  each copy into its gate once the copy's clock, enable and test enable are
  traced back to the gate's, and then proves the netlist in about a minute
  (``51 copies of clock gates folded into their gates``, ``EQUIVALENT``).
  Sign-off's own ``equiv`` check passed the block with its copies as they
  are in 54 s.
- On commit 23dc43c sign-off's ``frozen`` check of the change failed::

    FAIL  frozen       8 of 9 items passed, 161 s
            fail base_layers: 8736 changes: _2948_ (OA22x2_ASAP7_75t_L gone from 25.92 41.31 MX), ...

  The change's final report had run the threshold stage again on the
  patched database. The stage now runs on the block's own layout only.
  The block's own figures of that run, as far as it got, were those of t24.
- On commit 8437eae the block passed every sign-off check that ran before
  the run was stopped in ``drc`` (setup +29.6 ps, hold +6.4 ps, 7.417 mW of
  standard-cell power, 0.202 mW of leakage, 328 ps of insertion delay, 51 ps
  of skew), and the change its ``lock``, ``frozen`` and ``equiv`` checks,
  but ``make signoff`` ended in error twice in the make targets: they passed
  ``--record`` to the change's run of three checks, which has no figures to
  record, and the hand-off sessions looked for the block's database under an
  empty variant name. Commit dddbca3 mends both. The views, built then,
  showed the new abstract's pins 250 away from release 1.1's
  (``make handoff-lef-compare``: ``FAIL  lef_compare  500 mismatches of the
  header and pins``), so the run was stopped and the pins were frozen
  (t26).
- On commit ac9a6f6 the block gave SIGNOFF PASS (28 checks passed, six not
  applicable), and every own check and the views passed on it; its layout is the release layout, equal
  in its DEF and netlist to this run's. The own checks of the change's
  layout failed::

    FAIL  clock_skew         113 ps across flops and macro clock pins (target at most 80 ps)

  One bank macro of the change's base was clocked 46 ps ahead of its target
  (225.8 ps against 272 to 339 ps at the flops): in the last round of the
  macro clock stage it had been moved, while late, to the zone's feeder,
  and that move was never read back. Pins still early after the rounds now
  get small buffers in front until they are within 5 ps (commit e41107f);
  the change's base came to 74 ps of skew, and the release layout, which had
  no macro early, is unchanged.

Tests
-----

The bench is locked since release 1.2 opened, so new tests come as new case
files. Thirteen draws of mutants on ``ahb_if`` alone (a scratch
configuration that keeps every other module unmutated) had left 62
survivors in its older logic. The run ``ahb_races`` (``tests/cases/ahb_races.*``,
written by ``model/ahb_cases.py``) catches 39 of them: misaligned and
narrow transfers on every register and window, staging writes in any order
through any line of either window mixed with reads and with transfers that
must fail, commits cut by ``hresetn`` in each cycle, word-7 writes and
launches in the first cycles after ``hresetn``, and ``STATUS`` against halt
events that race a launch of another thread, a relaunch and the state
request after ``hresetn``. Survivors per seed, before and after: 5 to 2, 9
to 5, 3 to 0, 4 to 2, 5 to 0, 2 to 1, 10 to 5, 5 to 2, 4 to 2, 6 to 2, 4 to
1, 4 to 1 and 1 to 0. The 23 left, in 13 places:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutation
     - Why no test at the ports shows it
   * - ``ahb_if.sv:273`` (5)
     - the command type taken as STATUS or LAUNCH on every answer
     - commands are serialised, so a commit's snapshot is never older than
       the copies, and ``event_seen`` keeps a thread that halted just before
       halted either way
   * - ``ahb_if.sv:313`` (3)
     - a thread's bit of the event mask, or the event condition, stuck
     - ``event_seen`` matters only for the first answer after an event, and
       the next snapshot comes some 15 ns later
   * - ``ahb_if.sv:149``
     - ``hresetn`` stuck at 1 in a data command term
     - acts only in the first cycle of ``hresetn``, where no request leaves
   * - ``ahb_if.sv:237`` (3)
     - word 7's write enabled on writes of words 0 to 6
     - every commit writes word 7 in its own data phase before the line is read
   * - ``ahb_if.sv:290``
     - ``hresetn`` stuck at 1 on an event write
     - the crossing already holds events back during ``hresetn``
   * - ``ahb_if.sv:280``
     - the reset condition of a thread's state copy stuck at 0
     - shows only when an answer lands in a one-cycle ``hresetn``, where the
       interface allows the copies some cycles to be right again
   * - ``ahb_if.sv:139``, ``ahb_if.sv:129`` (3)
     - the data phase's hold terms stuck
     - differ only while HREADY is low in the block's own waiting write data
       phases, where HWDATA is held anyway
   * - ``ahb_if.sv:233`` (2)
     - ``ahb_hready`` stuck at 1 in the staging write
     - would show only to a master that changes HWDATA in the cycle that
       ``hresetn`` falls; the locked bench's master changes it after
   * - ``ahb_if.sv:151``
     - the core-reset term of the command accept stuck at 1
     - the crossing already clears the accept during a core reset
   * - ``ahb_if.sv:165``
     - the STATUS request's clear condition inverted
     - the request stays up one more cycle while another request blocks it
   * - ``vpu.sv:171``
     - the scaling commit's done signal inverted at the thread control
     - only the answer's latency changes, which the interface does not fix
   * - ``vpu.sv:121``
     - ``clk`` inverted at the crossing
     - the handshakes still complete; only their latency moves by half a
       cycle

The design file already holds the twelve runs that sign-off takes there, so
``ahb_races`` is an extra bench run of ``signoff/vpu_common.toml``: it counts
for the mutants and coverage, and not at a release.

Results
-------

Sign-off's verdicts, the last lines of the block's and the change's runs::

  SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL vpu-eco (not signed off): 3 passed; not run: design, bench, ...

The block's sign-off figures equal those of the build of commit ac9a6f6
to the last digit (919,743 um of wire, 9,120.5 um2 of cells, setup
+21.9 ps), and an earlier build of this commit on another machine, cut off
in sign-off, gave the same ``final.def`` and ``final.v`` as ac9a6f6's by
SHA-256. The change's three checks are ``lock``, ``frozen`` (9 of 9 items)
and ``equiv``. The equivalence checker proved the change's routed netlist after folding 52 copies of clock
gates into their gates (``EQUIVALENT``), and ``eco/patch.tcl`` was written
again from the change's base and found equal.

The project's own checks, on the block and on the change's layout::

  PASS  clock_insertion    341 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         70 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       3.0% of 9029 um2 of cells: 2818 holdN cells and 1184 other delay cells, 270.1 um2 ...
  PASS  slvt_share         15.0% of 57082 cells are SLVT (11684 LVT, 36851 RVT; ...)
  PASS  scan_chains        12 of 12 chains traced, 893 to 894 flops, 0.1% apart (target within 5%); ...
  PASS  utilization        52.6% of 33704 um2 of core: 8068 um2 of cells and taps, 9666 um2 of macros ...
  PASS  scan_shift         every chain of 12 shifts a 1820-cycle random pattern at 5 ns through 893 to 894 flops
  PASS  reset_x            no control output unknown after both resets

  PASS  clock_insertion    338 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         74 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       3.8% of 9046 um2 of cells: 4149 holdN cells and 231 other delay cells, 343.7 um2 ...
  PASS  slvt_share         14.9% of 57020 cells are SLVT (13435 LVT, 35116 RVT; ...)

(and on the change's layout ``scan_chains``, ``utilization``, ``scan_shift``
and ``reset_x`` as on the block). The views passed ``make handoff-compare``
(``PASS  handoff pins     262 pins, LEF and DEF agree``, ``PASS  handoff
timing   3 corners, every difference within 5 ps or explained``), and the new
abstract passed ``make handoff-lef-compare`` against release 1.1's, rebuilt
from its release commit for this comparison::

  PASS  lef_compare        262 pins and the header of vpu agree; obstructions differ on 0 layers

Power at sign-off's power corner (TT) on the sustained workload, by class,
release 1.2::

  class           sub-class          cells  area_um2  dynamic_mW  leakage_mW    total_mW
  macros                                22   9666.44       115.0       2.836       117.8
  clock network                       1289    320.53       3.490     0.08188       3.572
                  tree buffers        1146    278.83       3.359     0.07621       3.435
                  clock gates          143     41.70      0.1314    0.005670      0.1371
  hold cells                          4002    270.07     0.09348    0.001785     0.09527
  registers                          10727   3952.74       2.207     0.04042       2.248
  spares                               901     91.12           0  0.00008284  0.00008284
  other logic                        41064   4486.05       1.494     0.08939       1.584
  standard cells                    143897  20296.64       7.285      0.2136       7.499

Against release 1.1 (total and leakage in mW):

==============  ============  ============  ======  =============  =============  ======
Class           1.1 total     1.2 total     Change  1.1 leakage    1.2 leakage    Change
==============  ============  ============  ======  =============  =============  ======
clock network   3.501         3.572         +2.0%   0.06632        0.08188        +23.5%
hold cells      0.1771        0.09527       -46.2%  0.01063        0.001785       -83.2%
registers       3.162         2.248         -28.9%  0.05826        0.04042        -30.6%
spares          0.005917      0.00008284    -98.6%  0.00007942     0.00008284     +4.3%
other logic     1.573         1.584         +0.7%   0.1243         0.08939        -28.1%
standard cells  8.418         7.499         -10.9%  0.2596         0.2136         -17.7%
==============  ============  ============  ======  =============  =============  ======

Threshold voltages, cells (RVT / LVT / SLVT): other logic 24,666 / 10,215 /
6,183 (release 1.1: 0 / 30,682 / 8,274), registers 8,418 / 1,305 / 1,004
(0 / 9,755 / 970), hold cells 3,767 / 164 / 71 (every one an LVT buffer in
release 1.1), and every clock cell SLVT in both. Of the 10,727 registers,
9,986 (93.1%) are behind a clock gate. The 741 ungated ones draw 0.70 mW,
and 404 of them are the AHB interface's registers, which have no gate.

Hold cells by the endpoint of their chain, release 1.2 (release 1.1)::

  class                    sub-class               chains        hold_cells     area_um2
  macro inputs                                      455 (138)      989 (296)     73.25 (25.49)
  scan links               Q/QN to SI              1020 (4945)    1551 (6739)    97.93 (540.93)
  functional flop to flop  same zone                326 (172)      767 (524)     54.84 (42.57)
                           across zones             167 (156)      213 (300)     13.37 (24.58)
  ports                                             225 (84)       481 (366)     30.62 (33.74)
  other                    clock gate pin ENA         1 (0)          1 (0)        0.06 (0)
  all chains                                       2194 (5495)    4002 (8225)   270.07 (667.31)

The scan links fell from 6,739 cells to 1,551 with the chains ordered by
leaf. The macro inputs took 693 more, since the macros are now aimed 20 ps
ahead of their flops rather than 30. Of the 4,002 hold cells, 2,826 are RVT
delay cells, where release 1.1 had none.

Clock at SS, from the own check with the port's BUFx4 driver: insertion
delay 283.5 to 341.5 ps at the flops, 294.0 to 309.5 ps at the bank macros,
288.1 to 290.4 ps at the local store, 271.7 ps at the firmware memory and
295.4 ps at the scaling memory, so 341 ps of insertion delay (release 1.1:
341 ps) and 70 ps of skew (68 ps). The tree has 1,146 buffers (949) and
143 clock gates with their copies (75).

Worst paths at sign-off. Setup in ``func`` at SS, +21.9 ps (release 1.1:
+32.9 ps), from ``u_lsu.u_result_fifo.room_two`` through the issue grant to
the enable of ``u_sad1.u_clock_gate.u_icg``, whose clock passes four of zone
C's padding buffers. In ``shift`` at SS, +86.5 ps (+417.7 ps), the crossing from ``u_ahb.staging[2][21]`` to the scaling memory's
``wd_in[85]``, held to one core period, through four delay cells that repair
placed as buffers. Hold at FF, +6.7 ps in both modes (+6.4 ps), the scan
link from ``u_bfly.chain[1][3][9]`` (QN) to ``u_bfly.chain[2][3][12]`` (SI)
on one leaf of a butterfly gate copy.

The release run on this build, ``signoff run signoff/vpu.toml --release -D
build=build/flow -j 4``, with the figures that run 010 recorded in
``runs/signoff.csv``, took 59 min 39 s::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
