#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cells, flops and area per unit, flat netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLANNED_CELLS = 110_000
MACS_RANGE = range(3, 15)

# Unit instances of the top level, in the order of the specification's table
UNITS = [
    "u_ingest", "u_cfg", "u_lnk_rx", "u_lnk_tx", "u_window_a", "u_window_b",
    "u_tracker_a", "u_tracker_b", "u_solver", "u_eq", "u_out",
]
TOP = "(top)"
WRAPPERS = "wrappers"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.kind = "logic"
        self.outputs = set()


def read_liberty(path):
    """Area, kind and output pins of each cell."""
    cells = {}
    cell = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        if found := re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
            cell = cells.setdefault(found[1], LibCell(found[1]))
            pin = None
        elif cell is None:
            continue
        elif found := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line):
            pin = found[1]
        elif re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
            cell.outputs.add(pin)
        elif (found := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)) and cell.area == 0.0:
            cell.area = float(found[1])
        elif re.match(r"\s*memory\s*\(", line):
            cell.kind = "macro"
        elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            cell.kind = "gate"
        elif re.match(r"\s*ff\s*\(", line) and cell.kind == "logic":
            cell.kind = "flop"
        elif re.match(r"\s*latch\s*\(", line) and cell.kind == "logic":
            cell.kind = "latch"
    for cell in cells.values():
        if cell.kind == "logic" and re.search(r"_(buf|tiehi|tielo)(_\d+)?$", cell.name):
            cell.kind = "buffer"
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\((.*?)\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.unit = unit_of(name)
        self.inputs = []
        self.outputs = []


def unit_of(name):
    """The unit that an instance name gives, or None for a made-up name."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_solver" and len(parts) > 2 and parts[1].startswith("u_cmac"):
        return f"u_solver.{parts[1]}"
    return parts[0]


def read_netlist(path, library):
    instances = []
    text = Path(path).read_text(errors="replace")
    for cell, name, body in INSTANCE.findall(text):
        if cell not in library:
            continue
        instance = Instance(library[cell], name.lstrip("\\"))
        for pin, expression in CONNECTION.findall(body):
            nets = [net.replace(" ", "") for net in NET.findall(expression)]
            side = instance.outputs if pin in instance.cell.outputs else instance.inputs
            side.extend(nets)
        instances.append(instance)
    return instances


# ----------------------------------------------------------------------------
# Units of made-up cells
# ----------------------------------------------------------------------------
def assign_units(instances):
    """Give each cell without a unit in its name the unit that most of its
    readers belong to, and failing that, the unit of most of its drivers."""
    drivers, readers = {}, defaultdict(list)
    for index, instance in enumerate(instances):
        for net in instance.outputs:
            drivers[net] = index
        for net in instance.inputs:
            readers[net].append(index)

    def majority(votes):
        votes = [vote for vote in votes if vote]
        return Counter(votes).most_common(1)[0][0] if votes else None

    # Readers first, walked from the registers back, so that every reader of a
    # cell has its unit before the cell is decided.
    done = {index for index, instance in enumerate(instances) if instance.unit}
    for start in range(len(instances)):
        if start in done:
            continue
        stack = [(start, False)]
        while stack:
            index, ready = stack.pop()
            if index in done:
                continue
            loads = [load for net in instances[index].outputs for load in readers[net]]
            if not ready:
                stack.append((index, True))
                stack.extend((load, False) for load in loads if load not in done)
                continue
            done.add(index)
            instances[index].unit = majority(instances[load].unit for load in loads)

    for instance in instances:
        if not instance.unit:
            instance.unit = majority(instances[drivers[net]].unit for net in instance.inputs if net in drivers)


def group_of(unit):
    if unit is None:
        return TOP
    head = unit.split(".")[0]
    return head if head in UNITS else WRAPPERS


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.buffers = 0
        self.area = 0.0

    def add(self, cell):
        self.cells += 1
        self.flops += cell.kind == "flop"
        self.buffers += cell.kind == "buffer"
        self.area += cell.area


def count(instances):
    groups, cmacs = defaultdict(Tally), defaultdict(Tally)
    macros, total = Tally(), Tally()
    for instance in instances:
        if instance.cell.kind == "macro":
            macros.add(instance.cell)
            continue
        groups[group_of(instance.unit)].add(instance.cell)
        if instance.unit and ".u_cmac" in instance.unit:
            cmacs[instance.unit.split(".")[1]].add(instance.cell)
        total.add(instance.cell)
    return groups, cmacs, macros, total


def nearest_macs(total, cmacs):
    """The array width whose estimated cell count lies nearest the plan."""
    if not cmacs:
        return None
    per_mac = sum(tally.cells for tally in cmacs.values()) / len(cmacs)
    fixed = total.cells - per_mac * len(cmacs)
    best = min(MACS_RANGE, key=lambda macs: abs(fixed + per_mac * macs - PLANNED_CELLS))
    return best, per_mac, fixed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
RULE = "-" * 68


def row(name, tally):
    return f"{name:<24} {tally.cells:>9,} {tally.flops:>8,} {tally.buffers:>9,} {tally.area:>14,.0f}"


def report(groups, cmacs, macros, total):
    lines = [f"{'Unit':<24} {'Cells':>9} {'Flops':>8} {'Buffers':>9} {'Area (um2)':>14}", RULE]
    for name in [*UNITS, WRAPPERS, TOP]:
        if name in groups:
            lines.append(row(name, groups[name]))
        if name == "u_solver":
            for cmac in sorted(cmacs, key=lambda key: int(re.sub(r"\D", "", key) or 0)):
                lines.append(row(f"  {cmac}", cmacs[cmac]))
    lines += [RULE, row("Standard cells", total), row("Macros", macros)]
    lines.append(f"{'Area with macros':<24} {'':>9} {'':>8} {'':>9} {total.area + macros.area:>14,.0f}")
    if estimate := nearest_macs(total, cmacs):
        best, per_mac, fixed = estimate
        lines += ["", f"Cells per CMAC unit {per_mac:,.0f}, other cells {fixed:,.0f}.",
                  f"NUM_MACS = {best} comes nearest {PLANNED_CELLS:,} cells "
                  f"(estimate {fixed + per_mac * best:,.0f})."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area per unit of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        for name, cell in read_liberty(path).items():
            library.setdefault(name, cell)

    instances = read_netlist(args.netlist, library)
    if not instances:
        sys.exit(f"{args.netlist}: no library cells found")
    assign_units(instances)
    text = report(*count(instances))
    sys.stdout.write(text)
    if args.output:
        Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
