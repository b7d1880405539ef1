#!/usr/bin/env python3
# ============================================================================
# swap_gate.py
# Netlist copy with one gate of another function
# ============================================================================

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq?)_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with one gate swapped")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-cell", default="sg13g2_and2_1")
    parser.add_argument("--to-cell", default="sg13g2_or2_1")
    parser.add_argument("--register", default=".", help="pattern of the register names to search from")
    parser.add_argument("--instance-file", help="file that gets the name of the changed gate")
    args = parser.parse_args()

    text = open(args.source).read()

    # Drivers of each net and the registers in file order
    drivers = {}
    registers = []
    pattern = re.compile(args.register)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(4), match.group(6)
        pins = dict(CONNECTION.findall(body))
        is_register = bool(REGISTER.match(cell))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (match, cell, name, pins, is_register)
        if is_register and "D" in pins and pattern.search(name.lstrip("\\")):
            registers.append((name, pins["D"]))

    # Gate of the given cell nearest a D pin, breadth first within the cone
    chosen = None
    for register, data_net in registers:
        queue = deque([data_net])
        seen = {data_net}
        while queue and chosen is None:
            net = queue.popleft()
            if net not in drivers:
                continue
            match, cell, name, pins, is_register = drivers[net]
            if is_register:
                continue
            if cell == args.from_cell:
                chosen = (match, name, net)
                break
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS and source not in seen:
                    seen.add(source)
                    queue.append(source)
        if chosen is not None:
            break
    if chosen is None:
        sys.exit(f"swap_gate: no {args.from_cell} in the data cone of a register matching {args.register}")

    match, name, net = chosen
    register = register.lstrip("\\")
    start, end = match.span(2)
    text = text[:start] + args.to_cell + text[end:]
    with open(args.target, "w") as handle:
        handle.write(text)
    if args.instance_file:
        with open(args.instance_file, "w") as handle:
            handle.write(name.lstrip("\\") + "\n")
    print(f"swap_gate: {name} {args.from_cell} -> {args.to_cell}, output {net}, in the data cone of {register}")


if __name__ == "__main__":
    main()
