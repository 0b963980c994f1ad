Run 011: release 1.3, the 1.25 GHz grade
==========================================

Release 1.3 is one new layout of the block, built for the core clock at
800 ps and signed off at both 800 ps (``signoff/vpu-1g25.toml``) and 889 ps
(``signoff/vpu.toml``), with release 1.2's function, outline, pins, grid and
bumps. Run 011 is
``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit d8487de with an empty HOME and the locked files
beside it. This record first gives release 1.2's routed
layout timed at 800 ps, which is the baseline, then the causes found, the
trial layouts and what each fix gave, and release 1.3 against the baseline.

Baseline: release 1.2 at 800 ps
-------------------------------

Release 1.2's layout (run 010's build of e41107f) was timed by sign-off's
timing check alone with the 800 ps configuration
(``signoff run signoff/vpu-1g25.toml --only timing``, its own output
folder)::

  FAIL  slack        36 of 39 items passed, 536 s
        fail setup/func/SS: -0.067063 ns (at least 0), u_lsu.u_result_fifo.room_two$_SDFF_PP1_/QN
             to u_sad1.u_clock_gate.u_icg/ENA; 2359 of 23570 endpoints miss, by 53.32 ns in all
        fail output_setup/func/SS: -0.002498 ns (at least 0), u_lsu.u_pixel_fifo.ready$_SDFF_PP1_/QN
             to pix_ready; 1 of 109 endpoints miss, by 0.002498 ns in all
        fail setup/shift/SS: -0.002498 ns (at least 0), u_ahb.staging[2][21]$_DFFE_PP_/QN
             to u_bfly.u_scale_ram.u_macro/wd_in[85]; 1 of 34437 endpoints miss, by 0.002498 ns in all

Hold was unchanged (+6.7 ps at FF). ``scripts/path_classes.py`` sorted the
setup endpoints of that run's ``func`` mode at SS into classes. Stages count
the cells after the launching register, buffers and inverters among them;
wire is the routed length of the path's nets; skew is the capture clock's
latency less the launch clock's (for an input port, the capture latency
against the port's budget, which counts from the mean arrival)::

  Class                                   Endpoints  Failing  Worst (ps)  TNS (ps)  Stages  Buffers  Wire (um)  Skew (ps)
  crossings                               647        1        -2.5        -2        6       6        250        0.0
  ports, north                            68         2        -42.4       -45       8       5        280        -231.3
  ports, south                            134        62       -47.0       -971      8       4        121        -231.9
  ports, west                             462        0        117.1       0
  macro inputs, bank                      1248       540      -56.1       -9441     7       4        346        76.4
  macro inputs, firmware                  8          0        32.8        0
  macro inputs, scaling                   8          0        42.5        0
  macro inputs, local store               296        73       -36.7       -1108     7       5        248        73.9
  issue into clock-gate enables           142        10       -67.1       -320      21      8        450        165.2
  bank read to operand register           1582       102      -41.5       -1146     9       3        285        51.7
  multiplier and butterfly arithmetic     7467       523      -57.2       -13899    22      4        33         39.3
  SAD accumulate                          961        256      -49.4       -5271     17      1        49         65.0
  issue and arbitration, other endpoints  5930       681      -60.1       -18657    32      8        140        58.4
  local store                             3928       75       -56.5       -1838     28      11       384        82.2
  other                                   926        35       -41.4       -628      17      5        53         43.8

The worst paths of each class were:

- crossings: ``u_ahb.staging[2][21]`` to the scaling memory's ``wd_in[85]``,
  an inverter and five RVT delay cells (HB1) in a row that setup repair had
  taken as buffers;
- issue into clock-gate enables: the result FIFO's ``room_two`` through the
  issue grant into ``u_sad1.u_clock_gate.u_icg/ENA``, whose clock arrives a
  gated tree ahead of the unit's registers (165 ps of skew against the
  path);
- issue and arbitration: a thread's head select (``head_way``) through the
  bundle mux, the decode and the grants into the butterfly's buffer state,
  32 stages on 140 um;
- multiplier and butterfly arithmetic: a multiplier's held sum through the
  lane's carry-save tree and its 25-bit add into the output chain, 22
  stages on 33 um;
- bank macro inputs: the local store's load data into a bank's ``wdata_in``.

Release 1.2 at 800 ps held 969 HB1 delay cells serving as buffers after the
setup repair that follows the tree. Power at 800 ps on the sustained
workload (sign-off's power check at TT with the 800 ps configuration, whose
workload runs the core clock at 800 ps) was 183.9 mW, against 170.3 mW at
889 ps; by class::

  class           sub-class          cells  area_um2  dynamic_mW  leakage_mW    total_mW
  macros                                22   9666.44       127.9       2.836       130.7
  clock network                       1289    320.53       3.847     0.08196       3.929
  hold cells                          4002    270.07      0.1017    0.001786      0.1035
  registers                          10727   3952.74       2.388     0.04043       2.429
  other logic                        41064   4486.05       1.608     0.08955       1.697
  standard cells                    143897  20296.64       7.945      0.2138       8.159

Causes and fixes
----------------

The classes pointed at four causes, and each fix below went into the layout
once the classified paths showed it.

- Delay cells as buffers. The setup repair after the tree ran in one call
  with hold repair, after the RVT delay cells had been freed for hold, so it
  took them as buffers. Setup is now repaired first with them barred, then
  hold with them free (``flow/post_cts.tcl``). The crossing class went from
  -2.5 ps to about +150 ps, and the release layout has no delay cell that setup or slew repair placed.
- Head select fanout. Every failing issue path started at a thread's
  decoded head select, each of whose 8 bits loaded 64 gates of the bundle
  mux. The select is now held in four equal copies, each for 16 bits of
  the bundle (``rtl/fetch_thread.sv``). Function and latency are unchanged.
  On the placed block the worst slack went from -141.6 to -65.6 ps and the
  total from -16.0 to -3.2 ns (trial t6 against t1).
- SAD clock-gate enable. The SAD units' gates took the issue grant in the
  issue cycle, and a gate's enable is checked at its clock pin, a gated tree
  ahead of its registers. The request stage now runs on the free clock and
  the gate opens from the cycle after issue (``rtl/sad.sv``); 17 registers a
  unit lose their gate. The global-route repair then reached +17.6 ps with
  no failing endpoint, where every earlier trial had ended short.
- Gate copies. With the new placement one local-store stage gate stood
  halfway between its own registers, which the placer had pulled next to
  the bank macros, and the middle of all its registers, 100 um away; that
  trial's routed tree came to 361 ps of insertion delay and 82 ps of skew.
  Copies now stand within half a span (24 um) of their own registers
  (``flow/cts.tcl``).

The ports met 800 ps once the layout was built for it: the north inputs
keep 87.4 ps and the south inputs 46.6 ps, so no register moved to
a pin and no latency at a port changed.

The RTL changes were checked by the locked bench at 16 and 8 multipliers
(``make bench8``, transform_cycles 64 at 8), the default mutant draw (two
survivors, both listed before: ``issue_thread.sv:308`` and
``fetch_thread.sv:171``), the four-state reset check and the equivalence of
the routed netlist in sign-off's ``equiv`` check of run 011.

Trial layouts
-------------

Each trial is a layout from the working tree at 800 ps, taken to the routed
and extracted block by the flow; setup, hold and clock figures are from the
flow's final report (SS with OCV, hold at FF), and the sign-off column from
sign-off's timing check of the trial where it was run.

=====  ================================================  =======  ========  =====  ======  =========  ======
Trial  Change                                            Setup    Sign-off  Hold   Hold    Insertion  Skew
                                                         (ps)     (ps)      (ps)   (um2)   (ps)       (ps)
=====  ================================================  =======  ========  =====  ======  =========  ======
t1     release 1.2's scripts at 800 ps                   -20.8    -13.3     +6.7   211.9   333.1      60.3
t2     setup repair before hold, delay cells barred      -12.1    -6.1      +5.7   220.5   334.1      63.1
t3     fetch gates moved to earlier nets, first form     -36.2              +3.0   181.6   330.5      66.6
t4     fetch gates 15 ps early, arrivals read back       -23.5              +6.2   181.4   341.6      77.2
t5     t2 with a setup repair margin of 20 ps            stopped
t6     t2 with four copies of the head select            -8.9     -3.1      +6.3   299.5   360.8      82.4
t7     t6 with copies near their registers               -13.0              +1.0   191.3   327.2      66.8
t8     t7 with the SAD request stage on the free clock   +24.0    +22.1     +7.3   151.2   336.1      63.7
=====  ================================================  =======  ========  =====  ======  =========  ======

What the trials taught:

- t2: with the delay cells barred from setup repair the failing endpoints
  fell from 23 to 6, and the crossings kept 155 ps.
- t3 and t4 took the fetch unit's head and line-buffer gates off zone B's
  tree onto earlier nets, so that the head state launched up to 15 ps
  sooner; this is the lever of a gate's clock taken ahead of the padding.
  Both ended worse than t2 (-36.2 and -23.5 ps): the repair after the tree
  spent less on paths that the skew had eased, the routed paths from the
  head state came back as the worst, and the register tree's skew rose to
  77 ps. The step was taken out.
- t5, a setup margin of 20 ps in the repair after the tree and on global
  routes, added 1.8% of area, and detailed routing still had 150 violations
  after eight iterations; it was stopped.
- t6's layout met every class at sign-off but the SAD gates' enables
  (-3.1 ps, four endpoints), and its routed tree broke the insertion and
  skew limits (G6 of the design review), which t7 mended.
- t8 closed timing at the flow's report with 24 ps in hand before the
  threshold stage raised cells for leakage.

Release 1.3
-----------

Release 1.3 is trial t8's scripts, committed as d8487de with the port
paths' threshold kept (that change moves only cells of port paths off RVT,
so t8's timing stands).

Run 011 gave SIGNOFF PASS under ``vpu`` (889 ps) and under ``vpu-1g25``
(800 ps), on the same build with the lock compared: 28 checks passed in
each, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. The change from revision 1 gave SIGNOFF PARTIAL
with the three checks that judge it (``lock``, ``frozen``, ``equiv``)
passed. The target took about 110 minutes on one machine, and its routed
DEF is byte for byte that of the trial build made from the same files.
From the logs::

  SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpu-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL vpu-eco (not signed off): 3 passed; not run: ...


Setup endpoints by class at 800 ps, release 1.2's layout against release
1.3's (sign-off's ``func`` mode at SS; ``make path-classes``)::

  Class                                   Endpoints  Release 1.2 (ps)  Release 1.3 (ps)
  crossings                               647        -2.5              +110.2
  ports, north                            67         -42.4             +87.4
  ports, south                            143        -47.0             +46.6
  ports, west                             462        +117.1            +294.7
  macro inputs, bank                      1248       -56.1             +22.1
  macro inputs, firmware                  8          +32.8             +78.4
  macro inputs, scaling                   8          +42.5             +87.5
  macro inputs, local store               296        -36.7             +45.8
  issue into clock-gate enables           145        -67.1             +54.1
  bank read to operand register           1582       -41.5             +50.2
  multiplier and butterfly arithmetic     7452       -57.2             +31.0
  SAD accumulate                          943        -49.4             +38.2
  issue and arbitration, other endpoints  6185       -60.1             +30.7
  local store                             3837       -56.5             +52.6
  other                                   980        -41.4             +52.1

The worst setup path at 800 ps runs from the local store's load data
(``u_lsu.g_store[3].data_5[9]``) into a bank macro's ``wdata_in``, +22.1 ps;
the next, +27.7 ps, from a head-select copy into a bank's read address. At
889 ps the worst is +111.1 ps. The worst hold path at FF, +7.1 ps in both
modes, is a multiplier's sum register into its carry register
(``u_bfly.g_mult[4]``), a scan link.

Threshold voltage by class (cells), at 800 ps::

  class          release 1.2: RVT    LVT    SLVT     release 1.3: RVT    LVT    SLVT
  clock network                0      0    1289                   0      0    1307
  hold cells                3767    164      71                2205    147       8
  registers                 8418   1305    1004                6841   2230    1752
  other logic              24666  10215    6183               21614  11835    8267

The layout needs 20.2% SLVT by the own check's count, against 15.0% in
release 1.2 and the limit of 32%: the threshold stage lowers the cells of
every path short of 24 ps, and raises only those with slack to spare, while
the 1,863 cells of the port paths keep the threshold that repair gave them.

Clock (own checks): insertion delay 336 ps, skew 64 ps across flops and
macro clock pins; release 1.2 had 341 and 70 ps. Bank macros arrive 4.7 ps
behind to 35.4 ps ahead of their flops, the firmware memory 23.1 ps ahead.

Hold cells by the endpoint of their chain::

  class                     release 1.2: chains  cells  um2     release 1.3: chains  cells  um2
  macro inputs                           455      989   73.25                323      555   40.87
  scan links                            1020     1551   97.93                877     1069   66.08
  functional flop to flop                493      980   68.21                293      505   32.40
  ports                                  225      481   30.62                 87      220   16.94
  other                                    1        1    0.06                  6       11    0.64
  all chains                            2194     4002  270.07               1586     2360  156.92

Release 1.3 has 2,284 cells that hold repair inserted, 1,948 of them delay
cells, and 76 port and repair buffers that hold repair resized into delay
cells; no delay cell
serves setup or slew, where release 1.2 had 969 HB1 cells as buffers.

Power at 800 ps on the sustained workload, by class (sign-off's power check
at TT with the 800 ps configuration; the macros' Liberty power alone, before
the specification's 45 mW that sign-off adds for the IR drop)::

  class            release 1.2 at 800 ps              release 1.3 at 800 ps
                   dynamic_mW  leakage_mW  total_mW   dynamic_mW  leakage_mW  total_mW
  macros             127.9       2.836      130.7       127.9       2.836      130.7
  clock network      3.847       0.08196    3.929       4.002       0.08210    4.085
  hold cells         0.1017      0.001786   0.1035      0.05064     0.0004348  0.05107
  registers          2.388       0.04043    2.429       2.551       0.07782    2.629
  other logic        1.608       0.08955    1.697       1.665       0.1182     1.784
  standard cells     7.945       0.2138     8.159       8.269       0.2786     8.548

Standard-cell power grew 4.8% and its leakage 30%, each class for its own
cause. Frequency is common to both columns. The clock network (+0.16 mW)
has 14 more tree buffers and feeds 34 SAD request registers on the free
clock; the registers (+0.20 mW) gained the 96 head-select copies and those
request registers, which now switch every cycle, and their leakage nearly
doubled because 1,752 of them stay SLVT (1,004 in release 1.2) where their
paths keep less than the threshold stage's margin at 800 ps. Other logic
(+0.09 mW) is 8,267 SLVT cells against 6,183, and the port paths no longer
go to RVT. The hold cells fell by half with the delay cells barred from
setup repair. At 889 ps the same layout draws 170.67 mW in all (release 1.2:
170.31 mW).

Own checks of run 011, on the block and on the change's layout::

  PASS  clock_insertion    336 ps at most over 10447 pins (target at most 350 ps)
  PASS  clock_skew         64 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       1.7% of 9046 um2 of cells: 2284 holdN cells and 76 other delay cells, 156.9 um2
  PASS  slvt_share         20.2% of 56206 cells are SLVT (14212 LVT, 30660 RVT)
  PASS  scan_chains        12 of 12 chains traced, 901 to 902 flops, 0.1% apart (target within 5%)
  PASS  utilization        52.6% of 33704 um2 of core
  PASS  scan_shift         every chain of 12 shifts a 1836-cycle random pattern at 5 ns through 901 to 902 flops
  PASS  reset_x            no control output unknown after both resets
  (change's layout: insertion 340 ps, skew 75 ps, hold buffers 2.1%, SLVT 19.1%, all passed)
  PASS  handoff pins     262 pins, LEF and DEF agree
  PASS  handoff timing   3 corners, every difference within 5 ps or explained
  PASS  lef_compare        262 pins and the header of vpu agree; obstructions differ on 0 layers

The last line is ``make handoff-lef-compare`` of run 011's abstract against
release 1.2's, from run 010's build of e41107f. The IR drop at 800 ps is
2.45% VDD, 2.51% VSS (889 ps: 2.33% VDD, 2.38% VSS; release 1.2: 2.33% and 2.38%), and the
power on the sustained workload 184.29 mW at 800 ps and 170.67 mW at 889 ps.

Release runs
------------

The release bars were run on run 011's build, from a checkout of 451d01e,
whose runs/signoff.csv holds the figures that run 011 recorded for both
grades. The two runs went side by side with four jobs each
(``signoff run signoff/vpu.toml --release -D build=build/flow -j 4``, and the
same with ``signoff/vpu-1g25.toml``), in 71 min 37 s and 67 min 0 s::

  PASS  slack        39 of 39 items passed, 1931 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  slack        39 of 39 items passed, 1256 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS vpu-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 800 ps run's ``record`` line read setup +22.052 ps, hold +7.141 ps,
184.29 mW and 58,719 timed endpoints, the figures of run 011. In both runs
DRC ran on 76 of the die's 380 windows, and the 73,293 markers in the 14
rules that stock blocks break too were not judged, as in run 011.

More DRC windows
----------------

Because each draw of the deck checks 76 of the 380 windows, the drc check
was run three more times on the same build with other draws
(``signoff run signoff/vpu.toml --only drc --seed N -D build=build/flow -j 4``,
N = 2, 3, 4, each with its own output folder). Each passed::

  seed 2: PASS  drc   3 of 3 items passed, 1241 s   (73,695 markers in 13 stock rules, not judged)
  seed 3: PASS  drc   3 of 3 items passed, 1326 s   (72,869 markers in 17 stock rules, not judged)
  seed 4: PASS  drc   3 of 3 items passed, 1325 s   (74,447 markers in 14 stock rules, not judged)

The draws overlap. Counted by the centre of the smallest box that holds the
M1, M2, V1 and active shapes of each window's cut-out, a count made by hand
with KLayout and not kept as a script, the four draws cover about 180 of the
380 windows. The rest of the die has not been checked by the deck.

