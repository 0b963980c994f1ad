#!/usr/bin/env python3
"""Scan chain lengths, traced from each scan_in through the SI pins to its scan_out."""

import argparse
import sys
from pathlib import Path

from check_common import (BUFFER, INVERTER, LOCKUP_LATCH, SCAN_FLOP, SPARE, Unreadable, connections,
                          read_layout, run_cases, verdict)
from layout_plan import Plan, PlanError, plan_path
# Buffers between two scan pins; more means a loop or a wrong turn
MAX_STAGES = 64


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inverting = 0

    @property
    def inverts(self):
        return self.inverting % 2 == 1


def next_stops(net, on_net, pins_of, master, sink_net):
    """Scan pins reached from a net through buffers and inverters, each with its inversion count.

    Every other load (logic, a clock pin, a functional D) ends the search there,
    so a flop's functional fanout never looks like a fork of the chain.
    """
    found, frontier, seen = [], [(net, 0, 0)], {net}
    while frontier:
        net, inversions, depth = frontier.pop()
        if net == sink_net:
            found.append(("out", None, inversions))
        for inst, pin in on_net.get(net, []):
            cell = master[inst]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif LOCKUP_LATCH.match(cell) and pin == "D":
                found.append(("latch", inst, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and depth < MAX_STAGES:
                output = pins_of[inst].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + bool(INVERTER.match(cell)), depth + 1))
    return found


def trace(design, chain_count):
    """Chains by index, and the faults that stopped the others."""
    pins_of, on_net, port_net = connections(design)
    master = {name: component["master"] for name, component in design.components.items()}
    chains, faults = {}, []
    for index in range(chain_count):
        source, sink = f"scan_in[{index}]", f"scan_out[{index}]"
        net, sink_net = port_net.get(source), port_net.get(sink)
        if net is None or sink_net is None:
            faults.append(f"{source if net is None else sink} is not connected")
            continue
        chain, visited = Chain(index), set()
        while True:
            stops = next_stops(net, on_net, pins_of, master, sink_net)
            if len(stops) != 1:
                where = f"after {len(chain.flops)} flops" + (f" ({chain.flops[-1]})" if chain.flops else "")
                faults.append(f"chain {index} {'forks' if stops else 'ends'} {where}")
                chain = None
                break
            kind, inst, inversions = stops[0]
            chain.inverting += inversions
            if kind == "out":
                break
            if inst in visited:
                faults.append(f"chain {index} loops at {inst}")
                chain = None
                break
            visited.add(inst)
            if kind == "flop":
                chain.flops.append(inst)
                chain.inverting += 1
                net = pins_of[inst].get("QN")
            else:
                chain.latches.append(inst)
                net = pins_of[inst].get("Q")
            if net is None:
                faults.append(f"chain {index} stops at {inst}, whose output has no net")
                chain = None
                break
        if chain is not None:
            chains[index] = chain
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--plan", default=str(plan_path("vpu")), help="the layout's plan, which gives the chains and their spread")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs")
    args = parser.parse_args()
    if args.self_test:
        return run_cases(Path(__file__).name)
    if not args.def_path:
        parser.error("--def is required")

    try:
        plan = Plan(args.plan)
        design, _, _ = read_layout(args.def_path)
    except (Unreadable, PlanError) as error:
        return verdict("scan_chains", False, f"cannot read the layout or its plan: {error}")
    if not design.nets:
        return verdict("scan_chains", False, "the DEF has no NETS to trace")
    chains, faults = trace(design, plan.chains)
    for index, chain in sorted(chains.items()):
        print(f"      chain {index:2d}  {len(chain.flops):5d} flops  {len(chain.latches)} lockup latches  "
              f"{'inverting' if chain.inverts else 'non-inverting'}")
    lengths = [len(chain.flops) for chain in chains.values()]
    spread = max(lengths) / min(lengths) - 1 if lengths and min(lengths) else 1.0

    # Spare flops come after the chains are stitched, and stay off them
    spare_flops = [name for name, component in design.components.items()
                   if SPARE.match(name) and SCAN_FLOP.match(component["master"])]
    chained_spares = sorted(inst for chain in chains.values() for inst in chain.flops if SPARE.match(inst))
    if chained_spares:
        faults.append(f"spare flops on a chain: {', '.join(chained_spares[:3])}")

    passed = len(chains) == plan.chains and not faults and spread <= plan.chain_spread
    text = (f"{len(chains)} of {plan.chains} chains traced, {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
            f"{spread:.1%} apart (target within {plan.chain_spread:.0%}); {len(spare_flops) - len(chained_spares)} spare flops off the chains")
    if faults:
        text += "; " + "; ".join(faults[:4])
    return verdict("scan_chains", passed, text)


if __name__ == "__main__":
    sys.exit(main())
