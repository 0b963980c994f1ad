# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of about 45,000 standard cells and 22 SRAM
macros, with its core clock at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Routed block, run 007](doc/images/vpu_routed.png)

*Routed block (run 007), 371.5 x 90.7 um of core: the firmware memory at the
north-west, the sixteen bank macros along both edges of zone C, the scaling
memory on the south edge of zone D and the four local-store memories in zone
E, under the M1 to M7 signal wiring.*

## Status

The whole sign-off run of run 007 gives **SIGNOFF PASS** (28 checks passed,
none pending), and the project's own checks all pass on the same layout. The
RTL is frozen at commit `678bf91` (`NUM_MULT` = 16, 44,610 cells at
synthesis), and the outline with it: die 375.84 x 95.04 um (35,720 um2), core
371.52 x 90.72 um at 52% utilization (run 006, `flow/outline.mk`). The design
is one flat level, so there is no flat timing across a hierarchy to check.
`make signoff` from a clean checkout of commit `c017fa4` repeated the whole
run with the same verdict (29 checks passed, the record check included) and
passed every own check, so the block is signed off at its targets inside its
fixed outline. The pending list holds one row of the project's own, on the
locked planned size.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, func, SS with 5% OCV | >= 0 ps | +28.5 ps | 007, ee7c942 (sign-off) |
| Setup, shift, SS | >= 0 ps | +2,394.8 ps | 007, ee7c942 (sign-off) |
| Hold, func and shift, FF | >= 0 ps | +3.7 ps | 007, ee7c942 (sign-off) |
| Core clock skew, flops and macro pins | <= 80 ps | 69 ps | 007, ee7c942 (own check) |
| Core insertion delay | <= 350 ps | 329 ps | 007, ee7c942 (own check) |
| Hold buffers | < 10% of cell area | 7.3% | 007, ee7c942 (own check) |
| SLVT share | <= 32% of cells | 18.5% | 007, ee7c942 (own check) |
| Static IR drop per rail | <= 3% | 2.33% VDD, 2.38% VSS | 007, ee7c942 (sign-off) |
| Scan chain lengths | within 5% | 893 to 894 flops (0.1%) | 007, ee7c942 (own check) |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | 007, bench workload |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 | 007, bench workload |
| Multipliers | 8 to 16 | 16 | |

Insertion delay by macro group at SS (own check, run 007): register banks
259.7 to 285.3 ps, local store 274.7 to 280.8 ps, firmware memory 276.4 ps,
scaling memory 268.4 ps, flops 269.2 to 329.1 ps.

Timing and power figures that involve the SRAM macros rest on their
typical-only views and abstract power, and are estimates. The IR drop counts,
for every macro, both its own Liberty power and the specification's assumed
power, which the sign-off command adds (171 mW in all).

### Known weaknesses

- The mutant check passes its bars with one survivor in the default draw: the
  reset of a fetch flag that every launch also clears, for which no test at
  the ports was found after resets at more than 40 phases. Other draws
  (`--seed 2`) left survivors that were not all examined.
- One fetch test bounds a loop's cycle count by this RTL's own figure (191
  cycles for 32 passes), since the specification gives the cost of a refetch
  only as a few cycles; it catches a fetch buffer select fault that changes
  timing alone.
- The testbench runs at `NUM_MULT` = 16 only. Its generated cases assume the
  latencies at 16, so the butterfly's bound of 8 cycles at 8 multipliers was
  checked only by a unit-level simulation during design, not by the bench.
- The bench sees only the ports, so the bound of 8 cycles on butterfly results
  is measured on probe bundles at the result port; other butterfly bundles are
  checked through their data and the register interlock.
- The clock trunk has the default width: the kit's width table has no double
  width on M6 and M7, and the router tapered the wider rule back (run 004).
- The kit's DRC deck runs on a sample of 76 of the die's 380 windows, and
  markers in rules that stock blocks also break are not judged.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench and the simulation models of the macros |
| `model/` | Python reference model, microcode assembler and the generator of `tests/cases/` |
| `constraints/` | SDC by clock and interface; `func.sdc`, `shift.sdc` and the flow's `flow.sdc` |
| `flow/` | floorplan, power grid, scan, placement and later stages, as OpenROAD scripts and flow settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: make include, synthesis script, versions |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan settings, clock tree, hold buffers, SLVT, chains, utilization, scan shift) and the power sources |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's quick groups (lock, design, bench, coverage,
mutants), the flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the equivalence proof of that netlist against the RTL, the early sign-off run
on the placed DEF, and the floorplan and scan settings check.

Other targets: `make synth`, `make place`, `make final` (clock tree, routing,
GDS), `make checks` (the project's own checks of clock insertion delay and
skew per macro group, hold buffer share, SLVT share, scan chain lengths,
utilization, a scan shift simulation through every chain and a four-state
reset simulation), `make handoff` (GDS, netlist, constraints, abstract LEF,
Liberty and parasitics per corner) and `make signoff`, which rebuilds every
result from a clean checkout and runs the full sign-off, the project's own
checks and the hand-off views. `build/` is a scratch folder (a link to a folder under
/var/cache on the development machines).

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys
with read_slang, OpenSTA and KLayout, plus the four tools listed in
`tools/README.rst`, which also says which tool runs each step.
