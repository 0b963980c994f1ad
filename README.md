# Haridwar-VPU

Haridwar-VPU is the multithreaded media accelerator cluster of a video encoder
SoC. Four threads run two-slot microcode bundles from a shared firmware
memory; their compute slots share two SAD units and a butterfly unit with 16
multipliers for the 8x8 integer transform and quantization, and their
load/store slots share a local store. Eight register banks, two per thread,
can be handed between threads at launch. The controller loads firmware and
launches threads over AHB-Lite; pixels arrive from the frame-buffer DMA on the
north edge and results leave for the entropy coder on the south edge. The
block is one flat ASAP7 macro of about 43,000 standard cells and 22 SRAM
macros, with its core clock at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![Placed block, run 002](doc/images/vpu_placed.png)

*Placed block (run 002): firmware memory at the north-west, the sixteen bank
macros along both edges of zone C, the scaling memory on the south edge of
zone D and the four local-store memories in zone E.*

## Status

The block is **not signed off**. The full RTL passes its testbench, coverage
and mutant checks, and the flow reaches detailed placement; clock tree,
routing and the full sign-off run are not done yet. Open items stand in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, func, SS (placed, ideal clocks) | >= 0 ps | -118.3 ps WNS | 002, 8d6a9fa |
| Hold, FF (placed, ideal clocks) | >= 0 ps | -1.2 ps | 002, 8d6a9fa |
| Setup and hold, shift mode | >= 0 ps | not measured | |
| Core clock skew, flops and macro pins | <= 80 ps | no clock tree yet | |
| Core insertion delay | <= 350 ps | no clock tree yet | |
| Hold buffers | < 10% of cell area | no hold repair yet | |
| SLVT share | <= 32% of cells | 14.7% (placed) | 002, 8d6a9fa |
| Static IR drop per rail | <= 3% | not measured | |
| Scan chain lengths | within 5% | 841 to 842 flops (0.1%) | 002, 8d6a9fa |
| SAD, cycles per 16x16 candidate | <= 32 | 32 | bench workload, 8d6a9fa |
| Transform cycles x multipliers | <= 512 | 32 x 16 = 512 | bench workload, 8d6a9fa |
| Multipliers | 8 to 16 | 16 | |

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
| `scripts/` | the project's own checks (floorplan and scan settings, power sources) |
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

Other targets: `make synth`, `make place`, and `make signoff`, which rebuilds
every result from a clean checkout and runs the full sign-off with the
project's own checks. `build/` is a scratch folder (a link to a folder under
/var/cache on the development machines).

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys
with read_slang, OpenSTA and KLayout, plus the four tools listed in
`tools/README.rst`, which also says which tool runs each step.
