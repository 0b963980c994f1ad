CI: landing checks from a clean checkout
========================================

``make ci`` (``.ci/run``) now passes from a fresh clone with an empty HOME, at
four cores. It runs, in this order:

================================================  =====  ======================
Step                                              Time   Result
================================================  =====  ======================
Sign-off: lock, design, bench, coverage, mutants  224 s  PARTIAL, 5 of 5 passed
Floorplan check self-test                         1 s    4 passed, 0 failed
Synthesis and the flow to global placement        128 s  landing checks passed
Equivalence of the placed netlist                 20 s   equivalent
Early sign-off on the placed DEF                  191 s  PARTIAL, 5 of 5 passed
Floorplan and scan check on the placed DEF        1 s    passed
Total                                             566 s
================================================  =====  ======================

The run shared the machine with other jobs. The flow's part includes the
landing checks on the placed database and the netlist they write.

Landing checks on the global placement
--------------------------------------

``flow/place_checks.tcl`` runs after the flow's global placement and fails
``make ci-flow`` on any of four faults. Each was shown to fail once, on a copy
of the placed database or of ``constraints/``, with the scripts unchanged:

==============================  ==========================================  ================================================
Fault                           Bad input                                   Result
==============================  ==========================================  ================================================
Query that matches nothing      ``get_ports pix_dta[*]`` added to           ``get_ports: 'pix_dta[*]' matches nothing``
                                ``ports.sdc``
Unconstrained endpoint          output delays of ``res_valid`` and          ``There are 65 unconstrained endpoints.``
                                ``res_data`` removed
Illegal macro                   a bank macro moved onto its neighbour       ``macro u_regfile.g_bank[0].u_copy1.u_macro
                                                                            has placement faults``
Unconnected supply (cell)       VDD pin of ``u_reset_sync.u_stage1``        ``1 supply pins of cells and macros are not on
                                disconnected                                VDD or VSS``
Unconnected supply (grid)       M5 straps of VSS removed                    ``supply VSS: PSM-0069``, macros cut off
==============================  ==========================================  ================================================

Every case exited with status 2 and named only its own fault. The good
database passes all four.

Standard cells are not yet legal after global placement, so check_placement
reports every one of them off its site (48,055 faults). We keep only the
faults that name a macro, and also require each macro to be fixed. The grid
is checked as at the floorplan (``check_power_grid -floorplanning``) for the
same reason: without it every cell counts as cut off from the rails. That
each cell's supply pins sit on VDD and VSS is checked by query instead.

The first run of the supply check failed on the design itself::

  supply pin scan_lockup_hclk/VDD is not on VDD
  supply pin scan_lockup_hclk/VSS is not on VSS

The scan stitching adds the lockup latch after the grid's connection rules
were applied, and the flow joins supplies again only at the final report. The
stitching script now ends with ``global_connect``.

scan_en budget
--------------

scan_en was counted from hclk as well as clk, so its paths to the clk
registers fell under the hclk to clk crossing bound of 889 ps, less the
500 ps hclk input budget. It is now counted from clk alone, with 20% of the
period, and its paths to the hclk registers get one core period from the port
by their own ``set_max_delay`` in ``flow.sdc`` (the mode files hold scan_en by
case analysis, so the exception only exists where the flow times it). On the
same global placement, slow corner:

===========================  ==============  ==============
Path                         Before (ps)     After (ps)
===========================  ==============  ==============
scan_en to clk registers     -165.9          +126.3
scan_en to hclk registers    +1633.3         +344.5
===========================  ==============  ==============

The early sign-off run still passes its ``sdc``, ``constrained`` and
``exceptions`` checks (21, 19 and 3 items). It reads the func and shift
modes, where scan_en is held, so it does not judge the new exception.

Equivalence
-----------

The placed netlist (about 53,000 instances, taps left out) is proved equal to
the RTL in about 20 s at four threads. The earlier attempts ran out of their
900 s and 300 s budgets for two reasons: their hints came from a synthesis run
earlier than the netlist, and they required the netlist to match the RTL for
every value of an x that the RTL holds (the read past the end of the result
FIFO's entries). Either one alone still stops the proof after about 270 s.
``tools/README.rst`` gives the job and the checker's lines.

Repeatability
-------------

Every stage takes ``NUM_CORES`` (4 in CI) as its thread count, sign-off takes
``-j 4``, and ``.ci/run`` sets ``OMP_NUM_THREADS``. Stages are restarted by
the content of their inputs: each stamp holds a hash and is written only when
the hash changes, so touching a file restarts nothing. A second ``make
ci-flow`` with no change redoes no stage.

Not checked here: timing slack at placement, which the flow reports but CI
does not judge, and the clock tree and routing stages, which CI does not run.

Release 1.1
-----------

From release 1.1 on, ``make ci`` also signs off the base's bench at revision
1 (``ci-signoff-base``), places the spare cells in the flow to global
placement, and rebuilds the metal-only change (``ci-eco``): the base routed
to GDS, the change's synthesis and cones, the patch written again and
compared with ``eco/patch.tcl``, the change routed, and the equivalence checker's proof of
the changed netlist against the RTL at revision 2. On a fresh clone of
commit 1888965 with an empty HOME, ``.ci/run`` passed in 19 min 23 s at
four cores (the layout itself runs on six threads, as always).

Both checks that the change writes itself were seen to fail once on a bad
input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make eco-patch``
     - ``eco/patch.tcl`` with one spare renamed
     - ``FAIL  eco-patch  ... differs from the patch written now``
   * - Instance count in ``flow/eco.tcl``
     - the patch with one buffer created at its end
     - ``[ERROR FLW-0964] ECO: 146969 instances before and 146970 after``

Release 1.2
-----------

From release 1.2 on, ``make ci`` runs the bench at revision 1 from the
locked bench's own script (``bench-revision1``) in place of a second sign-off
configuration, the power classes' bad inputs (``power-classes-self-test``),
and the metal-only change on a base of revision 1 built by the block's own
scripts (``eco-change``), which sign-off then holds to that base with its
``lock`` and ``frozen`` checks. On a fresh clone of commit e41107f, the
release commit, with an empty HOME, ``.ci/run`` passed in 37 min 38 s at
four cores, with run 010 sharing the machine (an earlier pass on another
machine, beside a sign-off run, took 27 min 37 s). On commit ca9a67b,
which adds run 010's record, it passed in 42 min 55 s beside the release
run of sign-off, and on commit cacb6d9 in 40 min 47 s alone on the
machine, twice the 20 minutes that CI aims at. The run on e41107f printed::

  PASS  eco-patch        eco/patch.tcl is the patch written from this base and RTL
  PASS  frozen       9 of 9 items passed, 214 s
  SIGNOFF PARTIAL vpu-eco (not signed off): 2 passed; not run: ...

The checks that release 1.2 writes were each seen to fail once on a bad
input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/power_classes.py``
     - seven broken reports, DEFs and netlists in ``tests/cases/checks``
       (``power-classes-self-test``)
     - each ``FAIL  power_classes  cannot classify: ...``, as the cases
       expect
   * - ``scripts/compare_lef.py``
     - twelve altered abstracts in ``tests/cases/checks``
       (``handoff-lef-compare-self-test``)
     - each fails with the message its case expects
   * - The walk of each scan chain in ``flow/scan_restitch.tcl``
     - a trial layout in which repair had put buffer trees on scan wires,
       with the first form of the walk
     - ``[ERROR FLW-0956] Scan chain 0 stops after 64 elements, short of
       scan_out[0]``
   * - The end of ``flow/vt_swap.tcl``
     - release 1.1's routed base, with the first form of the stage
     - ``[ERROR FLW-0961] Threshold swap left setup -21.5 ps and hold
       8.1 ps`` (the message's number was FLW-0961 then)
   * - The fold of clock gate copies in ``tools/equivalence.py``
     - a small netlist whose copy takes another enable than its gate
     - ``clock gate copy u_icg_copy1: ENA comes from ('a', False), its
       gate's from ('en', False)``

Release 1.3
-----------

From release 1.3 on, ``make ci`` also runs sign-off's quick groups (lock,
design, bench, coverage, mutants) and the early run on the placed DEF under
``signoff/vpu-1g25.toml``, the 800 ps configuration, and the path classes'
bad inputs (``path-classes-self-test``). On a fresh clone of commit d8487de
with an empty HOME, ``.ci/run`` passed in 53 min 41 s at four cores, sharing
the machine with two sign-off runs of a trial layout and with run 011's
layout. That is over the 20 minutes that CI aims at; the second
configuration's groups took about 10 minutes of it, and the metal-only
change most of the rest, as before. From the log::

  SIGNOFF PARTIAL vpu (not signed off): 5 passed; not run: ...
  SIGNOFF PARTIAL vpu-1g25 (not signed off): 5 passed; not run: ...
  7 passed, 0 failed                       (path classes' bad inputs)
  Verdict: EQUIVALENT (exit 0)             (the change's routed netlist)
  PASS  frozen       9 of 9 items passed, 215 s

``scripts/path_classes.py`` was seen to fail on each of its bad inputs in
``tests/cases/path_classes``: a report with an unknown line kind, a slack
line short of a field, a slack that is not a number, no worst-slack line, a
register whose clock no sink line gives, and a good report whose timing
session has no script to read.

Targets side by side
--------------------

The landing checks share no build folder, so ``.ci/run`` now runs them three
at a time (``make -j 3 --output-sync=target NUM_CORES=4 ci``). The stock
flow's own makefile fails under ``-j``, since its stages are not written to
run in parallel (``No rule to make target .../2_1_floorplan.sdc``, on the
first try), so the flow and the change's base are called with ``-j 1``. The
metal-only change is listed first, because it is the longest chain: its base
is synthesized, placed, routed and finished at six threads before the patch,
the change's route and its proof can start.

On a fresh clone with the change (ahead of its commit), with an empty HOME
and the machine otherwise idle, ``.ci/run`` passed in 25 min 43 s, against
53 min 41 s one target at a time. The quick groups of both configurations
ended after about 6 minutes, the flow to global placement, its equivalence
proof, the early runs and the floorplan check after 19 minutes, and the
metal-only change, with its ``frozen`` check, after 25 minutes 40 s. The
change alone is over the 20 minutes that CI aims at.

A clean clone of b73eabd, which adds the bench run ``fetch_lines`` to the
mutants and coverage, passed in 24 min 21 s in the same way (exit 0, no
``FAIL`` line; both mutant draws 29 of 30 and 19 of 20).

The 2:1 derivative
------------------

Release 1.4 adds ``ci-2to1`` and ``outline-self-test`` to the targets: the
derivative's lock, its synthesis at 889 ps and flow to global placement
with the landing checks, the equivalence proof of its placed netlist, the
floorplan check on its placed DEF, its early run, the bad plan
(``plan-self-test``), and the check that its committed outline is the one
computed from the strip's synthesis, with the two bad goal files. A clean
clone of 3fee27f with an empty HOME passed in 26 min 46 s (exit 0), while
two sign-off runs and two layouts of this work shared the machine, so the
figure is an upper bound for that commit; its derivative targets ran beside
the metal-only change, which stayed the longest chain. ``plan-self-test``
came in with 3951033, after that run. A clean clone of 6b1939a, which has
every target above, passed in 23 min 29 s (exit 0, no ``FAIL`` line) while
the release build of that commit ran its layouts beside it; over the
20-minute aim, as before, with the metal-only change the longest chain.

Release 1.5
-----------

Release 1.5 takes the metal-only change out of CI, since the relaid layouts
no longer need it, and with it the bench at revision 1; the outline self-test
reads the cell table that the derivative's outline was frozen from. A clean
clone of 70a9301 with an empty HOME passed in 10 min 9 s (exit 0, no
``FAIL`` line; both mutant draws passed), at ``nice`` 5 while the clean
build of the release ran its layouts and sign-off beside it, so the figure
is an upper bound for that commit. A clean clone of d4e08e7, whose only
later change is in the clock-tree stage, which CI does not reach, passed in
10 min 14 s in the same way.

Release 1.6
-----------

Release 1.6 adds the extra bench run ``fetch_wait`` to the quick groups and
runs the specification's four revised case scripts in place of the project's
copies; the targets are those of release 1.5. A clean clone of ffa2b2e with
an empty HOME passed in 9 min 32 s (exit 0, no ``FAIL`` line; both mutant
draws passed), at ``nice`` 19 while the release build of that commit ran
its layouts beside it, so the figure is an upper bound for that commit.
