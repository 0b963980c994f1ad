#!/usr/bin/env python3
"""Scan shift simulation of a layout's netlist through every chain, in Verilator with cells from the kit's Liberty."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from check_clock_tree import platform_dir, sta_inputs
from check_common import ROOT, Unreadable, read_layout, run_cases, verdict
from check_scan_chains import trace
from layout_plan import Plan, PlanError, plan_path

MACRO_MODELS = ["tb/models/fakeram7_64x256.v", "tb/models/fakeregfile_64x64.v", "tb/models/fakeram_256x64.v"]
TIMEOUT_S = 1800

# Reading Liberty leaves out the clock gates (a statetable), so we model them
# here: the enable is latched while CLK is low, and SE forces it.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, env=None, cwd=None):
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd, timeout=TIMEOUT_S)
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise OSError(f"{Path(command[0]).name} failed (exit {done.returncode}, {log}): {' | '.join(tail)}")


def write_expectations(chains, path):
    order = [chains[i] for i in sorted(chains)]
    lengths = ", ".join(str(len(chain.flops)) for chain in order)
    inverts = ", ".join("1'b1" if chain.inverts else "1'b0" for chain in order)
    Path(path).write_text(f"localparam int CHAINS = {len(order)};\n"
                          f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                          f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n")


def rename_clashing_nets(netlist):
    """Nets that share a name with an instance, which Verilog refuses, get a suffix."""
    text = netlist.read_text()
    instances = set(re.findall(r"^\s*[A-Za-z]\w*\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    nets = set(re.findall(r"^\s*wire\s+([A-Za-z_]\w*)\s*;", text, re.M))
    clashes = sorted(instances & nets)
    for name in clashes:
        text = re.sub(rf"(\(|\bwire\s+|\bassign\s+|=\s*){name}(?=\s*[);=])", rf"\g<1>{name}_net", text)
    netlist.write_text(text)
    return clashes


def cell_models(work):
    """Every SS cell of the three flavors, as Yosys reads them from Liberty."""
    models = work / "liberty_cells.v"
    if models.is_file():
        return models
    libs = sorted(path for vt in ("LVT", "SLVT", "RVT")
                  for path in (platform_dir() / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}.part"], work / "yosys.log",
        env=dict(os.environ, TMPDIR="/tmp"))
    os.replace(f"{models}.part", models)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--work", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--plan", default=str(plan_path("vpu")), help="the layout's plan, which gives the chains")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and the start state")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not args.def_path:
        parser.error("--def is required")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Chains and their polarity, from the layout
    try:
        chain_count = Plan(args.plan).chains
        design, _, _ = read_layout(args.def_path)
    except (Unreadable, PlanError) as error:
        return verdict("scan_shift", False, f"cannot read the layout or its plan: {error}")
    chains, faults = trace(design, chain_count)
    if faults or len(chains) != chain_count:
        return verdict("scan_shift", False, f"cannot trace every chain: {'; '.join(faults[:3])}")
    write_expectations(chains, work / "scan_chains.svh")

    try:
        # Netlist, cells and the bench
        lefs, _ = sta_inputs()
        netlist = work / "netlist.v"
        run(["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")],
            work / "netlist.log",
            env=dict(os.environ, CHECK_LEFS=" ".join(map(str, lefs)), CHECK_DEF=str(Path(args.def_path).resolve()),
                     CHECK_NETLIST=str(netlist)))
        clashes = rename_clashing_nets(netlist)
        if clashes:
            print(f"      nets named like an instance, renamed for the simulator: {', '.join(clashes)}")
        gates = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_(?:L|SL|R))\s", netlist.read_text(), re.M)))
        (work / "clock_gates.v").write_text("\n".join(CLOCK_GATE.format(name=name) for name in gates))
        sources = [cell_models(work), work / "clock_gates.v"] + [ROOT / model for model in MACRO_MODELS]
        sources += [netlist, ROOT / "scripts" / "scan_shift_tb.sv"]

        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb", f"-I{work}",
             "-j", "4", "--Mdir", str(work / "obj"), "-o", "scan_shift"] + [str(source) for source in sources],
            work / "build.log")
        run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            work / "run.log")
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict("scan_shift", False, f"cannot simulate: {error}")

    lines = [line for line in (work / "run.log").read_text(errors="replace").splitlines() if line.startswith("scan_shift:")]
    for line in lines[:-1]:
        print("      " + line.split(":", 1)[1].strip())
    passed = bool(lines) and "PASS" in lines[-1]
    lengths = [len(chain.flops) for chain in chains.values()]
    return verdict("scan_shift", passed,
                   f"{'every' if passed else 'not every'} chain of {len(chains)} shifts a {2 * max(lengths) + 32}-cycle "
                   f"random pattern at 5 ns through {min(lengths)} to {max(lengths)} flops"
                   + ("" if lines else "; the bench printed no result"))


if __name__ == "__main__":
    sys.exit(main())
