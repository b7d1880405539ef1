#!/usr/bin/env python3
# ============================================================================
# eco_report.py
# Change report of a functional ECO against its base layout
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import eco_patch  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def fail(message):
    print(f"eco report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """{cell: (master, place)} and {net: (pins, route)}"""
    cells = {}
    nets = {}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "cells"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s+- (\S+) (\S+) (.*);", line)
                if match:
                    cells[match.group(1)] = (match.group(2), match.group(3).strip())
                elif line.strip():
                    fail(f"{path}: cannot read component line '{line.strip()}'")
            elif section == "nets":
                match = re.match(r"\s+- (\S+) (.*)", line)
                if match:
                    current = match.group(1)
                    head = match.group(2)
                    pins = re.findall(r"\( \S+ \S+ \)", head.split("+")[0])
                    nets[current] = [pins, head[head.find("+"):] if "+" in head else ""]
                elif current is not None:
                    text = line.strip()
                    if text.startswith("(") and not nets[current][1]:
                        nets[current][0] += re.findall(r"\( \S+ \S+ \)", text)
                    else:
                        nets[current][1] += " " + text
    if not cells or not nets:
        fail(f"{path} has no components or no nets")
    return cells, {name: (" ".join(sorted(pins)), route) for name, (pins, route) in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the released layout")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--patch", required=True, help="summary of scripts/eco_patch.py")
    parser.add_argument("--slack", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="slack of the changed ends on each layout, from flow/eco_slack.tcl")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="report, JSON")
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)
    patch = json.loads(Path(args.patch).read_text())

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    resized = sorted(name for name in set(base_logic) & set(eco_logic)
                     if base_logic[name][0] != eco_logic[name][0])
    moved = sorted(name for name in set(base_logic) & set(eco_logic)
                   if base_logic[name][0] == eco_logic[name][0] and base_logic[name][1] != eco_logic[name][1])
    fill_base = {name for name, value in base_cells.items() if FILL.match(value[0])}
    fill_eco = {name for name, value in eco_cells.items() if FILL.match(value[0])}
    fill_changed = sorted((fill_base ^ fill_eco) | {name for name in fill_base & fill_eco
                                                    if base_cells[name] != eco_cells[name]})

    changed_cells = set(added) | set(removed) | set(resized) | set(moved)
    unchanged_cells = len(set(base_logic) - changed_cells)

    # A net is the ECO's own if it is new or gone, or one of its pins sits
    # on a changed cell. Any other net must keep its pins and its route.
    def touches(pins):
        return any(pin.split()[1] in changed_cells for pin in re.findall(r"\( (\S+ \S+) \)", pins))

    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    rerouted = []
    reconnected = []
    other_rerouted = []
    for name in sorted(set(base_nets) & set(eco_nets)):
        base_pins, base_route = base_nets[name]
        eco_pins, eco_route = eco_nets[name]
        if base_pins != eco_pins:
            reconnected.append(name)
        if base_route != eco_route:
            rerouted.append(name)
            if base_pins == eco_pins and not touches(eco_pins):
                other_rerouted.append(name)

    # Ends whose fan-in cone holds only unchanged cells and nets are equal
    # in logic to the base, by structure. The others are reached from a
    # changed cell or net.
    directions, sequential, _ = eco_patch.read_liberty(args.liberty)
    eco_pins = {}
    for name, (pins, _) in eco_nets.items():
        eco_pins[name] = re.findall(r"\( (\S+) (\S+) \)", pins)

    outputs_of = {}
    for name, pins in eco_pins.items():
        for instance, pin in pins:
            master = eco_cells.get(instance, (None,))[0]
            if master and directions.get(master, {}).get(pin.split("[")[0]) == "output":
                outputs_of.setdefault(instance, []).append(name)

    def is_output(instance, pin):
        master = eco_cells.get(instance, (None,))[0]
        if instance == "PIN":
            return False
        return directions.get(master, {}).get(pin.split("[")[0]) == "output"

    # A net's logic changes with its driver, not with its loads
    def driver(pins_text, cells):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pins_text):
            master = cells.get(instance, (None,))[0]
            if instance == "PIN" or (master and directions.get(master, {}).get(pin.split("[")[0]) == "output"):
                return (instance, pin, master)
        return None

    seeds = set(new_nets)
    for name in set(base_nets) & set(eco_nets):
        before_driver = driver(base_nets[name][0], base_cells)
        after_driver = driver(eco_nets[name][0], eco_cells)
        if before_driver != after_driver or (after_driver and after_driver[0] in changed_cells
                                             and after_driver[0] not in moved):
            seeds.add(name)
    affected_ends = set()
    seen = set()
    stack = list(seeds)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in eco_pins.get(net, []):
            if instance == "PIN" or is_output(instance, pin):
                if instance == "PIN":
                    affected_ends.add(pin)
                continue
            master = eco_cells.get(instance, (None,))[0]
            if master is None or FILL.match(master):
                continue
            if master in sequential or master.startswith("RM_"):
                affected_ends.add(f"{instance}/{pin}")
                continue
            for out_net in outputs_of.get(instance, []):
                stack.append(out_net)
    all_ends = set()
    for name, pins in eco_pins.items():
        for instance, pin in pins:
            master = eco_cells.get(instance, (None,))[0]
            if instance == "PIN" or (master and (master in sequential or master.startswith("RM_"))
                                     and not is_output(instance, pin)):
                all_ends.add(pin if instance == "PIN" else f"{instance}/{pin}")

    def slacks(path):
        found = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                fail(f"{path}: cannot parse '{line}'")
            found[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        return found

    before = slacks(args.slack[0])
    after = slacks(args.slack[1])
    ends = []
    for key in sorted(after):
        ends.append({"end": key[0], "check": key[1], "before": before.get(key), "after": after[key]})

    ends_detail = ends
    report = {
        "cells_added": added, "cells_removed": removed, "cells_resized": resized, "cells_moved": moved,
        "fill_cells_changed": len(fill_changed),
        "cells_unchanged": unchanged_cells,
        "patch_cells_added": len(patch["added_cells"]), "patch_cells_removed": len(patch["removed_cells"]),
        "changed_ends": patch["changed_ends"],
        "nets_new": new_nets, "nets_gone": gone_nets, "nets_reconnected": reconnected,
        "nets_rerouted": len(rerouted), "nets_unchanged": len(set(base_nets) & set(eco_nets)) - len(rerouted),
        "untouched_nets_rerouted": other_rerouted,
        "ends": len(all_ends),
        "ends_reached_by_changes": sorted(affected_ends),
        "ends_reached_beyond_patch": sorted(end for end in affected_ends
                                            if end.replace("\\", "") not in patch["changed_ends"]),
        "slack_of_changed_ends": ends_detail,
    }
    Path(args.out).write_text(json.dumps(report, indent=1) + "\n")
    print(f"eco report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {unchanged_cells} unchanged; {len(new_nets)} nets new, {len(gone_nets)} gone, "
          f"{len(rerouted)} rerouted, of which {len(other_rerouted)} join only unchanged cells; "
          f"{len(fill_changed)} fill cells changed; {len(all_ends) - len(affected_ends)} of {len(all_ends)} ends "
          f"with unchanged fan-in, {len(affected_ends)} reached by the changes")


if __name__ == "__main__":
    main()
