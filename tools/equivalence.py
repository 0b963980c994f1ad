#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL with eqcheck, guided by gatesyn's stages."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of gatesyn ref under which an x of the reference may take any value
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def without_port(source, target, port):
    """Copies a flat netlist with one output turned into an inner wire."""
    text = source.read_text()
    head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"{source}: no module header")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{source}: no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
    target.write_text(text)


def merge_gate_copies(path):
    """Folds the layout's copies of clock gates back into their gates.

    A copy (GATE_copyN) takes the clock, enable and test enable of its gate,
    through buffers that the clock tree and repair put in between, so its
    gated clock is the gate's. eqcheck pairs registers through their clocks
    and left 3,602 registers behind copies unpaired, so each copy's gated net
    is renamed to its gate's and the copy is removed. A copy whose inputs do
    not trace back, through buffers and inverters of the same parity, to the
    nets of its gate's stops the check.
    """
    text = path.read_text()
    cell = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    drivers = {}
    gates = {}
    for match in cell.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", match.group(3)))
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
        if master.startswith("ICG"):
            gates[name] = (pins, match.group(0))

    def source(net):
        inverted = False
        for _ in range(64):
            master, pins = drivers.get(net, ("", {}))
            if re.match(r"^(BUF|HB)", master):
                net = pins["A"]
            elif master.startswith("INV"):
                net, inverted = pins["A"], not inverted
            else:
                break
        return net, inverted

    merged = 0
    for name, (pins, text_of_copy) in gates.items():
        found = re.match(r"^(.*)_copy\d+$", name)
        if not found:
            continue
        original = gates.get(found.group(1))
        if original is None:
            sys.exit(f"{path}: clock gate copy {name} has no gate {found.group(1)}")
        for pin in ("CLK", "ENA", "SE"):
            if source(pins.get(pin)) != source(original[0].get(pin)):
                sys.exit(f"{path}: clock gate copy {name}: {pin} comes from {source(pins.get(pin))}, "
                         f"its gate's from {source(original[0].get(pin))}")
        copy_net, gate_net = pins["GCLK"], original[0]["GCLK"]
        text = text.replace(text_of_copy, "\n")
        text = re.sub(r"(\.\w+\(\s*)" + re.escape(copy_net) + r"(\s*\))",
                      lambda match: match.group(1) + gate_net + match.group(2), text)
        merged += 1
    path.write_text(text)
    return merged


def yaml_list(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the flow")
    parser.add_argument("--stages", required=True, help="folder of synthesize -stages for the same netlist")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--defines", nargs="*", default=[], help="NAME=VALUE macros of the sources")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs left out of both designs")
    parser.add_argument("--budget", type=int, default=900, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    # Reference
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions",
               "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v")]
    for library in args.libs:
        command += ["--lib", os.path.realpath(library)]
    for port in args.remove_ports:
        command += ["--remove-port", port]
    for define in args.defines:
        command += ["-D", define]
    command += [os.path.realpath(source) for source in args.sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "ref.log").read_text()[-3000:])
            sys.exit("gatesyn ref failed")
    findings = [line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.split()]
    if "stop" in findings:
        sys.exit("gatesyn ref wrote no reference: " + str(inputs / "findings.txt"))
    open_values = sorted(set(findings) & set(OPEN_VALUE_FINDINGS))

    # Candidate, with the ports that the reference lacks turned into wires
    netlist = inputs / "net.v"
    shutil.copyfile(os.path.realpath(args.netlist), netlist)
    for port in args.remove_ports:
        without_port(netlist, netlist, port)
    merged = merge_gate_copies(netlist)
    if merged:
        print(f"{merged} copies of clock gates folded into their gates")

    constants = ", ".join(args.constants).replace("=", ": ")
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {yaml_list(os.path.realpath(library) for library in args.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clocks)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eq.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    if open_values:
        print(f"the reference holds open values ({', '.join(open_values)}), so golden_x is dont_care")

    run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    for line in (run.stdout + run.stderr).splitlines():
        if "Verdict:" in line or "diagnosis:" in line:
            print(re.sub(r"^(\[[^\]]*\]\s*)+", "", line))
    if run.returncode != 0:
        print(f"eqcheck exit {run.returncode}: not proved; see {work}/eq.log")
    return run.returncode


if __name__ == "__main__":
    sys.exit(main())
