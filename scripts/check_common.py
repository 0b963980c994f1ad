"""Reading, verdicts and bad-input runs shared by the layout checks."""

import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Def, Unreadable, core_box, core_of, lef_files, lef_sizes  # noqa: E402,F401

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"

# Cells that fill rows and carry no function
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|SL|R)$")
LOCKUP_LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(L|SL|R)$")
# Spare cells for metal-only changes, spare_<zone><cluster>_<kind><index>,
# which the checks count apart from the function's cells
SPARE = re.compile(r"^spare_[A-Z]\d+_[a-z]+\d+$")


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")
    return 0 if passed else 1


def read_layout(path):
    """The DEF and the LEF sizes of every master in it."""
    if not Path(path).is_file():
        raise Unreadable(f"no DEF at {path}")
    sizes, blocks = lef_sizes(lef_files())
    design = Def(path)
    if "COMPONENTS" not in design.sections:
        raise Unreadable(f"{path} has no COMPONENTS section")
    missing = sorted({c["master"] for c in design.components.values()} - set(sizes))
    if missing:
        raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
    return design, sizes, blocks


def standard_cells(design, blocks):
    """Instances that are neither macros nor row fillers."""
    return {name: component["master"] for name, component in design.components.items()
            if component["master"] not in blocks and not PHYSICAL_ONLY.match(component["master"])}


def without_spares(cells):
    """Cells that serve the function, and the spares apart."""
    spares = {name: master for name, master in cells.items() if SPARE.match(name)}
    return {name: master for name, master in cells.items() if name not in spares}, spares


def area_of(masters, sizes):
    return sum(sizes[master][0] * sizes[master][1] for master in masters)


def connections(design):
    """Pin-to-net and net-to-pin maps of the DEF's NETS."""
    pins_of = defaultdict(dict)
    on_net = defaultdict(list)
    port_net = {}
    for net, members in design.nets.items():
        for member in members:
            if len(member) < 2:
                continue
            if member[0] == "PIN":
                port_net[member[1]] = net
            else:
                pins_of[member[0]][member[1]] = net
                on_net[net].append((member[0], member[1]))
    return pins_of, on_net, port_net


# Bad inputs
# Each case file opens with '# check:', '# args:' and '# expect:' lines. The
# check must exit nonzero on it and print every expected word.

def case_header(path):
    fields = {}
    for line in path.read_text(errors="replace").splitlines()[:12]:
        match = re.match(r"#\s*(check|args|expect|about):\s*(.*)", line)
        if match:
            fields[match.group(1)] = match.group(2).strip()
    return fields


def run_cases(script_name=None):
    work = Path(os.environ.get("CHECKS_BUILD", "build/checks")) / "self-test"
    passed = failed = 0
    for case in sorted(CASES.iterdir()):
        fields = case_header(case)
        # Cases of checks that make runs, such as the simulator's, are not scripts here
        if not fields.get("check", "").endswith(".py") or script_name and fields["check"] != script_name:
            continue
        args = [word.replace("{case}", str(case)).replace("{cases}", str(CASES)).replace("{work}", str(work))
                for word in shlex.split(fields.get("args", ""))]
        command = [sys.executable, str(ROOT / "scripts" / fields["check"])] + args
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        output = run.stdout + run.stderr
        expected = shlex.split(fields.get("expect", "FAIL"))
        caught = run.returncode != 0 and all(word in output for word in expected)
        print(f"{'PASS' if caught else 'FAIL'}  {case.name}: {fields['check']} "
              f"{'failed as it should' if caught else 'was not caught'} ({fields.get('about', '')})")
        if not caught:
            print(output)
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 0 if passed and not failed else 1


if __name__ == "__main__":
    sys.exit(run_cases())
