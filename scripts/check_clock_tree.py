#!/usr/bin/env python3
"""Insertion delay and skew of the core clock, by macro group and overall, macro latency included."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from check_common import ROOT, run_cases, verdict

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x64")
STA_TIMEOUT_S = 1800


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def sta_inputs():
    platform = platform_dir()
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    libs = sorted(path for vt in ("LVT", "SLVT", "RVT")
                  for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    # Cells first, since the first Liberty read sets the units (ps)
    libs += macro_libs()
    missing = [str(path) for path in lefs + libs if not path.is_file()]
    if missing or len(libs) < 15:
        raise OSError(f"missing LEF or Liberty: {', '.join(missing[:3]) or 'too few SS libraries'}")
    return lefs, libs


def macro_libs():
    return [platform_dir() / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]


def group_body(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at]
    raise ValueError("unbalanced braces")


def internal_latency(paths):
    """Latency inside each macro clock pin from its max_clock_tree_path arcs, in ps."""
    latency = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
        scale = 1000.0 if unit is None or unit.group(1) == "ns" else 1.0
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            body = group_body(text, cell.end() - 1)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                pin_body = group_body(body, pin.end() - 1)
                if not re.search(r"clock\s*:\s*true", pin_body):
                    continue
                values = []
                for arc in re.finditer(r"\btiming\s*\(\s*\)\s*{", pin_body):
                    arc_body = group_body(pin_body, arc.end() - 1)
                    if re.search(r"timing_type\s*:\s*\"?max_clock_tree_path", arc_body):
                        for table in re.finditer(r"cell_(rise|fall)\s*\([^)]*\)\s*{", arc_body):
                            numbers = re.search(r"values\s*\(([^)]*)\)", group_body(arc_body, table.end() - 1))
                            values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", numbers.group(1))]
                latency[(cell.group(1), pin.group(1))] = max(values, default=0.0) * scale
    return latency


def run_sta(def_path, spef, sdc, table):
    lefs, libs = sta_inputs()
    env = dict(os.environ,
               CHECK_LEFS=" ".join(map(str, lefs)), CHECK_LIBS=" ".join(map(str, libs)),
               CHECK_DEF=str(def_path), CHECK_SDC=str(sdc), CHECK_OUT=str(table),
               CONSTRAINTS_DIR=str(Path(sdc).resolve().parent), PLATFORM_DIR=str(platform_dir()))
    if spef:
        env["CHECK_SPEF"] = str(spef)
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit",
                          str(ROOT / "scripts" / "clock_arrivals.tcl")],
                         env=env, capture_output=True, text=True, timeout=STA_TIMEOUT_S)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith(("[ERROR", "Error"))]
    if run.returncode != 0 or errors or not Path(table).is_file():
        raise OSError(f"the timer failed: {'; '.join(errors[:3]) or 'exit ' + str(run.returncode)}")


def read_table(path):
    rows, notes = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            notes.append(line[1:].strip())
            continue
        fields = line.split("\t")
        try:
            arrival = float(fields[2])
        except (IndexError, ValueError):
            arrival = math.nan
        # The timer gives INF where no clock arrives
        if len(fields) < 3 or not math.isfinite(arrival):
            raise ValueError(f"{path}:{number}: no clock arrival in '{line[:70]}'")
        rows.append((fields[0], fields[1], arrival))
    return rows, notes


def group_of(pin, master):
    if master == "fakeregfile_64x64":
        return "register banks"
    if master == "fakeram_256x64":
        return "local store"
    if master == "fakeram7_64x256":
        if pin.startswith("u_fetch."):
            return "firmware SRAM"
        if pin.startswith("u_bfly."):
            return "scaling SRAM"
        raise ValueError(f"no group for the 64x256 macro {pin}")
    return "flops"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="DEF with the clock tree")
    parser.add_argument("--spef", help="parasitics, if extracted")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "flow.sdc"), help="the flow's SDC")
    parser.add_argument("--arrivals", help="a table of clock arrivals to judge instead of timing the DEF")
    parser.add_argument("--keep", help="write the table of arrivals here")
    parser.add_argument("--macro-libs", nargs="+", help="macro Liberty files for the internal latency")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not (args.def_path or args.arrivals):
        parser.error("--def or --arrivals is required")

    try:
        latency = internal_latency(args.macro_libs or macro_libs())
        if args.arrivals:
            table = args.arrivals
        else:
            if not Path(args.def_path).is_file():
                raise OSError(f"no DEF at {args.def_path}")
            table = args.keep or tempfile.mkstemp(suffix=".tsv")[1]
            run_sta(args.def_path, args.spef if args.spef and Path(args.spef).is_file() else None, args.sdc, table)
        rows, notes = read_table(table)
        if not rows:
            raise ValueError("no clock pins in the table")
        groups = {}
        for pin, master, arrival in rows:
            pin_name = pin.rsplit("/", 1)[-1]
            groups.setdefault(group_of(pin, master), []).append(arrival + latency.get((master, pin_name), 0.0))
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        return verdict("clock_tree", False, f"cannot measure: {error}")

    for note in notes:
        if note.startswith("parasitics"):
            print(f"      {note}; late arrivals at SS with the constraints' derates")
    inside = sorted(f"{cell}/{pin} {value:.0f} ps" for (cell, pin), value in latency.items() if value)
    print(f"      macro internal latency from Liberty: {', '.join(inside) if inside else 'none given, 0 ps'}")
    for name in ("register banks", "local store", "firmware SRAM", "scaling SRAM", "flops"):
        values = groups.get(name, [])
        if values:
            print(f"      {name:<15} {len(values):5d} pins  latency {min(values):7.1f} to {max(values):7.1f} ps  "
                  f"spread {max(values) - min(values):6.1f} ps")
        else:
            print(f"      {name:<15} no pins")
    everything = [value for values in groups.values() for value in values]
    insertion = max(everything)
    skew = insertion - min(everything)
    missing = [name for name in ("register banks", "local store", "firmware SRAM", "scaling SRAM", "flops") if name not in groups]
    failed = verdict("clock_insertion", insertion <= INSERTION_LIMIT_PS and not missing,
                     f"{insertion:.0f} ps at most over {len(everything)} pins (target at most {INSERTION_LIMIT_PS:.0f} ps)"
                     + (f"; no pins in {', '.join(missing)}" if missing else ""))
    failed |= verdict("clock_skew", skew <= SKEW_LIMIT_PS and not missing,
                      f"{skew:.0f} ps across flops and macro clock pins (target at most {SKEW_LIMIT_PS:.0f} ps)")
    return failed


if __name__ == "__main__":
    sys.exit(main())
