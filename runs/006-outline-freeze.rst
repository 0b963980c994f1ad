006: outline frozen at RTL freeze
=================================

The outline was computed from the synthesized netlist of the frozen RTL (commit
``678bf91``, netlist in build/flow/synth, flow scripts of ``764efb3``) and is
now committed as ``flow/outline.mk``, which the Makefile prefers to the one
that each build computes. ``make outline-freeze`` writes it again, with a first
line that names the command.

==========================  ===============================================
Synthesized cells           44,632 (10,726 registers)
Cell area                   7,046.8 um2
Cell area with scan flops   7,828.6 um2 (10,724 flops become scan flops)
Macro area                  9,666.4 um2 (22 macros)
Core                        371.520 x 90.720 um, 33,704.3 um2, 51.9% used
Die                         375.840 x 95.040 um, 35,719.8 um2
==========================  ===============================================

The core follows from (7,828.6 + 9,666.4) / 0.52 = 33,644 um2 at the 4:1
aspect, with the height rounded to 2.16 um steps (42 steps, 90.72 um) and the
width rounded up to 1.728 um steps (215 steps, 371.52 um). A margin of 2.16 um
on each side gives the die.

We checked the frozen file with a fresh build from the same checkout
(``make final BUILD=build/flow-handoff NUM_CORES=4``, 5 minutes to GDS). Its
synthesis gave the same netlist as build/flow/synth, and placement and the
routed DEF have the same die as build/flow::

    DIEAREA ( 0 0 ) ( 375840 95040 ) ;
    [INFO IFP-0102] Core area:                        33704.294 um^2

That build ended at 11.3 ps of setup slack and 21.6 ps of hold slack at the
slow corner, and 7.5 ps of hold slack at the fast corner (design area 18,933
um2, 56%). The build/flow layout of the same netlist and outline read 22.8,
15.2 and 6.2 ps. Sign-off was not run on either for this record.
