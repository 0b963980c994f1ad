Runs
====

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - What changed
   * - 1.0
     - c232027
     - 008
     - first release: the block signed off at its targets inside the frozen
       outline
   * - 1.1
     - 1888965
     - 009
     - spare cells in a new base layout at revision 1; a metal-only change
       of that layout to revision 2 (``IRQ_STATUS`` at 0x001C, the revision
       in ``ID[7:0]``); the ECO stages; ``rst_n`` in the timing views
   * - 1.2
     - e41107f
     - 010
     - a new layout of release 1.1's function in all layers, inside the same
       outline, pins and grid: clock gates on 691 more registers, scan chains
       in clock-leaf order, RVT delay cells for hold, copies of spread clock
       gates, threshold voltage by slack after routing; 10.9% less
       standard-cell power, 17.7% less leakage, 60% less area of hold cells
   * - 1.3
     - d8487de
     - 011
     - the 1.25 GHz grade: one layout built for 800 ps and signed off at
       800 and 889 ps, with release 1.2's function, outline, pins and grid;
       four copies of the head select, the SAD request stage on the free
       clock, setup repair with the delay cells barred, gate copies near
       their registers, port paths kept at their threshold
   * - 1.4
     - 6b1939a
     - 013
     - the 2:1 derivative at 889 ps, a second layout of release 1.3's RTL;
       the floorplan as a plan of each layout; the strip unchanged
   * - 1.5
     - d4e08e7
     - 014
     - revision 3: exact 17-bit transform sums and a straight-line fetch
       without lost cycles, both layouts laid out again in all layers; the
       metal-only change leaves the build
   * - 1.6
     - ffa2b2e
     - 015
     - revision 3's fetch without a lost cycle after a wait at a line's
       last bundle, both layouts laid out again in all layers

Releases 1.1 and 1.2 serve the 1.125 GHz part, release 1.3 both grades, and
releases 1.4 to 1.6 both grades and the 2:1 slot.
A release is rebuilt from its commit: ``git checkout COMMIT`` and ``make
signoff``. Release 1.6 is rebuilt with the locked files beside the
checkout, and sign-off compares its lock. Releases 1.4 and 1.5 were rebuilt
the same way, against the lock as it then stood; the lock has since changed
(for 1.4 the cell figure and six case files, for 1.5 four case scripts that
gained revision-3 blocks), so at 6b1939a and d4e08e7 sign-off's lock check
now fails and their other checks stand as runs 013 and 014 recorded them. The lock now also holds the
1.25 GHz grade's and the derivative's limits, which the commits of releases
1.1 to 1.3 do not all have, so those three are rebuilt in a checkout with no
lock beside it: their own limits files are in their commits, and the lock
check then has nothing to compare (clones of e41107f and d8487de showed both
cases, design review G7 and D9). At 1888965 ``make
signoff`` builds release 1.1's base at revision 1 (``build/flow``) and its
metal-only change (``build/eco``), whose views are release 1.1's; at e41107f
it builds release 1.2 (``build/flow``), and at the release 1.3 commit the
block for both grades; both later commits also build the change on a base of
revision 1 as a test of the ECO stages.

Table of runs
-------------

One row per run that decided something. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode unless the record says otherwise.
Each run has a short record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 8d6a9fa
     - synthesis
     - -134 (estimate)
     -
     -
     -
     -
     - 6,673 (7,409 with scan)
     - 001-first-synthesis.rst
   * - 002
     - 8d6a9fa
     - detailed placement
     - -118.3
     - -18,772
     - -1.2
     -
     -
     - 7,953
     - 002-first-placement.rst
   * - 003a
     - b73faba
     - detailed placement
     - -61.7
     - -2,415
     -
     -
     -
     -
     - 003-retiming.rst
   * - 003d
     - 678bf91
     - detailed placement
     - -34.9
     - -34.9
     - -1.1
     -
     -
     - 8,296
     - 003-retiming.rst
   * - 004a
     - b73faba
     - clock tree, chain trunk
     - -1,315.5
     - -3,283,080
     - -1,562.1
     -
     -
     - 9,463
     - 004-first-route.rst
   * - 004b
     - 6e91433
     - GDS, first route
     - +26.4
     - 0
     - +4.7
     - 1,300
     - 0
     - 8,909
     - 004-first-route.rst
   * - 004c
     - 6e91433
     - GDS, sign-off full2
     - +30.8 (sign-off)
     - 0
     - -13.7 (sign-off, FF)
     - 1,343
     - 0
     - 8,959
     - 004-first-route.rst
   * - 004d
     - 6e91433
     - GDS, hold repaired on global routes
     - +29.9 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 1,343
     - 0
     - 9,027
     - 004-first-route.rst
   * - 005
     - 21f653b
     - GDS, power grid
     - +13.1
     - 0
     - +3.8 (FF)
     - 1,824
     - 0
     -
     - 005-power-grid.rst
   * - 006
     - 390a9c6
     - GDS, outline frozen
     - +11.3
     - 0
     - +7.5 (FF)
     -
     - 0
     -
     - 006-outline-freeze.rst
   * - 007
     - ee7c942
     - GDS, whole sign-off: PASS
     - +28.5 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     -
     - 0
     - 9,127
     - 007-signoff.rst
   * - 008
     - c232027
     - GDS, release run: PASS
     - +28.5 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     -
     - 0
     - 9,127
     - 008-release.rst
   * - 009
     - 1888965
     - GDS, base with spares (``vpu-base``): PASS
     - +32.9 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     -
     - 0
     - 9,148 and 89.6 of spares
     - 009-release-1.1.rst
   * - 009
     - 1888965
     - GDS, metal-only change to revision 2 (``vpu``): PASS
     - +32.9 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     -
     - 0
     - as the base
     - 009-release-1.1.rst
   * - 010 t1 to t26
     - working tree
     - GDS, trial layouts of release 1.2
     - -133.9 to +25.2 (flow)
     -
     - +4.1 to +7.8 (flow, FF)
     -
     -
     - 8,980 to 9,130
     - 010-release-1.2.rst
   * - 010
     - 2a27670
     - GDS of the block and the change; stopped at the change's equivalence
       proof (no answer)
     - +23.8 (flow)
     - 0
     - +6.6 (flow, FF)
     -
     - 0
     - as below
     - 010-release-1.2.rst
   * - 010
     - 23dc43c
     - the change's sign-off: ``frozen`` FAIL (8,736 cells' thresholds
       changed)
     - +24.0 (flow)
     - 0
     - +6.4 (flow, FF)
     -
     - 0
     - as below
     - 010-release-1.2.rst
   * - 010
     - 8437eae
     - the block through ``power``, ``ir`` and ``macros``: PASS; stopped in
       ``drc``, since its pins were not release 1.1's
     - +29.6 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     -
     - 0
     - 8,986
     - 010-release-1.2.rst
   * - 010
     - ac9a6f6
     - GDS, release run: the block SIGNOFF PASS (28 checks passed, six not
       applicable); the own checks of the change's layout failed on skew
       (113 ps)
     - +21.9 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     -
     - 0
     - 9,120
     - 010-release-1.2.rst
   * - 010
     - e41107f
     - GDS, release run: SIGNOFF PASS (28 checks passed, six not applicable),
       the change's three checks, every own check and the views passed;
       ``--release`` on its build: SIGNOFF PASS, 29 passed
     - +21.9 (sign-off)
     - 0
     - +6.7 (sign-off, FF)
     -
     - 0
     - 9,120
     - 010-release-1.2.rst
   * - 011
     - e41107f
     - release 1.2's routed layout timed at 800 ps (sign-off ``timing`` only)
     - -67.1 (sign-off)
     - -53,320
     - +6.7 (sign-off, FF)
     -
     - 0
     - 9,120
     - 011-release-1.3.rst
   * - 011 t1
     - d9b9fe8
     - GDS, release 1.2's scripts at 800 ps
     - -13.3 (sign-off)
     - -94
     - +6.7 (flow, FF)
     -
     -
     - 9,056
     - 011-release-1.3.rst
   * - 011 t2
     - d9b9fe8 and the repair order of 373bff6
     - GDS
     - -6.1 (sign-off)
     - -28
     - +5.7 (flow, FF)
     -
     -
     - 9,161
     - 011-release-1.3.rst
   * - 011 t3
     - t2 and fetch gates on earlier nets
     - GDS
     - -36.2 (flow)
     - -3,117
     - +3.0 (flow, FF)
     -
     -
     - 9,022
     - 011-release-1.3.rst
   * - 011 t4
     - t3, arrivals read back
     - GDS
     - -23.5 (flow)
     - -398
     - +6.2 (flow, FF)
     -
     -
     - 9,138
     - 011-release-1.3.rst
   * - 011 t5
     - t2, setup margin 20 ps
     - detailed routing, stopped (150 violations after 8 iterations)
     - -42.3 (flow, global route)
     - -3,784
     -
     -
     -
     -
     - 011-release-1.3.rst
   * - 011 t6
     - t2 and the head select copies of cbf83b7
     - GDS
     - -3.1 (sign-off)
     - -11
     - +6.3 (flow, FF)
     -
     -
     - 9,212
     - 011-release-1.3.rst
   * - 011 t7
     - t6 and the gate copies of 373bff6
     - GDS
     - -13.0 (flow)
     - -13
     - +1.0 (flow, FF)
     -
     -
     - 9,086
     - 011-release-1.3.rst
   * - 011 t8
     - cbf83b7 to 8591e19
     - GDS
     - +22.1 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     -
     -
     - 9,082
     - 011-release-1.3.rst
   * - 011
     - d8487de
     - GDS, release run of both grades: SIGNOFF PASS under ``vpu`` and under
       ``vpu-1g25`` (28 checks passed in each), the change's three
       checks, every own check and the views passed; ``--release`` on its
       build: SIGNOFF PASS under both, 29 passed in each
     - +22.1 at 800 ps, +111.1 at 889 ps (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     -
     - 0
     - 9,138
     - 011-release-1.3.rst
   * - 012
     - 7e774f6
     - bench and mutants: seeds 2 and 3 drawn on release 1.3's RTL; the run
       ``fetch_lines`` catches seed 3's fetch survivor
     -
     -
     -
     -
     -
     -
     - 012-fetch-lines.rst
   * - 013a
     - 3fee27f, ``flow/plan/vpu-2to1-stacked.plan``
     - global route, derivative candidate "stacked"
     - -57.1 (flow)
     - -3,524
     - +8.0 (flow after the tree, FF)
     - 1,033 gcell edges over the adjusted capacity
     -
     - 8,762 (flow, after the tree, taps included)
     - 013-derivative-2to1.rst
   * - 013b
     - 3fee27f
     - global route, derivative candidate "columns", taken on
     - 0.0 (flow)
     - 0
     - +8.0 (flow after the tree, FF)
     - 79 gcell edges over the adjusted capacity
     -
     - 8,760 (flow, after the tree, taps included)
     - 013-derivative-2to1.rst
   * - 013c
     - 3fee27f
     - GDS, the derivative's first layout: sign-off failed ``rst_n`` without
       a port buffer, hold at four pixel inputs, IR drop 5.5% and 5.8%
     - +24.2 (flow)
     - 0
     - -1.4 (sign-off, FF)
     -
     - 0
     - 8,835 (flow, taps included)
     - 013-derivative-2to1.rst
   * - 013
     - a099d3e
     - GDS, the derivative: SIGNOFF PASS under ``vpu-2to1`` (28 passed),
       figures recorded; every own check and the views passed
     - +30.3 (sign-off)
     - 0
     - +4.99 (sign-off, FF)
     -
     - 0
     - 8,743
     - 013-derivative-2to1.rst
   * - 013
     - 6b1939a
     - GDS, release run of the three configurations: ``make signoff
       SIGNOFF_FLAGS=--release`` on a clean clone with the lock, SIGNOFF PASS
       under ``vpu``, ``vpu-1g25`` and ``vpu-2to1`` (29 passed in each), the
       change's three checks, every own check and both layouts' views passed
     - +30.3 (``vpu-2to1``), +111.1 and +22.1 (strip) (sign-off)
     - 0
     - +4.99 (``vpu-2to1``), +7.1 (strip) (sign-off, FF)
     -
     - 0
     - 8,743 (``vpu-2to1``), 9,138 (strip)
     - 013-derivative-2to1.rst
   * - 014a
     - 70a9301
     - GDS, clean clone, ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF
       PASS under ``vpu`` and ``vpu-1g25``, SIGNOFF FAIL under ``vpu-2to1``
       (``clocks``: a crossing flop 54.7 ps before the clock's mean)
     - +19.8 at 800 ps, +108.8 at 889 ps (strip), +24.0 (derivative, flow)
     - 0
     - +7.0 (strip, sign-off, FF)
     -
     - 0
     - 9,385.5 (strip)
     - 014-release-1.5.rst
   * - 014
     - d4e08e7
     - GDS, the derivative rebuilt from the tree in the same clone: SIGNOFF
       PASS under ``vpu-2to1`` (28 passed), the strip byte for byte
       unchanged; every own check and both layouts' views passed
     - +32.0 (``vpu-2to1``), +108.8 and +19.8 (strip) (sign-off)
     - 0
     - +3.3 (``vpu-2to1``), +7.0 (strip) (sign-off, FF)
     -
     - 0
     - 8,879.5 (``vpu-2to1``), 9,385.5 (strip)
     - 014-release-1.5.rst
   * - 015
     - ae80e15
     - GDS, clean clone, both layouts built, then ``make signoff
       SIGNOFF_FLAGS=--record``: SIGNOFF PASS under ``vpu``, ``vpu-1g25``
       and ``vpu-2to1`` (28 passed in each), every own check and both
       layouts' views passed
     - +30.9 (``vpu-2to1``), +113.7 and +24.7 (strip) (sign-off)
     - 0
     - +7.8 (``vpu-2to1``), +5.4 (strip) (sign-off, FF)
     - 0
     - 0
     - 8,982.2 (``vpu-2to1``), 9,505.5 (strip)
     - 015-release-1.6.rst
   * - 015b
     - ffa2b2e
     - GDS, release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
       clone with an empty HOME and the lock, SIGNOFF PASS under ``vpu``,
       ``vpu-1g25`` and ``vpu-2to1`` (29 passed in each, ``record``
       compared), every own check and both layouts' views passed; routed
       DEFs byte for byte those of 015
     - +30.9 (``vpu-2to1``), +113.7 and +24.7 (strip) (sign-off)
     - 0
     - +7.8 (``vpu-2to1``), +5.4 (strip) (sign-off, FF)
     - 0
     - 0
     - 8,982.2 (``vpu-2to1``), 9,505.5 (strip)
     - 015-release-1.6.rst
