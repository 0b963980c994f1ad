#!/usr/bin/env python3
"""Sort the setup endpoints of a sign-off timing run into path classes."""

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Macro groups by instance path
MACRO_GROUPS = [
    ("bank", "u_regfile.*u_macro"),
    ("firmware", "u_fetch.*u_macro"),
    ("scaling", "u_bfly.*u_macro"),
    ("local store", "u_lsu.*u_macro"),
]

# Registers that take a bank read through the bank select
OPERAND_REGISTERS = ["u_sad0.operand_*", "u_sad1.operand_*", "u_bfly.operand*", "u_regfile.g_store*.store_word*"]

EDGES = [
    ("north", ["pix_*"]),
    ("south", ["res_*"]),
    ("west", ["ahb_*", "irq", "hresetn", "rst_n", "scan_*", "clk", "hclk"]),
]

CLASSES = [
    "crossings",
    "ports, north",
    "ports, south",
    "ports, west",
    "macro inputs, bank",
    "macro inputs, firmware",
    "macro inputs, scaling",
    "macro inputs, local store",
    "issue into clock-gate enables",
    "bank read to operand register",
    "multiplier and butterfly arithmetic",
    "SAD accumulate",
    "issue and arbitration, other endpoints",
    "local store",
    "other",
]

KNOWN_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
               "reference", "register", "sink", "slack", "width", "worst"}


class ReportError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_port(pin):
    return "/" not in pin


def edge_of(port):
    base = port.split("[")[0]
    for edge, patterns in EDGES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    raise ReportError(f"port {port} belongs to no edge")


def macro_group(pin):
    inst = instance(pin)
    for group, pattern in MACRO_GROUPS:
        if fnmatch.fnmatchcase(inst, pattern):
            return group
    return None


def unit(pin):
    return instance(pin).split(".", 1)[0]


def classify(start, end, crossing):
    if crossing:
        return "crossings"
    if is_port(end):
        return f"ports, {edge_of(end)}"
    if is_port(start):
        return f"ports, {edge_of(start)}"
    group = macro_group(end)
    if group:
        return f"macro inputs, {group}"
    if end.endswith("/ENA"):
        return "issue into clock-gate enables"
    if macro_group(start) == "bank" or any(fnmatch.fnmatchcase(instance(end), name) for name in OPERAND_REGISTERS):
        return "bank read to operand register"
    start_unit, end_unit = unit(start), unit(end)
    if end_unit == "u_bfly" and start_unit == "u_bfly":
        return "multiplier and butterfly arithmetic"
    if end_unit in ("u_sad0", "u_sad1") and start_unit == end_unit:
        return "SAD accumulate"
    if {start_unit, end_unit} & {"u_issue", "u_fetch"}:
        return "issue and arbitration, other endpoints"
    if "u_lsu" in (start_unit, end_unit):
        return "local store"
    return "other"


def read_facts(path):
    """Setup slacks, the registers' clocks and the path-delay endpoints of sta.tsv."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    slacks = []
    clocks = {}
    worst = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in KNOWN_KINDS:
            raise ReportError(f"{path}:{number}: unknown line kind '{fields[0]}'")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
            worst = float(fields[2])
        if fields[0] == "sink":
            if len(fields) != 4:
                raise ReportError(f"{path}:{number}: a sink line needs 4 fields, has {len(fields)}")
            clocks[instance(fields[2])] = fields[1]
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: a slack line needs 7 fields, has {len(fields)}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        slacks.append((fields[2], slack, fields[5], fields[6]))
    if not slacks:
        raise ReportError(f"{path}: no setup slack lines")
    if worst is None:
        raise ReportError(f"{path}: no worst setup slack line")
    least = min(slack for _, slack, _, _ in slacks)
    if abs(least - worst * 1000.0) > 0.5:
        raise ReportError(f"{path}: least endpoint slack {least:.1f} ps differs from the worst line {worst * 1000:.1f} ps")
    return slacks, clocks


def read_placed(path):
    """Setup slacks and clocks of the placed block's endpoints, as flow/placed_endpoints.tcl writes them."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    entries = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ReportError(f"{path}:{number}: an endpoint line needs 5 fields, has {len(fields)}")
        try:
            slack = float(fields[0])
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{fields[0]}' is not a number")
        start, end = (pin.replace("\\", "") for pin in fields[1:3])
        entries.append((slack, start, end, fields[3] != fields[4]))
    if not entries:
        raise ReportError(f"{path}: no endpoints")
    return entries


def placed_table(args):
    classes = {name: [] for name in CLASSES}
    for slack, start, end, crossing in read_placed(args.placed):
        classes[classify(start, end, crossing)].append((slack, start, end))
    rows = []
    for name in CLASSES:
        if classes[name]:
            failing = [slack for slack, _, _ in classes[name] if slack < 0]
            worst, start, end = min(classes[name])
            rows.append([name, len(classes[name]), len(failing), f"{worst:.1f}", f"{sum(failing):.0f}", f"{start} to {end}"])
    total = sum(len([1 for slack, _, _ in entries if slack < 0]) for entries in classes.values())
    count = sum(len(entries) for entries in classes.values())
    return (f"Setup endpoints of the placed block by path class (placement parasitics, ideal clocks), "
            f"core period {args.period:.0f} ps: {total} of the {count} endpoints within {args.slack_max:.0f} ps fail\n\n"
            + table(rows, ["Class", "Endpoints", "Failing", "Worst (ps)", "TNS (ps)", "Worst path"]) + "\n")


def clock_of(pin, clocks):
    """The clock of a register, macro or clock-gate pin. The sink lines list registers only; every macro and
    every clock gate of the block is on clk."""
    if is_port(pin):
        return None
    if macro_group(pin) or pin.endswith("/ENA"):
        return "clk"
    if instance(pin) not in clocks:
        raise ReportError(f"{pin} is on no clock of the sink lines")
    return clocks[instance(pin)]


def details(timing_dir, requests, command, timeout):
    with tempfile.TemporaryDirectory() as work:
        request_file = Path(work) / "requests.tsv"
        output_file = Path(work) / "details.tsv"
        request_file.write_text("".join(f"{name}\t{start}\t{end}\n" for name, start, end in requests))
        env = dict(os.environ, PATHS_STA_SCRIPT=str(timing_dir / "sta.tcl"), PATHS_REQUESTS=str(request_file),
                   PATHS_OUTPUT=str(output_file))
        script = Path(__file__).with_name("path_details.tcl")
        try:
            run = subprocess.run(command + ["-exit", str(script)], env=env, capture_output=True, text=True,
                                 timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ReportError(f"timing session failed: {error}")
        if run.returncode != 0 or not output_file.exists():
            tail = "\n".join((run.stdout + run.stderr).splitlines()[-10:])
            raise ReportError(f"timing session failed (exit {run.returncode}):\n{tail}")
        found = {}
        for number, line in enumerate(output_file.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) == 2 and fields[1] == "none":
                raise ReportError(f"the timing session found no path for {fields[0]}")
            if len(fields) != 6:
                raise ReportError(f"details line {number} unparsed: {line}")
            name, slack, stages, buffers, wire, skew = fields
            found[name] = (float(slack), int(stages), int(buffers), float(wire), float(skew))
    missing = [name for name, _, _ in requests if name not in found]
    if missing:
        raise ReportError(f"no details for {', '.join(missing)}")
    return found


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def self_test():
    """tests/cases/path_classes: 'good' must pass, counts only, and fail once its timing session has no script;
    every other case is a bad report and must fail. Under placed/, good.tsv must pass and every other file fail."""
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "path_classes"
    cases = sorted(path for path in folder.iterdir() if path.is_dir() and path.name != "placed")
    runs = [(case, ["--timing", str(case), "--no-details"], case.name == "good") for case in cases]
    runs += [(case, ["--timing", str(case)], False) for case in cases if case.name == "good"]
    runs += [(case, ["--placed", str(case)], case.name == "good.tsv") for case in sorted((folder / "placed").glob("*.tsv"))]
    failed = 0
    for case, extra, should_pass in runs:
        run = subprocess.run([sys.executable, __file__, "--period", "800"] + extra,
                             capture_output=True, text=True, timeout=600)
        good = (run.returncode == 0) == should_pass
        message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else ""
        print(f"{'PASS' if good else 'FAIL'}  {case.name}{' ' + ' '.join(word for word in extra if word.startswith('--')) if extra else ''}: "
              f"{'passes' if run.returncode == 0 else 'fails'} ({message})")
        failed += not good
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 0 if len(runs) > 1 and not failed else 1


def main():
    if "--self-test" in sys.argv[1:]:
        return self_test()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", type=Path, help="sign-off's timing folder of one mode and corner, e.g. OUT/timing/func/SS")
    parser.add_argument("--placed", type=Path, help="endpoints of a placed block, from flow/placed_endpoints.tcl")
    parser.add_argument("--slack-max", type=float, default=100.0, help="the placed endpoints' slack limit in ps, for the header")
    parser.add_argument("--period", required=True, type=float, help="core period in ps, for the header")
    parser.add_argument("--command", default="openroad -no_splash -no_init -threads 4", help="timer that reads sign-off's inputs")
    parser.add_argument("--no-details", action="store_true", help="counts only, without the timing session")
    parser.add_argument("--output", type=Path, help="write the table here as well")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if (args.timing is None) == (args.placed is None):
        parser.error("give either --timing or --placed")
    if args.placed:
        try:
            text = placed_table(args)
        except ReportError as error:
            print(f"path classes: {error}", file=sys.stderr)
            return 1
        print(text, end="")
        if args.output:
            args.output.write_text(text)
        return 0

    try:
        slacks, clocks = read_facts(args.timing / "sta.tsv")
        classes = {name: [] for name in CLASSES}
        for kind, slack, end, start in slacks:
            if kind not in ("setup", "output setup", "recovery", "latch setup"):
                raise ReportError(f"unknown setup check kind '{kind}' at {end}")
            start_clock, end_clock = clock_of(start, clocks), clock_of(end, clocks)
            crossing = start_clock is not None and end_clock is not None and start_clock != end_clock
            if kind == "recovery":
                crossing = True
            classes[classify(start, end, crossing)].append((slack, start, end))
        requests = []
        for name in CLASSES:
            if classes[name]:
                slack, start, end = min(classes[name])
                if slack < 0:
                    requests.append((name, start, end))
        found = {} if args.no_details else details(args.timing, requests, args.command.split(), args.timeout)
    except ReportError as error:
        print(f"path classes: {error}", file=sys.stderr)
        return 1

    rows = []
    for name in CLASSES:
        entries = classes[name]
        if not entries:
            continue
        failing = [slack for slack, _, _ in entries if slack < 0]
        worst, start, end = min(entries)
        row = [name, len(entries), len(failing), f"{worst:.1f}", f"{sum(failing):.0f}"]
        if name in found:
            slack, stages, buffers, wire, skew = found[name]
            if abs(slack - worst) > 1.0:
                print(f"path classes: {name}: the session's slack {slack:.1f} ps differs from sign-off's {worst:.1f} ps",
                      file=sys.stderr)
                return 1
            row += [stages, buffers, f"{wire:.0f}", f"{skew:.1f}", f"{start} to {end}"]
        else:
            row += ["", "", "", "", f"{start} to {end}"]
        rows.append(row)
    header = ["Class", "Endpoints", "Failing", "Worst (ps)", "TNS (ps)", "Stages", "Buffers", "Wire (um)",
              "Skew (ps)", "Worst path"]
    total = sum(1 for _, slack, _, _ in slacks if slack < 0)
    text = (f"Setup endpoints by path class, {args.timing.parent.name} mode at {args.timing.name}, "
            f"core period {args.period:.0f} ps: {total} of {len(slacks)} endpoints fail\n\n" + table(rows, header) + "\n")
    print(text, end="")
    if args.output:
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
