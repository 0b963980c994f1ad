# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of 45,189 standard cells at synthesis
and 22 SRAM macros. It has two layouts of the same RTL. The 4:1 strip
(release 1.3, unchanged in release 1.4) is built for the core clock at
800 ps at SS, 0.63 V, 100 C, and signed off both at 800 ps and at the
1.125 GHz (889 ps) of the specification. The 2:1 derivative (release 1.4)
serves a 2:1 floorplan slot and is built and signed off at 889 ps.

![Floorplan of the routed strip, run 011](doc/images/vpu_floorplan.png)

*The strip, run 011, 375.84 x 95.04 um: placed cells coloured by zone (A to
E, west to east), macros outlined, routing left out, and a white cross at the
centre of each of the 34 spare-cell clusters. The firmware memory sits in
zone B, the sixteen bank macros along both edges of zone C, the scaling
memory on the south edge of zone D and the four local-store memories in zone
E, below the `pix_` pins (north) and above the `res_` pins (south). AHB,
clocks, resets and scan enter on the west edge.*

![Floorplan of the routed 2:1 derivative, run 013](doc/images/vpu-2to1_floorplan.png)

*The 2:1 derivative, run 013, 265.248 x 133.920 um, drawn the same way: the
strip's zones in the same order, each a column of the full height.*

## Targets

Release 1.4 is commit `6b1939a`. Its strip is
release 1.3's layout (`d8487de`, run 011): the strip's routed DEF and
netlist, the change's base and the metal-only patch, rebuilt from the 1.4
scripts, are byte for byte release 1.3's (runs/013-derivative-2to1.rst), so
the strip's figures are run 011's, from `make signoff` on a clean checkout of
d8487de, which signs off the one layout with `signoff/vpu.toml` (889 ps) and
`signoff/vpu-1g25.toml` (800 ps). The derivative's figures are run 013's,
a sign-off run of `signoff/vpu-2to1.toml` on its layout built from the 1.4
scripts.

| Target | Limit | Strip at 800 ps, run 011 | Strip at 889 ps, run 011 | 2:1 derivative at 889 ps, run 013 |
| --- | --- | --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +22.1 ps | +111.1 ps | +30.3 ps |
| Setup, shift, SS (a crossing held to one core period) | >= 0 ps | +110.2 ps | +199.2 ps | +349.4 ps |
| Hold, func and shift, FF (+5 ps aimed for) | >= 0 ps | +7.1 ps | +7.1 ps | +4.99 ps (just short of the aim) |
| Core clock skew, flops and macro clock pins | <= 80 ps | 64 ps (estimate at macro pins) | the same layout | 40 ps (estimate at macro pins) |
| Core insertion delay | <= 350 ps | 336 ps | the same layout | 272 ps |
| Port registers from the clock's mean arrival, every corner | <= 44.5 ps | 21.2 ps (`res_`, FF) | the same layout | 9.0 ps (`res_`, FF) |
| Hold buffers | < 10% of cell area | 1.7% (156.9 um2) | the same layout | 0.9% (78.8 um2) |
| SLVT share | <= 32% of cells | 20.2% | the same layout | 9.4% |
| Static IR drop per rail | <= 3% | 2.45% VDD, 2.51% VSS (estimate) | 2.33% VDD, 2.38% VSS (estimate) | 2.10% VDD, 1.95% VSS (estimate) |
| Power on the sustained workload (not a target) | | 184.29 mW (estimate) | 170.67 mW (estimate) | 169.71 mW (estimate) |
| Scan chain lengths | within 5% | 901 to 902 flops (0.1%) | the same layout | 901 to 902 flops (0.1%) |
| Starting utilization (own check at the floorplan) | 52% | 52.6% | the same | 52.5% |
| Die area | <= 35,720 um2 | 35,720 um2 (375.84 x 95.04 um) | the same | 35,522 um2 (265.248 x 133.920 um) |
| Die aspect, width over height | 4:1 strip; 1.9 to 2.1 for the derivative | 3.95 | the same | 1.98 |
| Pins, edges and layers | `pix_` north, `res_` south, the rest west; M5 north and south, M4 west | release 1.1's pins, equal to release 1.2's abstract (`make handoff-lef-compare`) | the same | placed by the flow from its plan; abstract and DEF agree pin for pin (`make handoff-compare`) |
| Standard cells at synthesis (sign-off's count) | planned about 50,000 | 45,189 | the same | 45,459 (synthesized at 889 ps) |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | 32 | 32 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 (64 x 8 in the 8-multiplier bench) | the same | 32 x 16 = 512 |
| Butterfly result to bank | at most 8 cycles | 6 at 16 multipliers, 8 at 8 (bench) | the same | the same RTL and bench |
| Delay cells | for hold only | 2,284 cells inserted by hold repair (1,948 of them delay cells) and 76 port and repair buffers that hold repair resized into delay cells; setup and slew repair take none | the same layout | 1,231 cells inserted by hold repair and 75 port and repair buffers that hold repair resized into delay cells |

The sign-off command judges the timing, IR drop, outline and throughput rows;
the project's own checks (`make checks`) judge skew, insertion delay, hold
buffers, SLVT and chains, and `make power-classes` splits sign-off's power
report by class. The locked cell figure of the specification is the plan's
50,000 cells, and sign-off's size check allows 1.5 times that, 75,000.
Power at 800 ps is reported against release 1.2 by class in
runs/011-release-1.3.rst; it is not a target.

Release 1.2's recovery targets (standard-cell power and leakage against
release 1.1, hold-cell area, insertion delay and skew) and the three that
it missed stay recorded in runs/010-release-1.2.rst.

## Status

Run 013 gave SIGNOFF PASS for the 2:1 derivative under `vpu-2to1`, 28
checks passed with `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and
`record` not applicable, with the lock compared, and recorded its figures in
runs/signoff.csv. Every own check passed on its layout, and its views passed
`make handoff-compare`. Release 1.4 is commit `6b1939a`. `make signoff
NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release` on a clean clone of it,
with an empty HOME and the lock beside the checkout, gave SIGNOFF PASS under
`vpu`, `vpu-1g25` and `vpu-2to1`, 29 checks passed in each with the lock
compared and the recorded figures matched (`record`), SIGNOFF PARTIAL for the
change with its three checks passed, every own check passed on the strip,
the derivative and the change, and the views of both layouts passed
`make handoff-compare` (2 h 38 min, run 013). The rebuilt strip's DEF equals
release 1.3's and the rebuilt derivative's equals run 013's, so release 1.4
has passed the release bars under all three configurations.

Run 011 gave SIGNOFF PASS for the block under `vpu` (889 ps) and under
`vpu-1g25` (800 ps), 28 checks passed in each with `frozen`, `antenna`,
`rebuilt`, `levels`, `faults` and `record` not applicable, with the lock
compared, and SIGNOFF PARTIAL for the change with
the three checks that it is judged by (`lock`, `frozen`, `equiv`) passed.
Every own check passed on both layouts, the views passed
`make handoff-compare`, and the abstract passed `make handoff-lef-compare`
against release 1.2's. On the same build, with the figures that run 011
recorded in runs/signoff.csv, `signoff run --release` gave SIGNOFF PASS under
`vpu` and under `vpu-1g25` (29 checks passed in each, `record` included), so
release 1.3 has passed the release bars at both grades.

The speed grade's figures by class, the causes of the paths that missed at
800 ps and the trials that did and did not work are in
runs/011-release-1.3.rst. Release 1.2's layout, timed at 800 ps, missed setup
by 67.1 ps at 2,359 endpoints; release 1.3 meets it with +22.1 ps and every
path class positive.

Open, each with its reason:

- Mutants. On release 1.3's RTL the default draw catches 29 of 30 and 19 of
  20 (bars 26 and 14), and the draws of seeds 2 and 3 catch 29 and 30 of 30,
  19 and 19 of 20, seed 3 with the run `fetch_lines` (runs/012-fetch-lines.rst).
  The survivors, for which no test at the ports was found, are a schedule
  clock-gate enable stuck open (`issue_thread.sv:308`) and a thread-state
  clock-gate enable stuck open where every change of that state already opens
  it (`issue_thread.sv:80`), which cost power only, a fetch flag's reset that
  every reset cycle after the first also clears (`fetch_thread.sv:171`), a
  staging write that also writes word 7, which the committing write reloads
  (`ahb_if.sv:237`), and a core-reset flag whose only effect is ERROR instead
  of OKAY for a launch in a window of two `hclk` cycles, where the interface
  allows either (`cdc.sv:233`). Draws on release 1.2's RTL had also left a
  fetch head flag that ignores `run` where issue ANDs it with `run`
  (`fetch_thread.sv:244` now) and a refill index inverted in a fetch hit test
  (`fetch_thread.sv:101`). By our reading of the RTL, the second changes only
  when a line is asked for (a prefetch held back until the thread crosses
  into the line, or a held line asked for again), never which bundle issues,
  so only a cycle count could show it, and the interface leaves a refetch's
  cycles free. `fetch_lines` runs against it in release 1.2's mutant build
  and does not catch it.
- Mutants of the AHB interface. Thirteen draws on `ahb_if` alone had left 62
  survivors in its older logic; the run `ahb_races` catches 39 of them. Of
  the other 23, none changes what the ports show within what the interface
  allows (runs/010-release-1.2.rst lists each with its reason), and one, an
  `ahb_hready` term of the staging write, would show only to a master that
  changes `HWDATA` in the cycle that `hresetn` falls, which the locked bench's
  master does not. `ahb_races` and `fetch_lines` are extra bench runs, since
  the design file already holds the twelve runs that sign-off takes there:
  they count for the mutants and coverage, and not at a release.
- The metal-only change stays a tested stage on a base of revision 1, built
  by the block's own scripts but not released. Sign-off judges that change
  by its `lock`, `frozen` and `equiv` checks only: it is not timed, powered
  or checked by the decks. Release 1.1's base and change are signed
  off at their release commit.
- The equivalence checker proves the change's routed netlist after folding
  the layout's copies of clock gates into their gates, each copy's inputs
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
- Hold repair also turns port buffers into delay cells where a port's
  minimum path is short: 75 of the release layout's port buffers
  are HB cells (the `rst_n` input buffer among them). They serve hold only;
  setup and slew repair no longer take delay cells.
- The clock trunk has the default width: the kit's width table has no double
  width on M6 and M7.
- The kit's DRC deck runs on a sample of the die's windows only, 76 of 380 a
  draw, so part of the die was never checked. On release 1.3's layout the
  default draw and the draws of seeds 2, 3 and 4 passed; they overlap, and
  cover about 180 of the 380 windows, counted by the centres of their cut-outs
  (runs/011-release-1.3.rst). Markers in rules that stock blocks also break
  are not judged.
- The derivative's plan leaves its 12 um zone A without `thread_ctl` cells
  once placed, so that unit's spare cluster there stands along the zone; the
  hold passes of the threshold stage, written for its first layout, have
  not yet been seen to act; its firmware and scaling memories' clock pins
  stand 6 and 8 ps ahead of their flops against a 20 ps target; and only
  the default DRC draw was run on it. Timed at 800 ps as information, it
  misses setup by 58.7 ps (runs/013-derivative-2to1.rst).
- The timing models leave out the crossings between `hclk` and `clk`, and
  carry no derate on their output arcs (the SoC derates the instance by 5%;
  integration notes, "Views against the block").


## Hand-off

`make handoff` writes the views of the strip into build/flow/handoff/, and
those of the 2:1 derivative, the same files for 889 ps, into
build/vpu-2to1/handoff/: GDS,
netlist, the abstract LEF, a Liberty timing model at the slow, typical and
fast corner, each written in a session of its own, one SPEF (the kit has one
set of RC rules), flat SDC for `func` and `shift`, and a clock report with
insertion delay and skew per macro group at each corner. The views are
written for the core clock at 800 ps; the models' port arcs do not depend on
the period, so an SoC at 1.125 GHz times the same models with its own clock.
`make handoff-compare` checks the models and the LEF against each routed
block, and `make handoff-lef-compare LEF_BASELINE=...` holds the abstract to
an earlier release's. doc/integration.rst lists each view, gives the pins,
power, clocks, resets, scan protocol and the comparison, which release
serves which clock, and what changed for the SoC since releases 1.1 and
1.2.

## Building and testing

The test command, which `.ci/run` calls, is

    make -j 3 --output-sync=target NUM_CORES=4 ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants) under both configurations, `signoff/vpu.toml` (889 ps) and
`signoff/vpu-1g25.toml` (800 ps), the bench at revision 1, the whole bench again at 8 multipliers
(`make bench8`), the flow through global placement with its spare cells and
its checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, the equivalence proof of that netlist against the
RTL, the early sign-off run on the placed DEF under both configurations,
the floorplan and scan settings check, the bad inputs of the power classes
and of the path classes, and the metal-only
change: its base of revision 1 routed, the patch written again and compared
with `eco/patch.tcl`, the change routed, proved against the RTL and held to
its base by sign-off's `frozen` check (`make eco-change`), and for the 2:1
derivative its lock, its flow through global placement with the same checks
and equivalence proof, its early run, the check that its committed outline
is the computed one, and the bad inputs of the outline script and of the
plan (`make ci-2to1`), three targets at a time. The derivative's design,
bench, coverage and mutant groups would repeat the strip's, since both take
the same RTL and bench, and run once. A clean clone of 6b1939a with an empty
HOME passed in 23 min 29 s while the release build ran its layouts beside
it, against the 20 minutes that CI aims at; the metal-only change, which
builds a whole layout of revision 1 before its patch, is the longest chain
(runs/ci-landing-checks.rst).

`make signoff` rebuilds the strip (build/flow), the 2:1 derivative
(build/vpu-2to1), the change's base at revision 1 (build/eco-base) and the
change (build/eco) from a clean checkout to GDS, signs off the strip at both
grades (`signoff/vpu.toml` at 889 ps and
`signoff/vpu-1g25.toml` at 800 ps, side by side on the same build), holds the
change to its base and proves it (`signoff/vpu_eco.toml`, checks `lock`,
`frozen` and `equiv`), runs the project's own checks on both layouts, builds
the hand-off views and their comparison with the block, splits the power by
class and sorts the setup endpoints of both grades into path classes
(`make path-classes`, scripts/path_classes.py), and then does the same for
the derivative under `signoff/vpu-2to1.toml`. The constraints take the core
period from `VPU_CLK_PERIOD`, which the Makefile sets to 800 ps for the
strip and 889 ps for the derivative, and each sign-off configuration sets
for its own runs. `make LAYOUT=vpu-2to1 TARGET` runs any layout target on
the derivative; each layout reads its plan in flow/plan/ and its frozen
outline in flow/.
`make signoff SIGNOFF_FLAGS=--release` adds the release bars. Other targets:
`make synth`, `make place`, `make final`, `make eco-change`,
`make eco-patch-refresh` (take a new patch in after the layout scripts or the
RTL moved), `make record-paths`, `make picture-floorplan`, `make grt` and
`make placed-classes` (judge a floorplan at global route or placement). `build/` is a
scratch folder. The layout runs on six threads whatever `NUM_CORES` says,
since its results repeat exactly only at one count. Releases 1.1 to 1.3 are
built from their release commits without the locked files beside the
checkout, as runs/README.rst says.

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
| `flow/` | floorplan, power grid, scan, spare cells, clock tree, routing, threshold stage, the metal-only change, hand-off and picture scripts; `flow/plan/` holds each layout's plan |
| `eco/` | the committed patch of the metal-only change, generated by `scripts/eco_spares.py` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the strip at both grades, of the 2:1 derivative and of the change, their shared part, each layout's power sources, and the specification's locked limits |
| `scripts/` | the project's own checks, the power classes, the power sources, the hand-off comparisons and the metal-only change's cone and spare scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
