# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of 46,540 standard cells at synthesis
and 22 SRAM macros. It has two layouts of the same RTL. The 4:1 strip is
built for the core clock at 800 ps at SS, 0.63 V, 100 C, and signed off both
at 800 ps and at the 1.125 GHz (889 ps) of the specification. The 2:1
derivative serves a 2:1 floorplan slot and is built and signed off at
889 ps. Release 1.6 lays out both again with the function of revision 3.

![Floorplan of the routed strip, run 015](doc/images/vpu_floorplan.png)

*The strip, run 015, 375.84 x 95.04 um: placed cells coloured by zone (A to
E, west to east), macros outlined, routing left out, and a white cross at the
centre of each of the 34 spare-cell clusters. The firmware memory sits in
zone B, the sixteen bank macros along both edges of zone C, the scaling
memory on the south edge of zone D and the four local-store memories in zone
E, below the `pix_` pins (north) and above the `res_` pins (south). AHB,
clocks, resets and scan enter on the west edge.*

![Floorplan of the routed 2:1 derivative, run 015](doc/images/vpu-2to1_floorplan.png)

*The 2:1 derivative, run 015, 265.248 x 133.920 um, drawn the same way: the
strip's zones in the same order, each a column of the full height.*

## Targets

The figures are run 015's, from a clean clone with the lock beside it (see
Status): sign-off of the strip with `signoff/vpu.toml` (889 ps) and
`signoff/vpu-1g25.toml` (800 ps), and of the derivative with
`signoff/vpu-2to1.toml`.

| Target | Limit | Strip at 800 ps | Strip at 889 ps | 2:1 derivative at 889 ps |
| --- | --- | --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +24.7 ps | +113.7 ps | +30.9 ps |
| Setup, shift, SS (a crossing held to one core period) | >= 0 ps | +255.5 ps | +344.5 ps | +376.2 ps |
| Hold, func and shift, FF (+5 ps aimed for) | >= 0 ps | +5.4 ps | +5.4 ps | +7.8 ps |
| Core clock skew, flops and macro clock pins | <= 80 ps | 48 ps (estimate at macro pins) | the same layout | 48 ps (estimate at macro pins) |
| Core insertion delay | <= 350 ps | 332 ps | the same layout | 284 ps |
| Port registers from the clock's mean arrival, every corner | <= 40 ps at 800 ps, 44.5 ps at 889 ps | 23.4 ps (`clk`, SS) | the same layout | 10.8 ps (`clk`, SS) |
| Hold buffers | < 10% of cell area | 2.5% (236.0 um2) | the same layout | 0.9% (79.3 um2) |
| SLVT share | <= 32% of cells | 19.4% | the same layout | 8.9% |
| Static IR drop per rail | <= 3% | 2.44% VDD, 2.50% VSS (estimate) | 2.32% VDD, 2.38% VSS (estimate) | 2.10% VDD, 1.95% VSS (estimate) |
| Power on the sustained workload (not a target) | | 184.53 mW (estimate) | 170.89 mW (estimate) | 169.81 mW (estimate) |
| Scan chain lengths | within 5% | 906 flops each (0.0%) | the same layout | 906 flops each (0.0%) |
| Starting utilization (own check at the floorplan) | 52% | 53.2% | the same | 53.1% |
| Die area | <= 35,720 um2 | 35,720 um2 (375.84 x 95.04 um) | the same | 35,522 um2 (265.248 x 133.920 um) |
| Die aspect, width over height | 4:1 strip; 1.9 to 2.1 for the derivative | 3.95 | the same | 1.98 |
| Pins, edges and layers | `pix_` north, `res_` south, the rest west; M5 north and south, M4 west | release 1.1's pins; abstract and DEF agree pin for pin (`make handoff-compare`) | the same | release 1.4's pins, from its layout (`flow/pin_places-vpu-2to1.tcl`); abstract and DEF agree pin for pin |
| Standard cells at synthesis (sign-off's count) | about 50,000 planned; at most 75,000 | 46,540 | the same | 47,596 (synthesized at 889 ps) |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | 32 | 32 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 (64 x 8 in the 8-multiplier bench) | the same | 32 x 16 = 512 |
| Butterfly result to bank | at most 8 cycles | 6 at 16 multipliers, 8 at 8 (bench) | the same | the same RTL and bench |
| Delay cells | for hold only | 3,247 hold cells and 42 other delay cells (own check) | the same layout | 1,225 hold cells and 98 other delay cells (own check) |

The sign-off command judges the timing, IR drop, outline and throughput rows;
the project's own checks (`make checks`) judge skew, insertion delay, hold
buffers, SLVT and chains, and `make power-classes` splits sign-off's power
report by class. The locked cell figure of the specification is the plan's
50,000 cells, and sign-off's size check allows 1.5 times that, 75,000.

Earlier releases' figures stay in their run records: release 1.4's
derivative in runs/013-derivative-2to1.rst, the strip of releases 1.3 and
1.4 in runs/011-release-1.3.rst, and release 1.2's recovery targets in
runs/010-release-1.2.rst.

## Status

Run 015 gave SIGNOFF PASS under `vpu`, `vpu-1g25` and `vpu-2to1`, 28
checks passed in each with `frozen`, `antenna`, `rebuilt`, `levels`,
`faults` and `record` not applicable, with the lock compared, and recorded
the figures in runs/signoff.csv. It ran on a clean clone of ae80e15 with the
lock beside it: both layouts were built from the RTL by `make synth final
power-sources` and `make LAYOUT=vpu-2to1 ... synth final power-sources`, and
`make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` then found
them current and exited 0. Every own check passed on both layouts, and the
views of both passed `make handoff-compare`. The release run, `make signoff
NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release` on a clean clone of
ffa2b2e with an empty HOME and the lock beside it, rebuilt both layouts from
the RTL, byte for byte the same DEF, and exited 0 after about 75 minutes:
SIGNOFF PASS under all three configurations with the release bars, 29
checks passed in each (`record` compared with runs/signoff.csv), with every
own check and both layouts' views passing. Later commits change only
documents and records.

Release 1.6 (runs/015-release-1.6.rst) lays out revision 3 again with a
fetch in which a thread that waits at the last bundle of a line loses no
issue cycle once it runs straight again, whatever the other threads fetch;
`ID` reads 0x56505503 as in release 1.5. Release 1.5 (runs/014-release-1.5.rst, commit `d4e08e7`) made the
transform's butterfly sums exact and the straight-line fetch free of lost
cycles. Release 1.4 is commit `6b1939a` (runs/013-derivative-2to1.rst),
whose release run passed the release bars under all three configurations.

Open, each with its reason:

- Mutants. On this RTL the default draw catches 29 of 30 and 19 of 20 (bars
  26 and 14). The survivors, for which no test at the ports was found, are a
  schedule clock-gate enable stuck open (`issue_thread.sv:308`), which costs
  power only, and a fetch flag's reset that every reset cycle after the first
  also clears (`fetch_thread.sv:201`). Draws of other seeds were last run on
  release 1.3's RTL (runs/012-fetch-lines.rst), and their survivors are
  listed there.
- Mutants of the AHB interface. Thirteen draws on `ahb_if` alone had left 62
  survivors in its older logic; the run `ahb_races` catches 39 of them. Of
  the other 23, none changes what the ports show within what the interface
  allows (runs/010-release-1.2.rst lists each with its reason), and one, an
  `ahb_hready` term of the staging write, would show only to a master that
  changes `HWDATA` in the cycle that `hresetn` falls, which the locked bench's
  master does not. `ahb_races`, `fetch_lines`, `fetch_straight`,
  `fetch_wait` and `transform_range` are extra bench runs, since the design
  file already holds the twelve runs that sign-off takes there: they count
  for the mutants and coverage, and not at a release.
- The transform's pass-2 saturation can never act: with 16-bit inputs the
  largest pass-2 sum rounds to exactly 32767. It stands because the
  interface gives both passes the same rule.
- The metal-only change from revision 1, which release 1.1 was made with,
  no longer applies to the released layouts. Its scripts, the patch
  `eco/patch.tcl`, `signoff/vpu_eco.toml` and the make targets `eco-change`,
  `ci-eco`, `bench-revision1`, `signoff-run-eco` and `checks-eco` stay in the
  tree, outside `make signoff` and CI, and run at release 1.4's commit
  `6b1939a`.
- The equivalence checker proves a routed netlist after folding the layout's
  copies of clock gates into their gates, each copy's inputs traced back to
  its gate's first; sign-off's own `equiv` check takes the block's netlist
  with its copies as they are.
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
- One fetch test (`fetch_lines`) bounds a loop's cycle count by the RTL's own
  figure (191 cycles for 32 passes) rather than by the interface's refetch
  bound, which `fetch_straight` checks.
- Hold repair also turns port buffers into delay cells where a port's
  minimum path is short. They serve hold only.
- The kit's DRC deck runs on a sample of the die's windows only, 76 of 380 a
  draw, so part of the die was never checked. Run 015 ran the default draw
  on each layout. On release 1.3's layout the default draw and the draws of
  seeds 2, 3 and 4 passed (runs/011-release-1.3.rst). Markers in rules that
  stock blocks also break are not judged.
- The derivative's plan leaves its 12 um zone A without `thread_ctl` cells
  once placed, so that unit's spare cluster there stands along the zone. Its
  firmware memory's clock pin stands 2.1 ps ahead of its flops and its
  scaling memory's 1.0 ps behind them at SS in run 015, against the 20 ps
  aimed for, and it was not timed at 800 ps.
- The strip's firmware and scaling memories' clock pins stand 13.6 and
  14.6 ps ahead of their flops at SS in run 015, against the 20 ps aimed
  for.
- In the strip's views the scan inputs' hold reads -2.6 ps at the fast
  corner (`scan_in[9]`, model and block alike), against the register that
  the hand-off comparison takes as the fast port reference; sign-off reads
  +5.4 ps for the same path against its own. The integration notes give the
  margin that the SoC's scan driver must keep.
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
serves which clock, and what changed for the SoC since releases 1.1, 1.2,
1.4 and 1.5.

## Building and testing

The test command, which `.ci/run` calls, is

    make -j 3 --output-sync=target NUM_CORES=4 ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants) under both configurations, `signoff/vpu.toml` (889 ps) and
`signoff/vpu-1g25.toml` (800 ps), the design file's bench runs again at 8
multipliers (`make bench8`), the flow through global placement with its
spare cells and its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, the equivalence proof
of that netlist against the RTL, the early sign-off run on the placed DEF
under both configurations, the floorplan and scan settings check, the bad
inputs of the power classes and of the path classes, and for the 2:1
derivative its lock, its flow through global placement with the same checks
and equivalence proof, its early run, the check that its committed outline
is the one computed from the cell table it was frozen from, and the bad
inputs of the outline script and of the plan (`make ci-2to1`), three targets
at a time. The derivative's design, bench, coverage and mutant groups would
repeat the strip's, since both take the same RTL and bench, and run once.
A clean clone of ffa2b2e with an empty HOME passed in 9 min 32 s, at a lower
priority while the release build ran its layouts beside it, against the 20
minutes that CI aims at (runs/ci-landing-checks.rst).

`make signoff` rebuilds the strip (build/flow) and the 2:1 derivative
(build/vpu-2to1) from a clean checkout to GDS, signs off the strip at both
grades (`signoff/vpu.toml` at 889 ps and
`signoff/vpu-1g25.toml` at 800 ps, side by side on the same build), runs the
project's own checks on both layouts, builds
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
`make synth`, `make place`, `make final`, `make record-paths`, `make picture-floorplan`, `make grt` and
`make placed-classes` (judge a floorplan at global route or placement). `build/` is a
scratch folder. The layout runs on six threads whatever `NUM_CORES` says,
since its results repeat exactly only at one count. The bench is built for
revision 3 (`VPU_TB_DEFINES=VPU_REVISION=3 bash tb/run.sh` runs it by hand).
Earlier releases are built from their release commits, releases 1.1 to 1.3
without the locked files beside the checkout, as runs/README.rst says.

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
| `eco/` | the committed patch of release 1.4's metal-only change, generated by `scripts/eco_spares.py` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the strip at both grades, of the 2:1 derivative and of the change, their shared part, each layout's power sources, and the specification's locked limits |
| `scripts/` | the project's own checks, the power classes, the power sources, the hand-off comparisons and the metal-only change's cone and spare scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
