#!/usr/bin/env python3
# ============================================================================
# clock_coupling.py
# How close a metal-only change's new wires run to clock wires, and what
# the clock nets' capacitance gained
# ============================================================================
# From the changed DEF: the length over which a rerouted net's wire runs on
# the same layer as a clock wire, parallel to it, by layer and by distance in
# tracks. From two SPEFs of the same corner, when given: the clock nets'
# total capacitance before and after the change. A clock net switches twice a
# cycle, so its capacitance counts in power at the full clock rate.

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import metal_eco_patch as eco  # noqa: E402


def segments(design, widths, wanted):
    found = collections.defaultdict(list)
    for name in design.order:
        _, _, properties, wiring = eco.parse_statement(design.nets[name])
        kind = wanted(name, eco.property_value(properties, "USE"))
        if kind is None:
            continue
        paths, _ = eco.special_shapes(name, wiring, widths, {})
        for layer, _, start, end in paths:
            if isinstance(end, str) or start[:2] == end[:2]:
                continue
            found[(kind, layer)].append((name, start[0], start[1], end[0], end[1]))
    return found


def adjacency(found, pitches, tracks):
    runs = collections.Counter()
    layers = {layer for kind, layer in found if kind == "eco"}
    for layer in sorted(layers):
        pitch = pitches[layer]
        clocks = collections.defaultdict(list)
        for clock in found[("clock", layer)]:
            _, x1, y1, x2, y2 = clock
            key = ("h", y1) if y1 == y2 else ("v", x1)
            clocks[key[0]].append((key[1],) + tuple(sorted((x1, x2) if key[0] == "h" else (y1, y2))))
        for _, x1, y1, x2, y2 in found[("eco", layer)]:
            if y1 == y2:
                axis, place, low, high = "h", y1, min(x1, x2), max(x1, x2)
            else:
                axis, place, low, high = "v", x1, min(y1, y2), max(y1, y2)
            for other, other_low, other_high in clocks[axis]:
                distance = round(abs(other - place) / pitch)
                overlap = min(high, other_high) - max(low, other_low)
                if 0 < distance <= tracks and overlap > 0:
                    runs[(layer, distance)] += overlap
    return runs


def spef_caps(path):
    caps, names = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                for line in spef:
                    if line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                        break
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = words[1]
            if line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1])] = float(words[2])
    if not caps:
        sys.exit(f"clock_coupling: no *D_NET in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the changed DEF")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", type=int, default=2)
    parser.add_argument("--spef-base", help="SPEF of the layout before the change")
    parser.add_argument("--spef-eco", help="SPEF of the changed layout, same corner")
    arguments = parser.parse_args()
    design = eco.Def(arguments.def_file)
    rerouted = set(Path(arguments.nets).read_text().split())
    missing = rerouted - set(design.nets)
    if missing:
        sys.exit(f"clock_coupling: {len(missing)} rerouted nets not in the DEF, {sorted(missing)[0]} first")
    clock_nets = set()

    def wanted(name, use):
        if use == "CLOCK":
            clock_nets.add(name)
            return "clock"
        return "eco" if name in rerouted else None

    widths = eco.layer_widths(arguments.tech_lef)
    pitches = eco.layer_pitches(arguments.tech_lef)
    runs = adjacency(segments(design, widths, wanted), pitches, arguments.tracks)
    print(f"{len(rerouted)} rerouted nets, {len(clock_nets)} clock nets")
    print("Layer    Tracks  Parallel run (um)")
    for (layer, distance), length in sorted(runs.items()):
        print(f"{layer:8} {distance:6}  {length / 1000:12.1f}")
    for distance in range(1, arguments.tracks + 1):
        total = sum(length for (_, d), length in runs.items() if d == distance) / 1000
        print(f"all      {distance:6}  {total:12.1f}")
    if bool(arguments.spef_base) != bool(arguments.spef_eco):
        sys.exit("clock_coupling: give both SPEFs or neither")
    if arguments.spef_base:
        before, after = spef_caps(arguments.spef_base), spef_caps(arguments.spef_eco)
        absent = [net for net in clock_nets if net not in before or net not in after]
        if absent:
            sys.exit(f"clock_coupling: {len(absent)} clock nets lack a SPEF entry, {absent[0]} first")
        total_before = sum(before[net] for net in clock_nets)
        total_after = sum(after[net] for net in clock_nets)
        print(f"clock nets' capacitance: {total_before:.4f} pF before, {total_after:.4f} pF after, "
              f"{total_after - total_before:+.4f} pF")


if __name__ == "__main__":
    main()
