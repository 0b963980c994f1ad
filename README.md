# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of 45,522 standard cells at synthesis
and 22 SRAM macros, with its core clock at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. Release 1.2 is a new layout, in all layers, of release 1.1's function
inside the same outline, pins and grid, which spends 10.9% less
standard-cell power and 60% less area on hold cells.

![Floorplan of the routed block, run 010](doc/images/vpu_floorplan.png)

*Run 010, 375.84 x 95.04 um: placed cells coloured by zone (A to E, west to
east), macros outlined, routing left out, and a white cross at the centre of
each of the 34 spare-cell clusters. The firmware memory sits in zone B,
the sixteen bank macros along both edges of zone C, the scaling memory on the
south edge of zone D and the four local-store memories in zone E, below the
`pix_` pins (north) and above the `res_` pins (south). AHB, clocks, resets and
scan enter on the west edge.*

## Targets

Release 1.2 is commit `e41107f`, the release commit that runs/README.rst
lists (release 1.1 was `1888965`, run 009). Every figure of run 010 below
comes from `make signoff` on a clean checkout of that commit
(runs/010-release-1.2.rst); the figures of release 1.1 come from run 009's
build of its release commit.

| Target | Limit | Run 010 (1.2) | Run 009 (1.1) |
| --- | --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +21.9 ps | +32.9 ps |
| Setup, shift, SS | >= 0 ps | +86.5 ps (a crossing held to one core period) | +417.7 ps |
| Hold, func and shift, FF | >= 0 ps | +6.7 ps | +6.4 ps |
| Core clock skew, flops and macro clock pins | <= 80 ps | 70 ps (estimate at macro pins) | 68 ps |
| Core insertion delay | <= 350 ps | 341 ps | 341 ps |
| Hold buffers | < 10% of cell area | 3.0% | 7.3% |
| SLVT share | <= 32% of cells | 15.0% | 17.4% |
| Static IR drop per rail | <= 3% | 2.33% VDD, 2.38% VSS (estimate) | 2.33%, 2.38% |
| Power on the sustained workload (not a target) | | 170.31 mW (estimate) | 171.22 mW |
| Scan chain lengths | within 5% | 893 to 894 flops (0.1%) | 893 to 894 |
| Die area, outline frozen at RTL freeze | <= 35,720 um2 | 35,720 um2 (375.84 x 95.04 um) | 35,720 um2 |
| Standard cells at synthesis (sign-off's count) | planned about 50,000 | 45,522 | 44,448 (revision 2), 44,610 (base) |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | 32 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 (64 x 8 = 512 in the 8-multiplier bench) | 512 |
| Multipliers | 8 to 16 | 16 | 16 |

The recovery targets of release 1.2, against release 1.1 on the same
workload and at the same corner (sign-off's power check, TT):

| Figure | Target | Run 010 (1.2) | Run 009 (1.1) |
| --- | --- | --- | --- |
| Standard-cell power (all but the 22 macros, clock network included) | at least 15% lower: 7.155 mW or less | 7.499 mW, 10.9% lower: **missed** | 8.418 mW |
| Standard-cell leakage | at least 40% lower: 0.156 mW or less | 0.2136 mW, 17.7% lower: **missed** | 0.2596 mW |
| Area of hold cells (holdN cells and every delay cell) | 334 um2 or less | 270.1 um2, 4,002 cells (60% less) | 667.3 um2, 8,225 cells |
| Core insertion delay, SS | 330 ps or less | 341 ps: **missed** | 341 ps |
| Core skew, flops and macro clock pins, SS | 70 ps or less | 70 ps | 68 ps |
| Setup, func, SS with OCV | +20 ps or more | +21.9 ps | +32.9 ps |
| Hold, func and shift, FF | +5 ps or more | +6.7 ps | +6.4 ps |
| Every target of the specification, the outline goal and the throughput goals | met | met (table above) | met |

The sign-off command judges the timing, IR drop, outline and throughput rows;
the project's own checks (`make checks`) judge skew, insertion delay, hold
buffers, SLVT and chains, and `make power-classes` splits sign-off's power
report by class. The locked cell figure of the specification is 100,000, a
ceiling at twice the plan, and sign-off's size check allows 1.5 times that.

## Status

Run 010 gave SIGNOFF PASS for the block (`vpu`: 28 checks passed; `frozen`,
`antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable) with
the lock compared, and SIGNOFF PARTIAL for the change with the three checks
that it is judged by (`lock`, `frozen`, `equiv`) passed. Every own check
passed on both layouts, the views passed `make handoff-compare`, and the
abstract passed `make handoff-lef-compare` against release 1.1's.
The release run of the sign-off command on run 010's build
(`signoff run signoff/vpu.toml --release`, with the recorded figures of
runs/signoff.csv) gave SIGNOFF PASS with 29 checks passed, `record`
included.

Three recovery targets of release 1.2 are missed. Each is given with its
best figure, what limits it, and the attempts made (runs/010-release-1.2.rst
gives the trials):

- Standard-cell power, 7.499 mW against 7.155 mW (-10.9% of -15%). Best
  figure: 7.12 mW (-15.5%) at sign-off's power check on trial t5, whose
  layout failed sign-off's slew check and had 355.9 ps of insertion delay.
  Limit: the clock network draws 3.57 mW, 48% of the standard-cell power and
  no less than release 1.1's 3.50 mW. Its 1,146 tree buffers, with the clock
  nets that they drive, draw 3.36 mW, as release 1.1's 949 did (3.37 mW):
  the new gates took power off the registers, whose clock pins the report
  counts inside them, but not off the tree, and the copies of spread gates
  and the macros' feeders added buffers. Attempts: clock gates in the RTL
  on 691 more registers (registers 3.16 to 2.25 mW); BUFx6f macro clock
  buffers in place of BUFx16f (0.25 mW of internal power less); macros taken
  off the padding nets, with feeders and copies of spread gates (t5 to t7),
  which shortened the trees but added copies.
- Standard-cell leakage, 0.214 mW against 0.156 mW (-17.7% of -40%). Best
  figure: 0.138 mW (-47%) on trial t2, with setup at +5.3 ps and 355 ps of
  insertion delay. Limit: the clock network is SLVT and leaks 0.082 mW,
  38% of the whole; the threshold stage keeps 24 ps of setup margin for the
  +20 ps target, so 6,183 SLVT and 10,215 LVT logic cells stay. Attempts:
  the threshold stage by slack after routing (t2, then with the margin that
  the setup target needs); RVT delay cells for hold (hold cells 0.0106 to
  0.0018 mW); LVT clock cells (t25: 0.07 mW less leakage, but 384 ps of
  insertion delay, over the specification's 350 ps).
- Core insertion delay, 341 ps against 330 ps. Best figure: 328.5 ps on
  trial t24 with its pins placed afresh. Limit: with release 1.1's pins,
  which release 1.2 must keep, the same scripts gave 341.6 ps (t26).
  Attempts: copies of spread clock gates (t6, placed tree 295 to 261 ps); a
  repeater halfway along the trunk's east wire (t23); clock gates held in
  place after the tree (t24). No fourth attempt was made with release 1.1's
  pins.

Open, each with its reason:

- Mutants. The default draw catches 28 of 30 and 19 of 20 (bars 26 and 14),
  and the draws of seeds 2 and 3 29 and 30 of 30, 19 and 18 of 20. The
  survivors for which no test at the ports was found are a fetch flag's reset
  that every reset cycle after the first also clears
  (`rtl/fetch_thread.sv:171`), a thread-state clock-gate enable stuck open
  where every change of that state already opens it (`issue_thread.sv:80`),
  a fetch head flag that ignores `run` where issue ANDs it with `run`
  (`fetch_thread.sv:235`), a staging write that also writes word 7, which the
  committing write reloads (`ahb_if.sv:237`), a core-reset flag whose only
  effect is ERROR instead of OKAY for a launch in a window of two `hclk`
  cycles, where the interface allows either (`cdc.sv:233`), and a schedule
  clock-gate enable stuck open (`issue_thread.sv:308`), which costs power
  only. Two more, in logic that release 1.2 did not change, were drawn for
  the first time and are uncaught too: a refill index inverted in a fetch
  hit test (`fetch_thread.sv:101`) and a line-valid bit stuck at 1 in a fetch
  head test (`fetch_thread.sv:203`); no test shows them yet.
- Mutants of the AHB interface. Thirteen draws on `ahb_if` alone had left 62
  survivors in its older logic; the run `ahb_races` catches 39 of them. Of
  the other 23, none changes what the ports show within what the interface
  allows (runs/010-release-1.2.rst lists each with its reason), and one, an
  `ahb_hready` term of the staging write, would show only to a master that
  changes `HWDATA` in the cycle that `hresetn` falls, which the locked bench's
  master does not. `ahb_races` is an extra bench run, since the design file
  already holds the twelve runs that sign-off takes there: it counts for the
  mutants and coverage, and not at a release.
- The metal-only change stays a tested stage on a base of revision 1, built
  by the block's own scripts but not released. Sign-off judges that change
  by its `lock`, `frozen` and `equiv` checks only: its base misses setup at
  the flow's final report (-32.8 ps in a first build), and it is not timed,
  powered or checked by the decks. Release 1.1's base and change are signed
  off at their release commit.
- The equivalence checker proves the change's routed netlist after folding
  the layout's 52 copies of clock gates into their gates, each copy's inputs
  traced back to its gate's first; sign-off's own `equiv` check takes the
  block's netlist with its copies as they are.
- Every figure that involves an SRAM macro is an estimate. The kit gives the
  macros one typical view for every corner and abstract power, and their
  Liberty has no internal clock latency, so skew and insertion delay stop at
  the macro clock pins. Sign-off adds the specification's macro power to each
  macro's own Liberty power in the IR drop, and the power classes count the
  macros apart from the standard cells.
- The power figures are those of sign-off's power check at the typical
  corner on the bench's sustained workload, without cell delays, so glitch
  power is left out. The registers' clock pins are inside the registers'
  internal power, which the report does not split.
- The 8-cycle bound on butterfly results is measured at the ports on probe
  bundles (QUANT, a pass-2 row right after pass 1), at 16 and at 8
  multipliers; other butterfly bundles are checked through their data and the
  register interlock.
- One fetch test bounds a loop's cycle count by this RTL's own figure (191
  cycles for 32 passes), since the specification gives the cost of a refetch
  only as a few cycles.
- Setup repair after the tree runs in the same call that mends hold with
  the RVT delay cells, and takes some of them as buffers: 969 HB1 cells
  serve as buffers in the release layout (the worst `shift` path, a
  crossing held to one core period, passes four). The own hold check counts
  every delay cell, these included, as a hold cell.
- The clock trunk has the default width: the kit's width table has no double
  width on M6 and M7.
- The kit's DRC deck runs on a sample of the die's windows only, so part of
  the die was never checked. Markers in rules that stock blocks also break
  are not judged.
- The timing models leave out the crossings between `hclk` and `clk`, and
  carry no derate on their output arcs (the SoC derates the instance by 5%;
  integration notes, "Views against the block").

## Hand-off

`make handoff` writes the views of the block into build/flow/handoff/: GDS,
netlist, the abstract LEF, a Liberty timing model at the slow, typical and
fast corner, each written in a session of its own, one SPEF (the kit has one
set of RC rules), flat SDC for `func` and `shift`, and a clock report with
insertion delay and skew per macro group at each corner.
`make handoff-compare` checks the models and the LEF against the routed
block, and `make handoff-lef-compare LEF_BASELINE=...` holds the abstract to
an earlier release's. doc/integration.rst lists each view, gives the pins,
power, clocks, resets, scan protocol and the comparison, and what changed
for the SoC since release 1.1.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants), the bench at revision 1, the whole bench again at 8 multipliers
(`make bench8`), the flow through global placement with its spare cells and
its checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, the equivalence proof of that netlist against the
RTL, the early sign-off run on the placed DEF, the floorplan and scan
settings check, the bad inputs of the power classes, and the metal-only
change: its base of revision 1 routed, the patch written again and compared
with `eco/patch.tcl`, the change routed, proved against the RTL and held to
its base by sign-off's `frozen` check (`make eco-change`). It took 38 minutes
from a clean clone of the release commit, with run 010 sharing the machine,
and 41 minutes alone on that machine for a later commit, against the
20 minutes that CI aims at (runs/ci-landing-checks.rst).

`make signoff` rebuilds the block (build/flow), the change's base at
revision 1 (build/eco-base) and the change (build/eco) from a clean checkout
to GDS, signs off the block (`signoff/vpu.toml`), holds the change to its
base and proves it (`signoff/vpu_eco.toml`, checks `lock`, `frozen` and
`equiv`), runs the project's own checks on both layouts, builds the hand-off
views and their comparison with the block, and splits the power by class.
`make signoff SIGNOFF_FLAGS=--release` adds the release bars. Other targets:
`make synth`, `make place`, `make final`, `make eco-change`,
`make eco-patch-refresh` (take a new patch in after the layout scripts or the
RTL moved), `make record-paths`, `make picture-floorplan`. `build/` is a
scratch folder. The layout runs on six threads whatever `NUM_CORES` says,
since its results repeat exactly only at one count. Release 1.1 is built from
its release commit, as runs/README.rst says.

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys with read_slang, OpenSTA
and KLayout, plus the tools listed in `tools/README.rst`, which also says
which tool runs each step.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and the simulation models of the macros (locked) |
| `model/` | Python reference model, microcode assembler and the generator of `tests/cases/` |
| `constraints/` | SDC by clock and interface: `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | floorplan, power grid, scan, spare cells, clock tree, routing, threshold stage, the metal-only change, hand-off and picture scripts |
| `eco/` | the committed patch of the metal-only change, generated by `scripts/eco_spares.py` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the block and of the change, their shared part, and the specification's locked limits |
| `scripts/` | the project's own checks, the power classes, the power sources, the hand-off comparisons and the metal-only change's cone and spare scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
