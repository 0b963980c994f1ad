005: power grid for the bank macros and the bumps
=================================================

Run 004's layout dropped 14.9% (104 mV) on VDD and 17.4% (122 mV) on VSS at
sign-off, against 3%, worst at the bank macros of zone C. This run rebuilds
the grid from the floorplan on (flow/pdn.tcl, build/flow, on run 004's
netlist and constraints) and checks it with sign-off's grid, power, ir, routing
and drc checks (build/signoff/ir1).

Where the drop was
------------------

We loaded run 004's routed DEF into OpenROAD, gave each instance sign-off's
power (171 mW, 163 mW of it in the macros) and fed each rail at the bump
points of signoff/vpu.power.toml. The static analysis gave sign-off's figures
to the millivolt (104 and 122 mV). Setting one layer group's resistance near
zero then shows where the drop sits, on VDD at the worst bank macro:

================================  ==============
Resistance taken out              Worst VDD drop
================================  ==============
none                              104 mV
M6 and V5                         46 mV
M7, V6 and V7                     73 mV
M8, M9 and V8                     74 mV
M5                                77 mV
M1 to M3, V1 to V3                85 mV
M4 and V4                         92 mV
V5 alone                          102 mV
================================  ==============

The vias are not the problem; thin metal run sideways is. A bank macro meets
one or two 0.12 um M5 straps and at most one M7 strap, so its 11 mA runs
along M5 and then along the 0.288 um M6 straps to the next M7 pair, 21.6 um
away. Above that, the VSS bumps stand in one row in the middle of the block,
so VSS current runs about 30 um along M9 to the bank rows, and the 1.6 um M8
and M9 pairs at 21.6 and 25 um pitch covered only 13 to 26% of those layers.

Grid
----

- M8 and M9 become a mesh over the whole core, since no signal uses them:
  groups of three 2.0 um M8 straps every 9.0 um and of three 1.76 um M9
  straps every 8.333 um (a sixth of the bump pitch), each ordered VSS, VSS,
  VDD, which covers 67% of M8 and 63% of M9. The M9 groups are placed by the
  bump rule, so a VSS pair is centred under every VSS bump and two VDD straps
  lie under every VDD bump: the bumps now land on 120 VDD and 112 VSS points.
  The double VSS share evened the rails: with equal shares VSS stayed at 2.9%
  while VDD fell under 1%.
- Each bank macro gets a grid of its own: 0.12 um M5 pairs at 1.08 um,
  0.288 um M6 pairs at 4.32 um and 0.544 um M7 pairs at 2.7 um, connected
  from its M4 rails up to M8.
- The core's M1 to M7 straps and the other macros' M4 to M5 connection are
  unchanged.

pdngen keeps only the first of two single-net stripe sets on one layer, and
says nothing about the second; a net list such as ``{VSS VSS VDD}`` in one
stripe set gives the uneven shares instead.

Results
-------

Sign-off power in both columns (171 mW, the macros at their Liberty power
plus the specification's figures); timing and routing from the flow's own
reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004 (full3)
     - This run (ir1)
   * - Static drop, VDD
     - 14.85% (104 mV)
     - 2.33% (16.3 mV)
   * - Static drop, VSS
     - 17.40% (122 mV)
     - 2.38% (16.7 mV)
   * - Same layout, macros at the specification's 45 mW (53 mW in all)
     - 3.04% VDD, 4.06% VSS
     - 1.25% VDD, 1.26% VSS
   * - Setup WNS, slow corner
     - +22.8 ps
     - +13.1 ps
   * - Hold WNS, fast corner
     - +6.2 ps
     - +3.8 ps
   * - Skew, flops and macro pins
     - 78.7 ps
     - 69.5 ps
   * - Placed WNS
     - -34.9 ps
     - -13.0 ps
   * - Global route
     - 1,343 tracks over, 2.2% of the die above 100%, worst 110%
     - 1,824 tracks over, 2.9% of the die above 100%, worst 110%
   * - Signal wire length (sign-off)
     - 732,756 um
     - 746,179 um
   * - Router violations, drc violations
     - 0, 0
     - 0, 0

The worst points are now the local store macros in zone E (16.7 mV) and the
bank macros (14.6 to 15.2 mV). The rows at the specification's macro power
come from our own analysis with sign-off's instance power and the macros set
to 3.5 and 1.5 mW; sign-off itself always adds those figures to the Liberty
power.

What failed
-----------

A first grid (005a) put 0.216 um M5 pairs at 1.08 um, 0.544 um M6 pairs at
2.16 um and M7 pairs at 2.7 um over each bank macro, M5 to M7 grids over the
other macros and extra M7 pairs across zone C. It dropped 1.75% on either
rail in our analysis, but global routing had 9.9% of the die above 100% (142% over the north
banks, 11,608 tracks over), the placement started at -133.6 ps, and the
routed block missed setup by 37.9 ps (TNS -407.5 ps). M6 is the busiest
signal layer (49% used), and the final grid adds to it only over the banks.

Not checked
-----------

- The whole sign-off: slack, clocks, electrical, antenna, lvs and the rest
  did not run on this layout; the timing figures above are the flow's.
- drc ran on 76 of the die's 380 windows. Its stock V7.M8.AUX.2 markers rose
  from 4,334 to 25,517 with the many more M7 to M8 vias; they are not judged.
- The ir check still fails on its row in signoff/pending, under which nothing
  fails now.
- Current density: ASAP7 states no limits.
