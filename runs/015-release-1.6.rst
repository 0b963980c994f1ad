Run 015: release 1.6, early line requests after a wait
=======================================================

Release 1.6 mends the straight-line fetch of release 1.5 for a thread that
waits at the last bundle of a line, and lays out both released layouts
again, the strip for the 800 ps grade and the 2:1 derivative at 889 ps. The
function stays revision 3 (``ID`` reads 0x56505503). This record covers the
fault, its test, the layouts and the sign-off run.

A wait at a line's last bundle still cost a cycle
-------------------------------------------------

Release 1.5 has a thread ask, at the last bundle of a line whose next line
it holds, for the line after that, and keep it only if the thread has moved
on by the time it arrives. The request was made once: a flag
(``early_done``) was set by the grant and cleared only when the thread
issued. A grant that fell while the thread waited at the last bundle was
spent on a line that arrived before the thread had left its buffer, and was
dropped. The thread then asked again only from the next line's first bundle,
with three cycles left, and the round robin, whose pointer follows the last
grant, could give them to the three other threads first. The first bundle of
the line after the next then issued a cycle late. Design review F4 had found
the case in a random bench, and release 1.5 stated it in the interface as an
exception.

The mend drops the flag: the thread asks for the early line in every cycle
at the last bundle until it moves on. The request then covers the cycle in
which the last bundle issues and the three after it, whatever happened in the
cycles of the wait, and the round robin grants a thread that keeps asking
within four cycles. A waiting thread reads, and drops, a line at each of its
grants. The firmware memory still reads at most one line a cycle, as it
does when four threads run straight. The four flag registers are gone.

The new run ``fetch_wait`` is ``fetch_straight`` with five SAD
read-after-write pairs in the sender's compute slot, whose second bundle is
the last of its line (115, 123, 131, 139 and 147) and waits 1, 2, 3, 1 and 2
cycles. It runs eight times, the sender launched 0 to 7 core cycles later
each time, and holds every gap between result words: one cycle in a straight
run, exactly the wait at the waiting bundles, and the interface's refetch
bounds at the loop's turn. On release 1.5's RTL it failed three times at
16 multipliers, each at bundle 152 of one pass::

  ERROR t=4567000 clk=5131: line 493: gap 6335 is 2 cycles, expected 1 to 1
  ERROR t=5809000 clk=6527: line 1478: gap 6335 is 2 cycles, expected 1 to 1
  ERROR t=7052000 clk=7923: line 2463: gap 6335 is 2 cycles, expected 1 to 1

and twice at 8 multipliers. With the mend it passes at both counts, and so
do the twelve runs of the design file, ``ahb_races``, ``fetch_lines``,
``fetch_straight`` and ``transform_range``. Every wait gap came out exactly
as the interface's SAD latency gives it.

Layouts and sign-off
--------------------

A clean clone of ae80e15, with the lock beside it, built both layouts from
the RTL (``make synth final power-sources``, and the same with
``LAYOUT=vpu-2to1 BUILD=build/vpu-2to1 VPU_CLK_PERIOD=889``), about nine
minutes each at six threads, side by side. ``make signoff NUM_CORES=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in that clone then found both
current and ran sign-off, the own checks, the views and their comparison
(build folder /var/cache/vpu-build/l15), and exited 0::

  SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpu-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vpu-2to1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: sign-off of the strip at both grades and of the 2:1 derivative, checks and hand-off views passed

The own checks on the strip::

  PASS  clock_insertion    332 ps at most over 10499 pins (target at most 350 ps)
  PASS  clock_skew         48 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       2.5% of 9414 um2 of cells: 3247 holdN cells and 42 other delay cells, 236.0 um2 (target under 10%; 901 spares, 91.1 um2, not counted); the logs report 3247 inserted
  PASS  slvt_share         19.4% of 59066 cells are SLVT (16622 LVT, 30962 RVT; taps, fillers and 901 spares not counted; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 906 to 906 flops, 0.0% apart (target within 5%); 34 spare flops off the chains
  PASS  utilization        53.2% of 33704 um2 of core: 8253 um2 of cells and taps, 9666 um2 of macros (target 52% within 2 points)
  PASS  scan_shift         every chain of 12 shifts a 1844-cycle random pattern at 5 ns through 906 to 906 flops
  PASS  reset_x            no control output unknown after both resets

and on the derivative::

  PASS  clock_insertion    284 ps at most over 10499 pins (target at most 350 ps)
  PASS  clock_skew         48 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       0.9% of 8891 um2 of cells: 1225 holdN cells and 98 other delay cells, 79.3 um2 (target under 10%; 901 spares, 91.1 um2, not counted); the logs report 1225 inserted
  PASS  slvt_share         8.9% of 54720 cells are SLVT (14424 LVT, 35401 RVT; taps, fillers and 901 spares not counted; target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 906 to 906 flops, 0.0% apart (target within 5%); 34 spare flops off the chains
  PASS  utilization        53.1% of 33816 um2 of core: 8299 um2 of cells and taps, 9666 um2 of macros (target 52% within 2 points)
  PASS  scan_shift         every chain of 12 shifts a 1844-cycle random pattern at 5 ns through 906 to 906 flops
  PASS  reset_x            no control output unknown after both resets

Both layouts' views passed ``make handoff-compare`` (262 pins, LEF and DEF
agree; three corners, every difference within 5 ps or explained). The pins
written back from each routed DEF (``scripts/pin_places.py --def``) equal
the committed pin files line for line, release 1.1's for the strip and
release 1.4's for the derivative.

The strip and the derivative against run 014 (sign-off figures, SS with 5%
OCV; hold at FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, run 014
     - Strip, run 015
     - Derivative, run 014
     - Derivative, run 015
   * - Setup at 800 ps
     - +19.8 ps
     - +24.7 ps
     - not timed
     - not timed
   * - Setup at 889 ps
     - +108.8 ps
     - +113.7 ps
     - +32.0 ps
     - +30.9 ps
   * - Shift setup (800 ps grade / 889 ps)
     - +177.6 / +266.6 ps
     - +255.5 / +344.5 ps
     - +332.2 ps
     - +376.2 ps
   * - Hold, FF
     - +7.0 ps
     - +5.4 ps
     - +3.3 ps
     - +7.8 ps
   * - Skew, insertion delay (own checks)
     - 51, 320 ps
     - 48, 332 ps
     - 42, 274 ps
     - 48, 284 ps
   * - Port registers from the clock's mean (sign-off, ``clk`` at SS)
     - 25.2 ps
     - 23.4 ps
     - 17.2 ps
     - 10.8 ps
   * - Hold cells
     - 1.9%, 177.3 um2
     - 2.5%, 236.0 um2
     - 0.9%, 78.0 um2
     - 0.9%, 79.3 um2
   * - SLVT share
     - 19.0%
     - 19.4%
     - 9.8%
     - 8.9%
   * - IR drop VDD / VSS at the layout's period (estimate)
     - 2.45% / 2.51% (800 ps)
     - 2.44% / 2.50% (800 ps)
     - 2.10% / 1.95%
     - 2.10% / 1.95%
   * - Power on the workload (estimate)
     - 184.36 mW, 170.74 mW
     - 184.53 mW, 170.89 mW
     - 169.95 mW
     - 169.81 mW
   * - Cell area
     - 9,385.5 um2
     - 9,505.5 um2
     - 8,879.5 um2
     - 8,982.2 um2
   * - Synthesized cells
     - 46,891
     - 46,540
     - 47,176
     - 47,596
   * - Scan chains
     - 906 to 907 flops
     - 906 flops each
     - 906 to 907 flops
     - 906 flops each

The change itself removes four registers and a few gates, so the
differences come from a new placement of a slightly different netlist. On
the strip the routed hold at FF came out at -3.1 ps before the threshold
stage (+5.2 ps in run 014), and the stage's hold pass raised three cells
for +0.1 ps in the flow's own timing; sign-off reads +5.4 ps. The strip's
worst hold path in sign-off runs from ``scan_in[9]`` into the first flop of
chain 9, a fetch line-buffer flop, and the same input reads -2.6 ps in the
hand-off comparison at the fast corner, whose port reference is another
register (integration notes, "Views against the block"); run 014 read
+5.0 ps there. The derivative's hold now meets the +5 ps aimed for. Its
firmware and scaling memories' clock pins stand 2.1 ps ahead of and 1.0 ps
behind their flops, and the strip's 13.6 and 14.6 ps ahead, against the
20 ps aimed for.

Mutants (default draw, the design file's bench): 29 of 30 and 19 of 20
caught, the survivors those of release 1.5 (``issue_thread.sv:308`` and the
fetch flag's reset, now ``fetch_thread.sv:201``).

The release run (015b) followed on a clean clone of ffa2b2e, the commit
that adds this record's first version and the documents, with an empty HOME
and the lock beside it: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` built both layouts from the RTL, whose routed DEFs
came out byte for byte those above, and exited 0 after about 75 minutes::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu-2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: sign-off of the strip at both grades and of the 2:1 derivative, checks and hand-off views passed

Its figures equal those of the first run in each configuration, and its
``record`` check compared them with runs/signoff.csv.

Not run or not checked here: DRC beyond the default draw of 76 of 380 windows on either layout; the derivative at
800 ps; the metal-only change, which runs at release 1.4's commit only.
