004: clock tree, routing and the first full sign-off
===================================================

The first runs from the placed block to GDS (RTL and constraints of commit
``6e91433``, build/flow, four threads). The placed design starts at WNS -34.9 ps
and TNS -34.9 ps at the slow corner, hold -1.1 ps at the fast corner. From the
placement a whole pass through the clock tree, routing, fill, the final report
and the GDS merge takes about 2.5 minutes: clock tree 61 s, global route with
repair 25 s, detailed route 19 s, final report 13 s, GDS merge 14 s.

Clock tree
----------

The first tree (run 004a, on the RTL of ``b73faba`` with the retiming still in
the working tree, placed WNS -97.9 ps) put the trunk's stages in a chain, one
for each zone, and built the zone trees and the trees below the 75 clock gates
in one call of the tree builder. Each tree came out balanced on its own, but not against the others:
the zone trees ended at the clock gates 110 to 170 ps before the gated
registers, and the chain left zone E 120 ps behind zone A. The macro pins, hung
on far leaf nets, then arrived up to 1.7 ns late::

  clk: 9838 sinks, insertion delay 116.4 to 2074.7 ps, skew 1958.2 ps (flops alone 376.9 ps)
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11086 buffers

Five changes made the tree. The gated trees are built first, so that the zone
trees see the latency behind each gate. Each gate moves to the middle of its
registers and takes the x3 SLVT cell, which cut 40 ps from the worst path. A
buffer at the pin drives one 0.16 um wide net east along the strip, with two
stages on it a quarter and three quarters of the way, so every tap is three
stages from the pin. Early zones then get padding buffers behind their taps,
and each macro gets a buffer of its own, fed from the tree net that brings its
pins ahead of the registers around it. The kit's width table has no double
width on M6 and M7, and the router tapered 640 um of the trunk back to the
least width, so the trunk takes 0.16 um. A middle stage on the trunk cost
40 ps of insertion delay after routing, and the wider 0.288 um net 70 ps.

Routed and extracted, at the slow corner (flow's own report, macros by their
typical Liberty, so figures are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (004b)
     - Final (004d)
   * - Setup WNS
     - +26.4 ps
     - +22.8 ps
   * - Hold WNS, fast corner
     - +4.7 ps
     - +6.2 ps
   * - Insertion delay
     - 274 to 366 ps
     - 258 to 337 ps
   * - Skew, flops and macro pins
     - 91.8 ps
     - 78.7 ps
   * - Macro pins ahead of their registers
     - 44 to 73 ps
     - 19 to 64 ps
   * - Hold buffers
     - 5.6% of cell area
     - 6.8% of cell area
   * - SLVT
     - 10.8% of cells
     - 11.9% of cells
   * - Cell area
     - 8,909 um2
     - 9,027 um2

By macro group in the final run: the firmware memory is 21.8 ps ahead of its
registers, the scaling memory 32.4 ps, the banks 21.9 to 63.7 ps and the local
store 19.1 to 23.8 ps. The macro pins are aimed at 10 ps ahead on the placed
tree, because the placement estimate reads the register trees about 20 ps
early against extraction. Global routing ends with 1,343 tracks of overflow on 1,271
gcell edges (2.2% of the die above 100%, worst at 110% near (167, 52) um), which
detailed routing clears: 0 violations, 0 antenna violations.

Sign-off
--------

The first full run (build/signoff/full1) read a netlist in which a clock
buffer and its net had the same name, which Yosys refuses, so the netlist
checks and the power could not run. The nets now have names of their own.

The second full run (build/signoff/full2, on run 004c's layout, before the
hold step below) ends in SIGNOFF FAIL. Most failed checks fail only on a row
of signoff/pending under which nothing fails any more: size, placement, macros, grid, routing, antenna, drc (0 violations),
lvs, equiv, gatesim, power, rtl, corners, parasitics, clocks, electrical,
sdc, constrained, exceptions, goals and record. Four checks fail in substance::

  slack    hold/func/FF: -0.013728 ns, pix_data[18] to u_lsu.u_pixel_fifo.port_word[18]; 65 of 22983 endpoints miss
  ir       drop/VDD: 14.855 %, 104 mV at u_regfile.g_bank[2].u_copy0.u_macro (148.792, 78.768)
           drop/VSS: 17.399 %, 122 mV at u_regfile.g_bank[6].u_copy0.u_macro (148.792, 16.248)
  structure  constant outputs ahb_hrdata[24], [27], [29], [31]; unread input ahb_htrans[0]
  crossings  u_cdc.u_sync_reset_ack.stage1 feeds scan_out[0]; the qualified entry for u_ahb.* and u_thread.* matches nothing

Sign-off's figures: setup slack +30.8 ps, clock latency 298 ps, clock skew
71.8 ps, port skew 37.9 ps, clock slew 29 ps, power 171 mW.

The hold misses are on the pixel port's inputs. Port budgets count from the
register nearest the mean clock arrival, and the flow picked that register on
the placed tree, in zone E beside the port. Sign-off picks it on the routed
tree, in zone C, and at the fast corner zone E sits 33 ps later than zone C,
because the trunk's long east wire barely speeds up there while the padding
buffers of the west zones do. The global route step now reads the constraints
again on the global routes and repairs hold once more (1,281 buffers, 64
endpoints), and the final report reads them again on the extracted tree, so
that its port figures are sign-off's. A flat hold margin of 25 ps instead would
have taken the hold buffers to 15.1% of the cell area.

With that step (run 004d) the timing checks pass at sign-off, leaving only
their stale rows of signoff/pending::

  setup_slack_ns=0.029852 hold_slack_ns=0.003623 (FF) clock_latency_ns=0.298
  clock_skew_ns=0.071 port_skew_ns=0.038 clock_slew_ps=29.9

The drop sits over the bank rows of zone C, for the standard cells there too
(mean 44 mV at x = 140 to 160 um). Two causes stand out. Sign-off adds the
specification's macro power to the memories' own Liberty power, so the
macros draw 163 mW where the specification assumes 45 mW. And a bank macro,
8.4 um wide, meets only one or two of the 0.12 um M5 straps at a 5.4 um pitch,
with at most one M7 strap above it, so its current runs along thin M5. The
next grid needs M5 and M6 straps over each bank and M7 over each bank pair,
and the macro power needs a decision on the memories' Liberty power.

The third full run (build/signoff/full3, on run 004d's layout) ends in
SIGNOFF FAIL. Beside the stale rows of signoff/pending, three checks fail in
substance: ir (VDD 14.9%, VSS 17.4%, as above), structure and crossings (as
above, neither from the layout steps). Slack, clocks, electrical, routing
(0 router violations), drc (0 violations beyond the stock classes), lvs,
equiv and gatesim pass. The figures are in runs/signoff.csv.

What was not checked here: the flow's own drop analysis, which the final
report leaves out because it feeds every top strap, and the scan chain lengths
and scan shift simulation on the routed netlist.

Own checks
----------

``make checks`` on the final layout of this run (a copy of build/flow taken
after the run, with its extracted SPEF), all seven passing::

  PASS  clock_insertion    337 ps at most over 10351 pins (target at most 350 ps)
  PASS  clock_skew         79 ps across flops and macro clock pins (target at most 80 ps)
  PASS  hold_buffers       6.8% of 9076 um2 of cells: 7427 holdN cells (target under 10%)
  PASS  slvt_share         11.6% of 57784 cells are SLVT (target at most 32%)
  PASS  scan_chains        12 of 12 chains traced, 893 to 894 flops, 0.1% apart
  PASS  utilization        52.4% of 33704 um2 of core at the floorplan
  PASS  scan_shift         every chain of 12 shifts a 1820-cycle random pattern at 5 ns
  PASS  reset_x            no control output unknown after both resets

By group at the slow corner: register banks 258.0 to 290.5 ps, local store
281.2 to 284.5 ps, firmware memory 281.6 ps, scaling memory 281.2 ps, flops
275.2 to 336.7 ps. The macros' Liberty gives no internal clock latency, so
none is added. The skew of 79 ps leaves 1 ps of margin, and the first run of
the check failed only because its output folder was missing, which the make
target now creates.
