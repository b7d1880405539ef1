#!/usr/bin/env python3
# ============================================================================
# clear_map.py
# Spare cell map of the counter clear
# ============================================================================

import argparse
import collections
import re
import sys

COUNTERS = {"crc_errors": 0x12, "missed": 0x13, "link_drops": 0x14, "hdr_errors": 0x15, "read_drops": 0x16}

# Nets of release 1.3's netlist: the write strobe and each counter's
# address decode (run eco_count_1, section 4)
WRITE_NET = "_042320_"
ADDRESS_NETS = {"crc_errors": "_036024_", "missed": "_036028_", "link_drops": "_036033_",
                "hdr_errors": "_036025_", "read_drops": "_036021_"}

# First gate of a pair: pins that take D and the clear, the rest stay low
NAND_TYPES = {"nand2": ("A", "B"), "o21ai": ("A1", "B1"), "a21oi": ("A1", "A2"), "a22oi": ("A1", "A2")}

# Second gate of a pair: input pin, and a pin that moves to the high tie
INVERTERS = {"inv": ("A", None), "nor2": ("A", None), "xor2": ("A", "B")}

OUTPUTS = {"nand2": "Y", "o21ai": "Y", "a21oi": "Y", "a22oi": "Y", "inv": "Y", "nor2": "Y",
           "xor2": "X", "mux2": "X", "buf": "X", "buf4": "X"}


def fail(message):
    print(f"clear map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
MAX_FANOUT = 8


def read_def(path):
    places = {}
    pins = {}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
            if not match:
                fail(f"unparsed component: {text[:80]}")
            places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        else:
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                fail(f"unparsed net: {text[:80]}")
            head = re.split(r"\+\s+(?:ROUTED|USE|FIXED|COVER|SHAPE)", text, maxsplit=1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(instance, pin)] = match.group(1)
    if not places or not pins:
        fail(f"no components or nets read from {path}")
    return places, pins


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
def spare_groups(places):
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_"):
            continue
        parts = name.split("_")
        group = "_".join(parts[:4] if parts[1] in ("grid", "link") else parts[:3])
        kind = parts[-2] if not parts[-2].isdigit() else parts[-3]
        groups[group][kind].append(name)
    centres = {}
    for group, kinds in groups.items():
        members = [n for names in kinds.values() for n in names]
        centres[group] = (sum(places[n][1] for n in members) / len(members),
                          sum(places[n][2] for n in members) / len(members))
    for kinds in groups.values():
        for names in kinds.values():
            names.sort()
    return groups, centres


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, from run eco_count_1")
    parser.add_argument("--avoid", help="spares whose output the held wiring shuts in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    places, pins = read_def(args.def_file)
    groups, centres = spare_groups(places)
    avoided = set()
    if args.avoid:
        for line in open(args.avoid):
            words = line.split("#", 1)[0].split()
            if words:
                avoided.add(words[0])
    for kinds in groups.values():
        for kind in kinds:
            kinds[kind] = [n for n in kinds[kind] if n not in avoided]
    for net in [WRITE_NET] + list(ADDRESS_NETS.values()):
        if net not in pins.values():
            fail(f"decode net {net} is not in the DEF")

    lines = []

    def take(group, kind):
        names = groups[group].get(kind, [])
        return names.pop(0) if names else None

    def move(instance, pin, new_net):
        old = pins.get((instance, pin))
        if old is None:
            fail(f"{instance} {pin} is on no net")
        lines.append((instance, pin, old, new_net))

    def output(instance, kind, new_net):
        lines.append((instance, OUTPUTS[kind], "-", new_net))

    def high_tie(group):
        for (instance, pin), net in pins.items():
            if instance.startswith(group + "_tie") and pin == "L_HI":
                return net
        fail(f"{group} has no high tie")

    def nearest(point, kinds, limit):
        order = sorted(groups, key=lambda g: distance(centres[g], point))
        for group in order:
            if distance(centres[group], point) > limit:
                break
            if all(groups[group].get(k) for k in kinds):
                return group
        return None

    fanout = collections.Counter(pins.values())

    def loads(net):
        return fanout[net] - 1

    def driver(net):
        for (instance, pin), name in pins.items():
            if name == net and pin in ("X", "Y"):
                return instance, places[instance][0]
        fail(f"net {net} has no driver")

    used_groups = set()
    longest = 0.0
    every_flop = [n for n in places if re.match(r"u_cfg\.\w+_q\\\[\d+\\\]\$", n)]
    middle = (sum(places[n][1] for n in every_flop) / len(every_flop),
              sum(places[n][2] for n in every_flop) / len(every_flop))

    # The write strobe already drives six loads, so one buffer takes it to
    # the five decode gates.
    group = nearest(middle, ["buf"], args.reach)
    if group is None:
        fail("no buffer for the write strobe within reach")
    write_buffer = take(group, "buf")
    move(write_buffer, "A", WRITE_NET)
    output(write_buffer, "buf", "eco_write")
    used_groups.add(group)

    for counter, address in COUNTERS.items():
        flops = sorted(n for n in places if re.match(rf"u_cfg\.{counter}_q\\\[\d+\\\]\$", n))
        if len(flops) != 16:
            fail(f"{counter}: {len(flops)} flops, expected 16")
        centre = (sum(places[n][1] for n in flops) / 16, sum(places[n][2] for n in flops) / 16)

        # decode and two clear buffers near the counter
        group = nearest(centre, ["nand2"], args.reach)
        if group is None:
            fail(f"{counter}: no nand2 within reach")
        decode = take(group, "nand2")
        clear = f"eco_clear_n_{counter}"
        address_net = ADDRESS_NETS[counter]
        used_groups.add(group)

        # An address net at the fanout limit is decoded again by a spare of
        # its driver's kind on the driver's inputs
        if loads(address_net) >= MAX_FANOUT:
            source, master = driver(address_net)
            kind = re.sub(r"^sg13g2_|_\d+$", "", master)
            copy = take(group, kind) if kind in ("nor2", "nand2") else None
            if copy is None:
                fail(f"{address_net} is at the fanout limit and its {master} has no spare twin in {group}")
            address_net = f"eco_address_{counter}"
            for pin in ("A", "B"):
                net = pins[(source, pin)]
                if loads(net) >= MAX_FANOUT:
                    fail(f"{net} at {source}/{pin} is at the fanout limit")
                move(copy, pin, net)
            output(copy, kind, address_net)
        move(decode, "A", "eco_write")
        move(decode, "B", address_net)
        output(decode, "nand2", clear)
        branches = []
        for half in range(2):
            kind = None
            for candidate in ("buf4", "buf"):
                group = nearest(centre, [candidate], args.reach)
                if group is not None:
                    kind = candidate
                    break
            if kind is None:
                fail(f"{counter}: no buffer within reach")
            buffer = take(group, kind)
            branch = f"eco_clear_n_{counter}_{half}"
            move(buffer, "A", clear)
            output(buffer, kind, branch)
            branches.append(branch)
            used_groups.add(group)

        # a clear gate in front of each D input, the nearest first
        for index, flop in enumerate(flops):
            branch = branches[index // 8]
            point = places[flop][1:]
            data = pins[(flop, "D")]
            cleared = f"eco_d_{counter}_{index}"
            done = False
            for group in sorted(groups, key=lambda g: distance(centres[g], point)):
                reach = distance(centres[group], point)
                if reach > args.reach:
                    break
                mux = take(group, "mux2")
                if mux is not None:
                    move(mux, "A1", data)
                    move(mux, "S", branch)
                    output(mux, "mux2", cleared)
                    done = True
                else:
                    first = next((k for k in NAND_TYPES if groups[group].get(k)), None)
                    second = next((k for k in INVERTERS if groups[group].get(k)), None)
                    if first and second:
                        gate = take(group, first)
                        inverter = take(group, second)
                        middle = f"eco_nd_{counter}_{index}"
                        data_pin, clear_pin = NAND_TYPES[first]
                        move(gate, data_pin, data)
                        move(gate, clear_pin, branch)
                        output(gate, first, middle)
                        input_pin, high_pin = INVERTERS[second]
                        move(inverter, input_pin, middle)
                        if high_pin:
                            move(inverter, high_pin, high_tie(group))
                        output(inverter, second, cleared)
                        done = True
                if done:
                    lines.append((flop, "D", data, cleared))
                    used_groups.add(group)
                    longest = max(longest, reach)
                    break
            if not done:
                fail(f"{flop}: no clear gate within {args.reach:.0f} um")

    cells = len({line[0] for line in lines if line[0].startswith("spare_")})
    nets = len({net for line in lines for net in line[2:] if net != "-"})
    with open(args.out, "w") as out:
        out.write("# " + "=" * 76 + "\n# counter_clear_map.txt\n# Spare cells of the counter clear\n# " + "=" * 76 + "\n")
        out.write(f"\n# Generated by python3 scripts/clear_map.py from release 1.3's routed DEF.\n")
        out.write(f"# {cells} spare cells in {len(used_groups)} groups, {nets} nets, "
                  f"longest detour {longest:.0f} um (reach {args.reach:.0f} um)\n\n")
        for instance, pin, old, new in lines:
            out.write(f"{instance:<40} {pin:<3} {old:<30} {new}\n")
    print(f"clear map: {cells} spare cells in {len(used_groups)} groups, {nets} nets, longest {longest:.0f} um")


if __name__ == "__main__":
    main()
