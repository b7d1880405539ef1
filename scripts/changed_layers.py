#!/usr/bin/env python3
# ============================================================================
# changed_layers.py
# Layers whose shapes a metal-only change touches
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"changed layers: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def map_nets(path):
    nets = set()
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) == 4:
            nets.update(net for net in words[2:] if net != "-")
    if not nets:
        fail(f"no nets in {path}")
    return nets


def via_layers(lef_path, def_path):
    layers = {}
    for path in (lef_path, def_path):
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if path == lef_path and words[0] == "END":
                name = None
            elif words[0].upper() == "VIA" and len(words) >= 2 and path == lef_path:
                name = words[1]
                layers[name] = set()
            elif words[0] == "-" and len(words) >= 2 and path == def_path and name is not False:
                name = words[1]
                layers.setdefault(name, set())
            elif words[0] == "END" and len(words) > 1 and words[1] == "VIAS":
                name = False
            elif name and words[0] in ("LAYER", "+") and len(words) >= 2:
                if words[0] == "LAYER":
                    layers[name].add(words[1])
                elif words[1] == "LAYERS":
                    layers[name].update(words[2:5])
                elif words[1] == "RECT":
                    layers[name].add(words[2])
    return layers


def wiring(path, nets):
    found = {}
    inside = False
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" and len(words) == 3:
            inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        if not inside:
            continue
        if words[0] == "-":
            current = words[1].replace("\\", "") if words[1].replace("\\", "") in nets else None
            if current:
                found.setdefault(current, set())
        if current is None:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", line):
            found[current].add(("layer", match.group(1)))
        for match in re.finditer(r"\)\s+([A-Za-z]\w*)", line):
            found[current].add(("via", match.group(1)))
        if line.rstrip().endswith(";"):
            current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    nets = map_nets(args.map)
    vias = via_layers(args.tech_lef, args.eco)
    layers = set()
    for path in (args.base, args.eco):
        for net, items in wiring(path, nets).items():
            for kind, name in items:
                if kind == "layer":
                    layers.add(name)
                elif name in vias:
                    layers.update(vias[name])
                elif name not in ("RECT", "MASK", "VIRTUAL", "USE", "SHAPE"):
                    fail(f"via {name} of net {net} has no definition")
    base_layers = [l for l in layers if not re.match(r"(Metal|Via|TopMetal|TopVia)\d", l)]
    if base_layers:
        fail(f"base layers touched: {', '.join(sorted(base_layers))}")
    order = sorted(layers, key=lambda l: (int(re.search(r"\d", l).group()), l.startswith("Via")))
    print(f"changed layers: {len(order)} ({', '.join(order)}) over {len(nets)} nets")


if __name__ == "__main__":
    main()
