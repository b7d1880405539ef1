#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cells unchanged and unused since their creation
# ============================================================================

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(.+)_([a-z0-9]+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with master and place, and the pins of every net."""
    components = {}
    nets = {}
    section = None
    statement = []
    found_sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    found_sections.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            head = text.split()
            if len(head) < 3 or head[0] != "-":
                continue
            name = plain(head[1])
            if section == "COMPONENTS":
                placement = PLACEMENT.search(text)
                if placement is None:
                    components[name] = (head[2], None)
                else:
                    components[name] = (head[2], (int(placement.group(2)), int(placement.group(3)),
                                                  placement.group(4)))
            elif section == "NETS":
                connections = text.split("+", 1)[0]
                pins = [(plain(inst), pin) for inst, pin in PIN.findall(connections)
                        if not re.fullmatch(r"-?\d+|\*", inst)]
                nets[name] = pins
    missing = {"COMPONENTS", "NETS"} - found_sections
    if missing:
        raise ValueError(f"{path}: no {' or '.join(sorted(missing))} section")
    return components, nets


def chain_loads(net, nets, masters, net_of):
    """Loads of a flop's output other than scan data pins and scan_out,
    followed through the buffers and delay cells of the chain."""
    others = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out["):
                continue
            if pin == "SCD" or pin in ("Q", "X"):
                continue
            if pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                out = net_of.get((inst, "X"))
                if out is not None:
                    pending.append(out)
                continue
            others.append(f"{inst}/{pin}")
    return others


def read_inputs(paths):
    """Signal input pins of each cell in the LEF files."""
    inputs = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = set()
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
    return inputs


def read_used(path):
    """Spare pins that a metal-only change connects, with their new nets."""
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: want 'instance pin old_net new_net'")
        if words[0].startswith("spare_"):
            used[(plain(words[0]), words[1])] = plain(words[3])
    if not used:
        raise ValueError(f"{path}: no spare in the map")
    return used


def pin_direction(master, pin):
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "out"
    return "out" if pin in ("Y", "X", "Q") else "in"


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a final DEF against their creation")
    parser.add_argument("--start", required=True, help="DEF written when the spares were made")
    parser.add_argument("--final", required=True, help="final DEF under test")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF for the input pins")
    parser.add_argument("--used", help="map of a metal-only change: instance pin old_net new_net")
    args = parser.parse_args()

    try:
        start, _ = read_def(args.start)
        final, nets = read_def(args.final)
        inputs = read_inputs(args.lef)
        used = read_used(args.used) if args.used else {}
    except (OSError, ValueError) as error:
        print(f"FAIL  spare check could not read its input: {error}")
        return 1

    start = {name: value for name, value in start.items() if name.startswith("spare_")}
    masters = {name: value[0] for name, value in final.items()}
    final = {name: value for name, value in final.items() if name.startswith("spare_")}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    failures = []
    if not start:
        failures.append(f"no spare cell in {args.start}")

    # Master and place
    for name, (master, place) in sorted(start.items()):
        if name not in final:
            failures.append(f"{name} removed")
            continue
        final_master, final_place = final[name]
        if final_master != master:
            failures.append(f"{name} resized from {master} to {final_master}")
        if place is None or final_place is None or place[:3] != final_place[:3]:
            failures.append(f"{name} moved from {place} to {final_place}")
    for name in sorted(set(final) - set(start)):
        failures.append(f"{name} is not a spare of the start")

    # Connections: gates drive nothing, inputs stay on the group's own tie
    # cells, and a flop's output feeds only the chain
    # Every input of a spare gate is connected, since an open input floats
    for name, (master, _) in sorted(start.items()):
        kind = SPARE.match(name)
        if kind is None or kind.group(2) in ("tie", "flop") or name not in final:
            continue
        if master not in inputs:
            failures.append(f"{name}: no LEF cell {master}")
            continue
        for pin in sorted(inputs[master]):
            if (name, pin) not in net_of:
                failures.append(f"{name}/{pin} is open")

    for net, pins in sorted(nets.items()):
        if not any(inst.startswith("spare_") for inst, _ in pins):
            continue
        spare_pins = [(inst, pin) for inst, pin in pins if inst in start and (inst, pin) not in used]
        for inst, pin in spare_pins:
            master = start[inst][0]
            kind = SPARE.match(inst)
            group = kind.group(1) if kind else None
            if kind is None:
                failures.append(f"{inst} does not follow the spare naming")
                continue
            if kind.group(2) == "tie":
                outside = [f"{i}/{p}" for i, p in pins
                           if (i, p) != (inst, pin) and not i.startswith(f"spare_{group}_")]
                if outside:
                    failures.append(f"tie {inst} drives {', '.join(outside[:3])} outside its group")
            elif kind.group(2) == "flop":
                if pin == "Q":
                    loads = chain_loads(net, nets, masters, net_of)
                    if loads:
                        failures.append(f"{inst}/Q feeds {', '.join(loads[:3])}, not the chain alone")
            elif pin_direction(master, pin) == "out":
                failures.append(f"{inst}/{pin} drives net {net}")
            else:
                drivers = [i for i, p in pins if i.startswith(f"spare_{group}_tie_")]
                if not drivers:
                    failures.append(f"{inst}/{pin} is on net {net}, not on a tie cell of its group")

    # Used spares connected as the map says
    for (inst, pin), net in sorted(used.items()):
        if inst not in start:
            failures.append(f"{inst} in the map is not a spare of the start")
        elif net_of.get((inst, pin)) != net:
            failures.append(f"used {inst}/{pin} is on {net_of.get((inst, pin), 'no net')}, "
                            f"the map gives {net}")

    for failure in failures[:50]:
        print(f"FAIL  {failure}")
    if len(failures) > 50:
        print(f"FAIL  and {len(failures) - 50} more")
    flops = sum(1 for name in start if SPARE.match(name) and SPARE.match(name).group(2) == "flop")
    if failures:
        print(f"spare check: FAIL, {len(failures)} findings over {len(start)} spare cells")
        return 1
    cells = len({inst for inst, _ in used})
    print(f"spare check: PASS, {len(start)} spare cells ({flops} flops) keep their master and place, "
          f"{cells} used as the map says and the rest their tie-offs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
