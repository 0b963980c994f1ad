007: first whole sign-off that passes
=====================================

The layout of run 005's grid with the balanced scan chains (commit
``ee7c942`` for the RTL, constraints and scripts, ``21f653b`` for the grid),
rebuilt in build/flow with ``make synth final power-sources NUM_CORES=8`` and
judged by ``signoff run signoff/vpu.toml --record --out build/signoff/vpu -j 8``.
The run took 17 minutes and ended::

  SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run 004 (build/signoff/full3), three checks changed from failing to
passing: ``ir`` through the grid of run 005, ``structure`` through the two
``[[allow]]`` entries for the constant ID bits and ``htrans[0]``, and
``crossings`` through the scan stitching that keeps each synchronizer's second
stage behind its first. The other checks of run 004 had only failed on stale
rows of the pending list.

==============================  ===================  ===================
Figure                          Run 004 (full3)      Run 007
==============================  ===================  ===================
Setup slack, func SS            +29.9 ps             +28.5 ps
Hold slack, func FF             +3.6 ps              +3.7 ps
Setup slack, shift SS           met                  +2,394.8 ps
Clock latency (sign-off)        298 ps               290 ps
Clock skew (sign-off)           71.0 ps              71.7 ps
Port skew                       38.0 ps              35.4 ps
Clock slew at typical           29.9 ps              32.4 ps
Static IR drop, worst rail      17.4%                2.38% (16.7 mV)
Power                           171.2 mW             171.3 mW
Cell area                       8,959 um2            9,127 um2
Router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

The project's own checks on the same layout (``make checks``) all pass::

  PASS  clock_insertion    329 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         69 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       7.3% of 9127 um2 of cells: 8166 holdN cells (target under 10%)
  PASS  slvt_share         18.5% of 58844 cells are SLVT (target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 893 to 894 flops, 0.1% apart
  PASS  utilization        52.4% of 33704 um2 of core at the floorplan
  PASS  scan_shift         every chain of 12 shifts a 1820-cycle random pattern at 5 ns
  PASS  reset_x            no control output unknown after both resets

By group at the slow corner (own check, extracted): register banks 259.7 to
285.3 ps, local store 274.7 to 280.8 ps, firmware memory 276.4 ps, scaling
memory 268.4 ps, flops 269.2 to 329.1 ps.

What this does not show. Every timing and power figure that involves the SRAM
macros rests on their typical-only views and abstract power, and is an
estimate. The IR drop includes each macro's own Liberty power and the
specification's assumed power on top, which sign-off adds; with the
specification's figures alone our own analysis gave 1.25% (run 005). The
kit's DRC deck ran on 76 of the die's 380 windows, and 64,282 markers in rules
that stock blocks also break are not judged. The mutant check passed its bars
with three survivors (a multiplier's Booth term, thread 0's fetch buffer
select, and a reset of a fetch flag that a launch also clears). The bench then
gained a quantizer corner sweep and a timed fetch loop (commit ``53ce463``),
and a run of bench, coverage and mutants on that commit
(build/signoff/mut-final) caught the first two; the third is listed among the
README's known weaknesses.

Repeated from a clean checkout
------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of commit ``c017fa4`` (the
layout scripts and RTL above, with this run's figures in runs/signoff.csv),
with its own empty build folder, rebuilt the block from synthesis to GDS, ran
the whole sign-off with four jobs, the project's checks and the hand-off
views, and ended::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: sign-off, checks and hand-off views passed

The ``record`` check, which compares the main figures with runs/signoff.csv,
passed too, so the rebuild came out within 2% of this run. The own checks gave
the same figures as above. The whole target took 43 minutes.
