#!/usr/bin/env python3
# ============================================================================
# ctx_readers.py
# Lists the cells that read one context bit
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat design written by write_json")
    parser.add_argument("--net", required=True, help="flat name of the register output")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--allow", nargs="+", required=True, help="source files that may read it")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    tops = [module for module in design["modules"].values()
            if int(module.get("attributes", {}).get("top", "0"), 2) == 1]
    if len(tops) != 1:
        sys.exit("no single top module in the netlist")
    top = tops[0]

    if args.net not in top["netnames"]:
        sys.exit(f"net {args.net} not found")
    bit = top["netnames"][args.net]["bits"][args.bit]

    # Inputs by bit
    loads = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for index, load in enumerate(bits):
                loads.setdefault(load, []).append((name, port, index))

    # Bit selects pass the bit on to one output bit each, so the search goes
    # through them. Any other cell that takes the bit is a reader.
    readers = []
    seen = set()
    pending = [bit]
    while pending:
        current = pending.pop()
        if current in seen or isinstance(current, str):
            continue
        seen.add(current)
        for name, port, index in loads.get(current, []):
            cell = top["cells"][name]
            kind = cell["type"]
            output = cell["connections"].get("Y", [])
            width = len(output)
            if kind == "$bmux" and port == "A":
                pending.append(output[index % width])
            elif kind in ("$mux", "$pmux") and port in ("A", "B"):
                pending.append(output[index % width])
            else:
                readers.append((name, kind, cell.get("attributes", {}).get("src", "")))

    outside = [reader for reader in readers
               if not any(source in reader[2] for source in args.allow)]

    for name, kind, source in readers:
        print(f"{kind:12s} {source:40s} {name}")
    print(f"{len(readers)} readers, {len(outside)} outside {', '.join(args.allow)}")
    if not readers:
        sys.exit("no reader found, so the bit or its name is wrong")
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
