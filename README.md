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

![Routed block, run 004](doc/images/vpu_routed.png)

*Routed block (run 004), 371.5 x 90.7 um of core: the firmware memory at the
north-west, the sixteen bank macros along both edges of zone C, the scaling
memory on the south edge of zone D and the four local-store memories in zone
E, under the M1 to M7 signal wiring.*

## Status

The block is **not signed off**. The RTL is frozen at commit `678bf91`
(`NUM_MULT` = 16, 44,610 cells at synthesis), and the outline with it: die
375.84 x 95.04 um (35,720 um2), core 371.52 x 90.72 um at 52% utilization
(run 006, `flow/outline.mk`). The full RTL passes its
testbench, coverage and mutant checks, and the flow runs from synthesis to GDS.
The first full sign-off run (run 004) failed on static IR drop, and on two
structure and crossing items that have since been fixed in the configuration
and the scan stitching but not yet confirmed by a whole run. Open items stand
in `signoff/pending`. The design is one flat level, so there is no flat timing
across a hierarchy to check.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, func and shift, SS with 5% OCV | >= 0 ps | +29.9 ps | 004, 6e91433 (sign-off) |
| Hold, func and shift, FF | >= 0 ps | +3.6 ps | 004, 6e91433 (sign-off) |
| Core clock skew, flops and macro pins | <= 80 ps | 79 ps | 004, 6e91433 (own check) |
| Core insertion delay | <= 350 ps | 337 ps | 004, 6e91433 (own check) |
| Hold buffers | < 10% of cell area | 6.8% | 004, 6e91433 (own check) |
| SLVT share | <= 32% of cells | 11.6% | 004, 6e91433 (own check) |
| Static IR drop per rail | <= 3% | 14.9% VDD, 17.4% VSS (not met) | 004, 6e91433 (sign-off) |
| Scan chain lengths | within 5% | 893 to 894 flops (0.1%) | 004, 6e91433 (own check) |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | bench workload, 678bf91 |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 | bench workload, 678bf91 |
| Multipliers | 8 to 16 | 16 | |

Timing figures rest on the typical-only views of the SRAM macros and are
estimates. The IR drop includes, for every macro, both its own Liberty power
and the specification's assumed power, which the sign-off command adds; see
run 004 and the pending list.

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
