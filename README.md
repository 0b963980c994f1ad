# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of 44,610 standard cells at synthesis and 22
SRAM macros, with its core clock at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. Release 1.1 is a base layout that carries spare cells, with a change
of function made in its metal layers: the `IRQ_STATUS` register and the
metal revision in `ID[7:0]`.

![Floorplan of the routed block, run 009](doc/images/vpu_floorplan.png)

*Run 009, 375.84 x 95.04 um: placed cells coloured by zone (A to E, west to
east), macros outlined, routing left out, and a white cross at the centre of
each of the 34 spare-cell clusters. The firmware memory sits in zone B,
the sixteen bank macros along both edges of zone C, the scaling memory on the
south edge of zone D and the four local-store memories in zone E, below the
`pix_` pins (north) and above the `res_` pins (south). AHB, clocks, resets and
scan enter on the west edge.*

## Targets

Release 1.1 is commit `1888965`, the release commit that runs/README.rst
lists (release 1.0 was `c232027`, run 008). Every figure below comes from run
009: `make signoff` from a clean checkout of that commit, which built and
signed off both layouts (runs/009-release-1.1.rst). The released layout is
the base with its metal-only change; the base alone, at revision 1, gives the
same timing, clock and check figures, since the change touched only paths
with more than 560 ps of slack, and 171.21 mW.

| Target | Limit | Run 009 | Run 008 (1.0) |
| --- | --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +32.9 ps | +28.5 ps |
| Setup, shift, SS | >= 0 ps | +417.7 ps (a crossing held to one core period) | +467.5 ps |
| Hold, func and shift, FF | >= 0 ps | +6.4 ps | +3.7 ps |
| Core clock skew, flops and macro clock pins | <= 80 ps | 68 ps (estimate at macro pins) | 69 ps |
| Core insertion delay | <= 350 ps | 341 ps | 329 ps |
| Hold buffers | < 10% of cell area | 7.3% | 7.3% |
| SLVT share | <= 32% of cells | 17.4% | 18.5% |
| Static IR drop per rail | <= 3% | 2.33% VDD, 2.38% VSS (estimate) | 2.33%, 2.38% |
| Power on the sustained workload (not a target) | | 171.22 mW (estimate) | 171.24 mW |
| Scan chain lengths | within 5% | 893 to 894 flops (0.1%) | 893 to 894 |
| Die area, outline frozen at RTL freeze | <= 35,720 um2 | 35,720 um2 (375.84 x 95.04 um) | 35,720 um2 |
| Standard cells at synthesis | planned about 50,000 | 44,610 (base), 44,448 (revision 2) | 44,610 |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | 32 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 (64 x 8 = 512 in the 8-multiplier bench) | 512 |
| Multipliers | 8 to 16 | 16 | 16 |

The sign-off command judges the timing, IR drop, outline and throughput rows;
the project's own checks (`make checks`, and `make checks-eco` on the changed
layout) judge skew, insertion delay, hold buffers, SLVT and chains. The
locked cell figure of the specification is 100,000, a ceiling at twice the
plan, and sign-off's size check allows 1.5 times that.

The metal-only change, against the base (sign-off's `frozen` check and the
change's own figures):

| Figure | Run 009 |
| --- | --- |
| Cells added, removed, moved, resized | 0, 0, 0, 0 |
| Spares used | 81 of 883 (26 NOR2, 21 inverters, 20 NAND2, 8 AO22, 4 XOR2, 2 AOI21), in zones A and B |
| Pins rewired | 12: `ahb_hrdata[7:0]` and the D pins of `data_valid`, `data_window`, `hreadyout_q`, `hresp_q` |
| Nets rerouted | 161 (159 touched by the patch, 2 neighbours) |
| Layers changed | M1 to M7 and the vias between them; M8, M9 and their vias held |
| Worst path through the new logic | `data_window` to `ahb_hrdata[0]`, +615 ps against the 1.1 ns AHB output budget (SS); hold through the change +22 ps (FF) |
| Run time of the change | about 4 minutes, synthesis included |

## Status

Closed: both layouts are signed off at their targets inside the fixed
outline. Run 009 gives SIGNOFF PASS for the released layout (`vpu`, with
`frozen` among the passed checks) and for the base (`vpu-base`), and every
own check passes on both. The release bars (`signoff run --release`) pass
on both too, 30 checks for the released layout and 29 for the base, record
included. The
hand-off views of the released layout are built and agree with the block. The design is one flat level, so there is no
flat timing across a hierarchy to check.

Open, each with its reason:

- Mutants. Of the default draw and the draws of seeds 2 and 3, five
  survivors remain for which no test at the ports was found, each because
  the mutated signal cannot change what the ports show: a fetch flag's reset
  that every reset cycle after the first also clears
  (`rtl/fetch_thread.sv:149`), a thread-state clock-gate enable stuck open
  where every change of that state already opens it (`issue_thread.sv:80`),
  a fetch head flag that ignores `run` where issue ANDs it with `run`
  (`fetch_thread.sv:206`), a staging write that also writes word 7, which
  the committing write reloads (`ahb_if.sv:237`), and a core-reset flag
  whose only effect is ERROR instead of OKAY for a launch in a window of two
  `hclk` cycles, where the interface allows either (`cdc.sv:218`). The other
  survivors of those draws are caught by the bench run `corners`. No draw
  hit the new register logic; 13 further draws on `ahb_if` alone caught
  every mutant of it, but left 61 survivors in the older logic of `ahb_if`
  (the race guard of the `STATUS` copy, the staging writes), which have no
  test yet.
- Spares for a second change. Zones A and B hold every kind of spare twice
  over for a change like release 1.1's but NOR2: 40 against 52. A second
  such change would take 12 NOR2 from zone C (specification, section "Spare
  cells").
- The change found its endpoints by random values and, for the rest, by a
  proof of each within half a second: 1,143 endpoints of unchanged units
  (multipliers and adders) were left to sign-off's equivalence check and
  the equivalence checker, which prove the whole changed netlist.
- Every figure that involves an SRAM macro is an estimate. The kit gives the
  macros one typical view for every corner and abstract power, and their
  Liberty has no internal clock latency, so skew and insertion delay stop at
  the macro clock pins. Sign-off adds the specification's macro power to each
  macro's own Liberty power in the IR drop.
- The 8-cycle bound on butterfly results is measured at the ports on probe
  bundles (QUANT, a pass-2 row right after pass 1), at 16 and at 8
  multipliers; other butterfly bundles are checked through their data and the
  register interlock.
- One fetch test bounds a loop's cycle count by this RTL's own figure (191
  cycles for 32 passes), since the specification gives the cost of a refetch
  only as a few cycles.
- The clock trunk has the default width: the kit's width table has no double
  width on M6 and M7.
- The kit's DRC deck runs on a sample of the die's windows only, so part of
  the die was never checked. Markers in rules that stock blocks also break
  are not judged.
- The timing models leave out the crossings between `hclk` and `clk`, and
  carry no derate on their output arcs (the SoC derates the instance by 5%;
  integration notes, "Views against the block").

## Hand-off

`make handoff` writes the views of the released layout into
build/eco/handoff/: GDS, netlist, the abstract LEF, a Liberty timing model at
the slow, typical and fast corner, one SPEF (the kit has one set of RC
rules), flat SDC for `func` and `shift`, and a clock report with insertion
delay and skew per macro group at each corner. `make handoff-compare` checks
the models and the LEF against the routed block. doc/integration.rst lists
each view, gives the pins, power, clocks, resets, scan protocol and the
comparison, and the differences from release 1.0.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants, and the base's bench at revision 1), the whole bench again at 8
multipliers (`make bench8`), the flow through global placement with its
spare cells and its checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, the equivalence proof
of that netlist against the RTL, the early sign-off run on the placed DEF,
the floorplan and scan settings check, and the metal-only change: the base
routed, the patch written again and compared with `eco/patch.tcl`, the change
routed and proved against the RTL (`make eco eco-equivalence`). It took
19 minutes from a clean clone.

`make signoff` rebuilds the base layout (build/flow) and its metal-only
change (build/eco) from a clean checkout to GDS, signs off both
(`signoff/vpu.toml` for the released layout, `signoff/vpu_base.toml` for the
base), runs the project's own checks on both and builds the hand-off views and
their comparison with the block; `make signoff SIGNOFF_FLAGS=--release` adds
the release bars. Other targets: `make synth`, `make place`, `make final`,
`make eco` (the change alone, on a routed base), `make eco-patch-update` (take
a new patch in after the base or the RTL moved), `make record-paths` (the worst
paths for a run record), `make picture-floorplan`. `build/` is a scratch
folder. The layout runs on six threads whatever `NUM_CORES` says, since its
results repeat exactly only at one count.

The project needs the installed `signoff` command, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys with read_slang, OpenSTA
and KLayout, plus the tools listed in `tools/README.rst`, which also says
which tool runs each step.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and the simulation models of the macros |
| `model/` | Python reference model, microcode assembler and the generator of `tests/cases/` |
| `constraints/` | SDC by clock and interface: `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | floorplan, power grid, scan, spare cells, clock tree, routing, the metal-only change, hand-off and picture scripts |
| `eco/` | the committed patch of the metal-only change, generated by `scripts/eco_spares.py` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of the released layout and of the base, and the specification's locked limits |
| `scripts/` | the project's own checks, the power sources, the hand-off comparison and the metal-only change's cone and spare scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
