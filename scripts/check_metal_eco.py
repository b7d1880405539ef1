#!/usr/bin/env python3
# ============================================================================
# check_metal_eco.py
# What a metal-only ECO changed against its base DEF
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_eco_patch import Def, parse_statement, property_value, read_map, touched_nets  # noqa: E402

FILL_PREFIX = "sg13g2_fill_"


def component_lines(design):
    start, end = design.section("COMPONENTS")
    return design.lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser(description="What a metal-only ECO changed against its base DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--map", required=True)
    arguments = parser.parse_args()

    changes = read_map(arguments.map)
    touched = touched_nets(changes)
    base = Def(arguments.base)
    eco = Def(arguments.eco)
    faults = []

    # Everything outside NETS
    outside_base = base.lines[:base.nets_start] + base.lines[base.nets_end:]
    outside_eco = eco.lines[:eco.nets_start] + eco.lines[eco.nets_end:]
    if outside_base != outside_eco:
        for number, (old, new) in enumerate(zip(outside_base, outside_eco)):
            if old != new:
                faults.append(f"outside NETS, line {number + 1} differs: {old.strip()[:80]!r} / {new.strip()[:80]!r}")
                break
        else:
            faults.append(f"outside NETS: {len(outside_base)} lines in base, {len(outside_eco)} in ECO")

    # Cells, places and fill
    components = component_lines(base)
    if components != component_lines(eco):
        faults.append("COMPONENTS differ")
    fill = sum(1 for line in components if line.lstrip().startswith("- ")
               and len(line.split()) > 2 and line.split()[2].startswith(FILL_PREFIX))
    print(f"components: {len(components) - 2} in base, fill cells {fill}")

    # Nets outside the map
    unchanged = 0
    for name in base.order:
        if name in touched:
            continue
        if name not in eco.nets:
            faults.append(f"net {name} is missing")
        elif base.nets[name] != eco.nets[name]:
            faults.append(f"net {name} changed but is not in the map")
        else:
            unchanged += 1
    for name in eco.order:
        if name not in base.nets and name not in touched:
            faults.append(f"net {name} is new but is not in the map")
    print(f"nets unchanged: {unchanged} of {len(base.order) - len(set(touched) & set(base.nets))}")

    # Nets of the map
    expected = {}
    for name in touched:
        if name in base.nets:
            _, pins, properties, _ = parse_statement(base.nets[name])
            if property_value(properties, "USE") == "CLOCK":
                faults.append(f"net {name} of the map is a clock net")
            expected[name] = set(pins)
        else:
            expected[name] = set()
    for instance, pin, old, new in changes:
        if instance == "-":
            continue
        if old != "-":
            expected[old].discard((instance, pin))
        if new != "-":
            expected[new].add((instance, pin))
    for name in touched:
        if name not in eco.nets:
            faults.append(f"net {name} of the map is missing")
            continue
        _, pins, properties, wiring = parse_statement(eco.nets[name])
        if set(pins) != expected[name] or len(pins) != len(set(pins)):
            faults.append(f"net {name}: connections differ from the map")
        if property_value(properties, "USE") == "CLOCK":
            faults.append(f"net {name} is a clock net")
        if not wiring:
            faults.append(f"net {name} has no wiring")
        print(f"net {name}: {len(pins)} pins, {'routed' if wiring else 'not routed'}")

    for fault in faults[:20]:
        print(f"metal ECO check: {fault}")
    if faults:
        print(f"metal ECO check: FAIL, {len(faults)} differences")
        sys.exit(1)
    print(f"metal ECO check: PASS, {len(touched)} nets changed as the map says, all else identical")


if __name__ == "__main__":
    main()
