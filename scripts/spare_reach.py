#!/usr/bin/env python3
# ============================================================================
# spare_reach.py
# Spare reach by unit, before a change and for the spares that it leaves
# ============================================================================
# For every register of a routed DEF, the Manhattan distance to the centre
# of the nearest spare group that holds a free cell of each kind. With
# --used, the cells that a change's map connects are no longer free, and
# each kind's distance is given before and after the change. Registers are
# grouped by unit as in the count of the counter clear, with the SRAM
# capture and port registers apart.

import argparse
import collections
import re
import sys
from pathlib import Path

KINDS = {
    "nand": re.compile(r"^sg13g2_(nand2|a21oi|a22oi|o21ai)_"),
    "nor2": re.compile(r"^sg13g2_nor2_"),
    "inv": re.compile(r"^sg13g2_inv_"),
    "buf": re.compile(r"^sg13g2_buf_"),
    "mux2": re.compile(r"^sg13g2_mux2_"),
    "xor2": re.compile(r"^sg13g2_xor2_"),
    "delay": re.compile(r"^sg13g2_dlygate"),
    "flop": re.compile(r"^sg13g2_sdfrbpq_"),
}
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dfrbp|sdfr|dlh|dfsr)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"spare reach: FAIL: {message}")


def read_components(path):
    units, components, inside, statement = None, [], False, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
            continue
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside:
            continue
        statement.append(line)
        if words[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        head = text.split()
        placement = PLACEMENT.search(text)
        if head[0] != "-" or placement is None:
            fail(f"unparsed or unplaced component: {text.strip()[:80]}")
        components.append((head[1].replace("\\", ""), head[2],
                           int(placement.group(1)), int(placement.group(2))))
    if units is None or not components:
        fail(f"{path}: no UNITS line or no components")
    return [(name, master, x / units, y / units) for name, master, x, y in components]


def used_spares(path):
    used = set()
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"{path}:{number}: want 'instance pin old_net new_net'")
        if words[0].startswith("spare_"):
            used.add(words[0])
    if not used:
        fail(f"{path}: no spare cell is used")
    return used


def group_of(name):
    parts = name.split("_")
    return "_".join(parts[:4] if parts[1] in ("grid", "link") else parts[:3])


def kind_of(master):
    for kind, pattern in KINDS.items():
        if pattern.match(master):
            return kind
    return None


def centres(spares, taken):
    members = collections.defaultdict(list)
    for name, master, x, y in spares:
        members[group_of(name)].append((name, master, x, y))
    found = {kind: [] for kind in KINDS}
    found["any"] = []
    for group, cells in members.items():
        cx = sum(c[2] for c in cells) / len(cells)
        cy = sum(c[3] for c in cells) / len(cells)
        free = {kind_of(c[1]) for c in cells if c[0] not in taken and not TIES.match(c[1])} - {None}
        for kind in free:
            found[kind].append((cx, cy))
        if free:
            found["any"].append((cx, cy))
    return found


def unit_of(name):
    unit = name.split(".")[0] if "." in name else "top"
    if re.search(r"\.(cap|port)_|_port_|capture", name):
        unit += " (SRAM capture and port)"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="a change's map; its spares are no longer free")
    arguments = parser.parse_args()
    components = read_components(arguments.def_file)
    spares = [c for c in components if c[0].startswith("spare_")]
    names = {c[0] for c in spares}
    taken = used_spares(arguments.used) if arguments.used else set()
    missing = taken - names
    if missing:
        fail(f"{len(missing)} used spares are not in the DEF, {sorted(missing)[0]} first")
    registers = [c for c in components if not c[0].startswith("spare_") and REGISTER.match(c[1])]
    if not registers:
        fail("no registers")
    before = centres(spares, set())
    after = centres(spares, taken)
    columns = ["any"] + list(KINDS)
    reach = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0]))
    count = collections.Counter()
    moved = collections.Counter()
    for name, _, x, y in registers:
        unit = unit_of(name)
        count[unit] += 1
        for kind in columns:
            for index, table in enumerate((before, after)):
                if not table[kind]:
                    fail(f"no free {kind} cell left")
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in table[kind])
                worst = reach[unit][kind]
                worst[index] = max(worst[index], distance)
        if any(min(abs(x - cx) + abs(y - cy) for cx, cy in after[kind])
               > min(abs(x - cx) + abs(y - cy) for cx, cy in before[kind]) for kind in columns):
            moved[unit] += 1
    print(f"spare reach: {len(registers)} registers, {len(spares)} spare cells, "
          f"{len(taken)} used by the change, {len(names) - len(taken)} left")
    print("Largest distance (um) from a register of the unit to a group centre with a free cell of the kind;")
    print("'a/b' gives a before the change and b for the spares that it leaves" if taken else
          "every spare counts as free")
    print()
    width = 9 if taken else 5
    header = f"{'Unit':<36} {'Regs':>5} " + " ".join(f"{kind:>{width}}" for kind in columns)
    if taken:
        header += "  Farther"
    print(header)
    for unit in sorted(count):
        cells = []
        for kind in columns:
            first, second = reach[unit][kind]
            cells.append(f"{first:.0f}/{second:.0f}" if taken else f"{first:.0f}")
        line = f"{unit:<36} {count[unit]:>5} " + " ".join(f"{cell:>{width}}" for cell in cells)
        if taken:
            line += f"  {moved[unit]:>7}"
        print(line)
    if taken:
        print()
        print("Farther: registers of the unit for which some kind's nearest free cell lies farther after the change")


if __name__ == "__main__":
    main()
