"""Reads a layout's floorplan plan (flow/plan/NAME.plan), as the flow's zone script does."""

import math
import re
from fnmatch import fnmatch
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ZONE_SNAP_UM = 0.432
BAND_SNAP_UM = 2.16


class PlanError(Exception):
    pass


def plan_path(layout):
    return ROOT / "flow" / "plan" / f"{layout}.plan"


class Plan:
    def __init__(self, path):
        self.path = Path(path)
        try:
            text = self.path.read_text()
        except OSError as error:
            raise PlanError(f"cannot read plan {path}: {error}")
        self.rows = [line.split("#", 1)[0].split() for line in text.splitlines()]
        self.rows = [row for row in self.rows if row]
        try:
            self.aspect, self.aspect_tolerance = (float(value) for value in self.first("aspect"))
            self.planned_width, self.planned_height = (float(value) for value in self.first("planned"))
            self.chains, self.chain_spread = int(self.first("chains")[0]), float(self.first("chains")[1])
        except (TypeError, ValueError, IndexError) as error:
            raise PlanError(f"{path}: aspect, planned or chains row missing or malformed ({error})")
        self.sides = [(row[0], row[1]) for row in self.of("side")]
        self.spares = [(row[0], int(row[1]), row[2]) for row in self.of("spare")]
        if not self.of("zone") or not self.sides:
            raise PlanError(f"{path}: no zone or side rows")

    def of(self, keyword):
        return [row[1:] for row in self.rows if row[0] == keyword]

    def first(self, keyword):
        found = self.of(keyword)
        return found[0] if found else None

    def zones(self, core):
        """Boxes of each zone in um, cut as the flow's zone script cuts them."""
        x0, y0, x1, y1 = core
        width, height = x1 - x0, y1 - y0
        order, columns, cursor, previous = [], {}, x0, None
        for name, planned in self.of("zone"):
            order.append(name)
            if planned == "same":
                columns[name] = columns[previous]
            else:
                west = cursor
                cursor = cursor + float(planned) * width / self.planned_width
                cursor = x0 + math.floor((cursor - x0) / ZONE_SNAP_UM + 0.5) * ZONE_SNAP_UM
                columns[name] = (west, cursor)
            previous = name
        columns = {name: (west, x1 if east == cursor else east) for name, (west, east) in columns.items()}
        zones = {}
        for name in order:
            west, east = columns[name]
            bands = [row[1:] for row in self.of("band") if row[0] == name]
            if not bands:
                zones[name] = [(west, y0, east, y1)]
                continue
            boxes = []
            for band in bands:
                low, high = (min(y1, y0 + math.floor(float(value) * height / self.planned_height / BAND_SNAP_UM + 0.5) * BAND_SNAP_UM)
                             for value in band)
                boxes.append((west, low, east, high))
            zones[name] = boxes
        return zones

    def side_of_pin(self, name):
        base = re.sub(r"\[\d+\]$", "", name)
        return next((edge for pattern, edge in self.sides if fnmatch(base, pattern)), None)

    def macro_edges(self, macros):
        """Wanted edge and pin side of each macro that the plan's rows place, from
        {instance: master}, and the groups whose count differs from the plan."""
        groups, faults = {}, []
        for group, master, pattern, count in self.of("macros"):
            found = sorted(name for name, kind in macros.items() if kind == master and fnmatch(name.replace("\\", ""), pattern))
            if len(found) != int(count):
                faults.append(f"{len(found)} of {count} {group} macros")
            groups[group] = found
        wanted = {}
        for group, _, edge, _, pins in self.of("single"):
            if groups.get(group):
                wanted[groups[group][0]] = (edge, pins)
        numbers = {name: [int(n) for n in re.findall(r"\d+", name)] for name in groups.get("bank", [])}
        banks = {}
        lengths = {len(n) for n in numbers.values()}
        if len(lengths) == 1 and lengths != {0}:
            fields = [len({n[i] for n in numbers.values()}) for i in range(lengths.pop())]
            for name, n in numbers.items():
                if 8 in fields:
                    banks.setdefault(n[fields.index(8)], []).append(name)
                elif 16 in fields:
                    banks.setdefault(n[fields.index(16)] // 2, []).append(name)
        for row in self.of("banks"):
            _, edge, _, _, *row_banks = row
            for bank in row_banks:
                pair = sorted(banks.get(int(bank), []))
                if len(pair) == 2:
                    wanted[pair[0]] = (edge, "east")
                    wanted[pair[1]] = (edge, "west")
        stores = sorted(groups.get("store", []), key=lambda name: int((re.findall(r"\d+", name) or ["0"])[-1]))
        edges = (self.first("stores") or [None])[1:]
        for index, (name, edge) in enumerate(zip(stores, edges)):
            wanted[name] = (edge, "east" if index < len(stores) // 2 else "west")
        return wanted, faults


def zone_holding(zones, x, y):
    for name, boxes in zones.items():
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
            return name
    return None
