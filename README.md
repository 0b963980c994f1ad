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
SRAM macros, with its core clock at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Floorplan of the routed block, run 008](doc/images/vpu_floorplan.png)

*Run 008, 375.84 x 95.04 um: placed cells coloured by zone (A to E, west to
east), macros outlined, routing left out. The firmware memory sits in zone B,
the sixteen bank macros along both edges of zone C, the scaling memory on the
south edge of zone D and the four local-store memories in zone E, below the
`pix_` pins (north) and above the `res_` pins (south). AHB, clocks, resets and
scan enter on the west edge.*

## Targets

Release 1.0 is commit `c232027`, tagged `v1.0`. Every figure below comes
from run 008, the release run: `make signoff` and
`signoff run signoff/vpu.toml --release` from a clean checkout of that commit
(runs/008-release.rst).

| Target | Limit | Run 008 |
| --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +28.5 ps |
| Setup, shift, SS | >= 0 ps | +467.5 ps (a crossing held to one core period) |
| Hold, func and shift, FF | >= 0 ps | +3.7 ps |
| Core clock skew, flops and macro clock pins | <= 80 ps | 69 ps (estimate at macro pins) |
| Core insertion delay | <= 350 ps | 329 ps |
| Hold buffers | < 10% of cell area | 7.3% |
| SLVT share | <= 32% of cells | 18.5% |
| Static IR drop per rail | <= 3% | 2.33% VDD, 2.38% VSS (estimate) |
| Scan chain lengths | within 5% | 893 to 894 flops (0.1%) |
| Die area, outline frozen at RTL freeze | <= 35,720 um2 | 35,720 um2 (375.84 x 95.04 um) |
| Standard cells at synthesis | planned about 50,000 | 44,610 |
| SAD, cycles per 16x16 candidate | <= 32 | 32 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 (64 x 8 = 512 in the 8-multiplier bench) |
| Multipliers | 8 to 16 | 16 |

The sign-off command judges the timing, IR drop, outline and throughput rows;
the project's own checks (`make checks`) judge skew, insertion delay, hold
buffers, SLVT and chains. The locked cell figure of the specification is
100,000, a ceiling at twice the plan, and sign-off's size check allows 1.5
times that.

## Status

Closed: the block is signed off at its targets inside its fixed outline. Run
008 gives SIGNOFF PASS in the normal and the release run, with nothing
pending, and every own check passes. The RTL is frozen at `678bf91` and the
outline with it (run 006). The design is one flat level, so there is no flat
timing across a hierarchy to check.

Open, each with its reason:

- Mutants. Of the default draw and the draws of seeds 2 and 3, five
  survivors remain for which no test at the ports was found, each because
  the mutated signal cannot change what the ports show: a fetch flag's reset
  that every reset cycle after the first also clears
  (`rtl/fetch_thread.sv:149`), a thread-state clock-gate enable stuck open
  where every change of that state already opens it (`issue_thread.sv:80`),
  a fetch head flag that ignores `run` where issue ANDs it with `run`
  (`fetch_thread.sv:206`), a staging write that also writes word 7, which
  the committing write reloads (`ahb_if.sv:233`), and a core-reset flag
  whose only effect is ERROR instead of OKAY for a launch in a window of two
  `hclk` cycles, where the interface allows either (`cdc.sv:218`). The other
  survivors of those draws are caught by the bench run `corners`.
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
- The kit's DRC deck runs on a sample of 76 of the die's 380 windows. Two
  more draws (`--only drc --seed 2` and `--seed 3`) on the same GDS passed
  too, but draws may overlap, so part of the die was never checked. Markers
  in rules that stock blocks also break are not judged.
- The timing models leave out the crossings between `hclk` and `clk`, carry
  no derate on their output arcs (the SoC derates the instance by 5%), and
  read `rst_n` up to 221 ps optimistic (integration notes, "Views against the
  block").

## Hand-off

`make handoff` writes the views of the routed block into build/flow/handoff/:
GDS, netlist, the abstract LEF, a Liberty timing model at the slow, typical
and fast corner, one SPEF (the kit has one set of RC rules), flat SDC for
`func` and `shift`, and a clock report with insertion delay and skew per macro
group at each corner. `make handoff-compare` checks the models and the LEF
against the routed block. doc/integration.rst lists each view and gives the
pins, power, clocks, resets, scan protocol and the comparison.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants), the whole bench again at 8 multipliers (`make bench8`), the flow
through global placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
equivalence proof of that netlist against the RTL, the early sign-off run on
the placed DEF, and the floorplan and scan settings check.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off, the project's own checks (`make checks`), the hand-off views
and their comparison with the block; `make signoff-run
SIGNOFF_FLAGS=--release` repeats the sign-off with the release bars. Other
targets: `make synth`, `make place`, `make final`, `make record-paths` (the
worst paths for a run record), `make picture-floorplan`. `build/` is a
scratch folder.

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
| `flow/` | floorplan, power grid, scan, clock tree, routing, hand-off and picture scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks, the power sources and the hand-off comparison |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
