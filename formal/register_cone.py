#!/usr/bin/env python3
# ============================================================================
# register_cone.py
# Data cones of chosen registers, cut into one module
# ============================================================================
"""Cuts the data cones of chosen registers out of a flat netlist."""

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq?)_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
CONSTANT = re.compile(r"^\d+'[bh][01x]+$")


def register_name(instance, prefix):
    """Register instance name without escape, cell suffix and unit prefix"""
    name = instance.lstrip("\\").split("$")[0]
    return name[len(prefix):] if name.startswith(prefix) else None


def port(name):
    return "\\" + name + " "


def reference(net):
    """An escaped name ends at white space"""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="", help="instance path of the unit, such as u_eq.u_mac.")
    parser.add_argument("--registers", required=True, help="pattern of the register names within the unit")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(args.registers)

    # Drivers of each net, and the data pins of the chosen registers
    drivers = {}
    cells = []
    ends = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(CONNECTION.findall(body))
        entry = (cell, name, pins, bool(REGISTER.match(cell)))
        cells.append(entry)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (entry, pin)
        inner = register_name(name, args.prefix)
        if entry[3] and inner is not None and pattern.match(inner):
            ends["d." + inner] = pins["D"]
    if not ends:
        sys.exit(f"register_cone: no register of {args.prefix or 'the top'} matches {args.registers}")

    # Gates back to register outputs of the unit
    kept = {}
    inputs = {}
    queue = deque(ends.values())
    seen = set(queue)
    while queue:
        net = queue.popleft()
        if CONSTANT.match(net):
            continue
        if net not in drivers:
            sys.exit(f"register_cone: net {net} has no driver in the netlist, so the cone leaves the unit")
        (cell, name, pins, is_register), pin = drivers[net]
        if is_register:
            inner = register_name(name, args.prefix)
            if inner is None:
                sys.exit(f"register_cone: the cone reaches {name}, outside {args.prefix}")
            inputs[net] = inner + ("" if pin == "Q" else "." + pin)
            continue
        kept[name] = (cell, pins)
        for other, source in pins.items():
            if other not in OUTPUT_PINS and source not in seen:
                seen.add(source)
                queue.append(source)

    # Module. Ports are named after their register without the unit's
    # prefix, so that the cones of one unit in two netlists get the same
    # ports.
    rename = {net: port(name) for net, name in inputs.items()}
    lines = [f"module {args.module} ("]
    names = [port(name) for name in sorted(inputs.values())] + [port(name) for name in sorted(ends)]
    lines.append(",\n".join("  " + name for name in names))
    lines.append(");")
    for name in sorted(inputs.values()):
        lines.append(f"  input {port(name)};")
    for name in sorted(ends):
        lines.append(f"  output {port(name)};")
    wires = set()
    for cell, pins in kept.values():
        wires.update(net for net in pins.values() if net not in rename and not CONSTANT.match(net))
    for net in sorted(wires):
        lines.append(f"  wire {reference(net)};")
    for name, (cell, pins) in sorted(kept.items()):
        connections = ", ".join(f".{pin}({rename.get(net, reference(net))})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} ({connections});")
    for name, net in sorted(ends.items()):
        lines.append(f"  assign {port(name)} = {rename.get(net, reference(net))};")
    lines.append("endmodule")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"register_cone: {len(ends)} data pins, {len(kept)} gates, {len(inputs)} register outputs")


if __name__ == "__main__":
    main()
