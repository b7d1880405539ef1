#!/usr/bin/env python3
# ============================================================================
# eco_count.py
# Spare cells that a counter clear needs and can reach
# ============================================================================

import argparse
import collections
import math
import re
import sys

COUNTERS = ["crc_errors", "missed", "link_drops", "hdr_errors", "read_drops"]
ADDRESSES = {"crc_errors": 0x12, "missed": 0x13, "link_drops": 0x14, "hdr_errors": 0x15, "read_drops": 0x16}
OUTPUT_PINS = {"Q", "Y", "X", "Q_N", "GCLK"}
WRITE_TYPE = 1
SETUP_TARGET = 0.79


def fail(message):
    print(f"eco count: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist, placement and slack
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("-"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                fail(f"unparsed component line: {line.strip()[:80]}")
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        fail(f"no components read from {path}")
    return places


def read_slacks(path, kind):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[2] == kind:
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], math.inf))
    if not slacks:
        fail(f"no {kind} slack in {path}")
    return slacks


# ----------------------------------------------------------------------------
# Drive and wire values
# ----------------------------------------------------------------------------
def cell_delay_table(liberty_text, cell):
    start = liberty_text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{cell} not in the Liberty file")
    body = liberty_text[start:start + 120000]
    table = body.find("cell_rise")
    index = re.search(r'index_2\s*\(\s*"([^"]+)"', body[table:])
    values = re.search(r'values\s*\(\s*\\?\s*"([^"]+)"', body[table:])
    if not index or not values:
        fail(f"no delay table for {cell}")
    loads = [float(v) for v in index.group(1).split(",")]
    delays = [float(v) for v in values.group(1).split(",")]
    return loads, delays


def drive(liberty_text, cell):
    loads, delays = cell_delay_table(liberty_text, cell)
    resistance = (delays[5] - delays[3]) / (loads[5] - loads[3])
    return delays[0], resistance


def wire_values(rc_path):
    text = open(rc_path).read()
    match = re.search(r"signal\s+([\d.eE+-]+)\s+([\d.eE+-]+)", text)
    factor = re.search(r"rc_cap_factor\s+([\d.]+)", text)
    if not match or not factor:
        fail(f"no signal wire values in {rc_path}")
    return float(match.group(1)), float(match.group(2)) * float(factor.group(1))


# ----------------------------------------------------------------------------
# Logic of the write decode
# ----------------------------------------------------------------------------
FUNCTIONS = {
    "inv": lambda p, m: ~p["A"] & m,
    "buf": lambda p, m: p["A"],
    "nand2": lambda p, m: ~(p["A"] & p["B"]) & m,
    "nand2b": lambda p, m: ~(~p["A_N"] & p["B"]) & m,
    "nor2": lambda p, m: ~(p["A"] | p["B"]) & m,
    "nor2b": lambda p, m: ~(p["A"] | ~p["B_N"]) & m,
    "and2": lambda p, m: p["A"] & p["B"],
    "or2": lambda p, m: p["A"] | p["B"],
    "and3": lambda p, m: p["A"] & p["B"] & p["C"],
    "or3": lambda p, m: p["A"] | p["B"] | p["C"],
    "nand3": lambda p, m: ~(p["A"] & p["B"] & p["C"]) & m,
    "nor3": lambda p, m: ~(p["A"] | p["B"] | p["C"]) & m,
    "nand4": lambda p, m: ~(p["A"] & p["B"] & p["C"] & p["D"]) & m,
    "nor4": lambda p, m: ~(p["A"] | p["B"] | p["C"] | p["D"]) & m,
    "and4": lambda p, m: p["A"] & p["B"] & p["C"] & p["D"],
    "or4": lambda p, m: p["A"] | p["B"] | p["C"] | p["D"],
    "a21oi": lambda p, m: ~((p["A1"] & p["A2"]) | p["B1"]) & m,
    "o21ai": lambda p, m: ~((p["A1"] | p["A2"]) & p["B1"]) & m,
    "a21o": lambda p, m: (p["A1"] & p["A2"]) | p["B1"],
    "xor2": lambda p, m: p["A"] ^ p["B"],
    "xnor2": lambda p, m: ~(p["A"] ^ p["B"]) & m,
}


def decode_nets(cells, drivers, sources):
    width = len(sources)
    mask = (1 << (1 << width)) - 1
    values = {}
    for position, net in enumerate(sources):
        pattern = 0
        for row in range(1 << width):
            if row >> position & 1:
                pattern |= 1 << row
        values[net] = pattern

    def value(net, depth):
        if net in values:
            return values[net]
        if depth == 0 or net not in drivers:
            return None
        master, pins = cells[drivers[net]]
        kind = re.sub(r"^sg13g2_|_\d+$", "", master)
        if kind not in FUNCTIONS:
            return None
        inputs = {}
        for pin, input_net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            inputs[pin] = value(input_net, depth - 1)
            if inputs[pin] is None:
                return None
        result = FUNCTIONS[kind](inputs, mask)
        values[net] = result
        return result

    found = {}
    for net in drivers:
        result = value(net, 6)
        if result is not None and net not in sources:
            found.setdefault(result, net)
    return found, mask


def term(sources, condition):
    pattern = 0
    for row in range(1 << len(sources)):
        bits = {net: row >> i & 1 for i, net in enumerate(sources)}
        if condition(bits):
            pattern |= 1 << row
    return pattern


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, help="slow corner timing table of the func mode")
    parser.add_argument("--hold", required=True, help="fast corner timing table of the func mode")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    places = read_places(args.def_file)
    setup = read_slacks(args.setup, "setup")
    recovery = read_slacks(args.setup, "recovery")
    hold = read_slacks(args.hold, "hold")
    liberty = open(args.liberty).read()
    wire_r, wire_c = wire_values(args.rc)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    flops = {}
    for counter in COUNTERS:
        names = [n for n in cells if re.match(rf"u_cfg\.{counter}_q\[\d+\]\$", n)]
        if len(names) != 16:
            fail(f"{counter}: {len(names)} flops, expected 16")
        flops[counter] = names
    every_flop = [n for c in COUNTERS for n in flops[c]]
    for name in every_flop:
        if name not in places:
            fail(f"{name} not placed")

    print("1 Counter flops")
    print()
    print("=============  =====  ====================  ===========  ==========  ============")
    print("Counter        Flops  Box (um)              Setup, slow  Hold, fast  Recovery")
    print("=============  =====  ====================  ===========  ==========  ============")
    worst_setup = math.inf
    for counter in COUNTERS:
        xs = [places[n][1] for n in flops[counter]]
        ys = [places[n][2] for n in flops[counter]]
        s = min(setup.get(f"{n}/D", math.inf) for n in flops[counter])
        h = min(hold.get(f"{n}/D", math.inf) for n in flops[counter])
        r = min(recovery.get(f"{n}/RESET_B", math.inf) for n in flops[counter])
        if math.inf in (s, h, r):
            fail(f"{counter}: a flop has no setup, hold or recovery slack")
        worst_setup = min(worst_setup, s)
        box = f"{min(xs):.0f}-{max(xs):.0f} x {min(ys):.0f}-{max(ys):.0f}"
        print(f"{counter.upper():<13}  {16:>5}  {box:<20}  {s:>+11.3f}  {h:>+10.3f}  {r:>+12.3f}")
    print("=============  =====  ====================  ===========  ==========  ============")
    print()

    # Reach: the D net runs to the group and back, driven by x1 cells
    intrinsic, resistance = drive(liberty, "sg13g2_mux2_1")
    _, source_resistance = drive(liberty, "sg13g2_xor2_1")
    budget = worst_setup - SETUP_TARGET - intrinsic
    a = wire_r * wire_c
    b = (resistance + source_resistance) * wire_c
    delay_reach = (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)
    limit = re.search(r"default_max_transition\s*:\s*([\d.]+)", liberty)
    if not limit:
        fail("no default_max_transition in the Liberty file")
    max_transition = float(limit.group(1))
    slew_reach = max_transition / (2.2 * source_resistance * wire_c)
    reach = min(delay_reach, slew_reach)
    print("2 Reach")
    print()
    print(f"worst counter D slack, slow      {worst_setup:+.3f} ns")
    print(f"setup target of register ends    {SETUP_TARGET:+.3f} ns")
    print(f"clear gate, intrinsic (mux2_1)   {intrinsic:.3f} ns")
    print(f"drive resistance mux2_1 / xor2_1 {resistance:.2f} / {source_resistance:.2f} kohm")
    print(f"signal wire                      {wire_r * 1000:.2f} ohm/um, {wire_c * 1000:.4f} fF/um")
    print(f"reach by delay (one way)         {delay_reach:.0f} um")
    print(f"reach by slew, {max_transition:.2f} ns limit     {slew_reach:.0f} um")
    print(f"reach (one way, route length)    {reach:.0f} um")
    print()

    groups = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith("spare_"):
            parts = name.split("_")
            group = "_".join(parts[:4] if parts[1] in ("grid", "link") else parts[:3])
            groups[group].append((name, master, x, y))

    print("3 Spare groups within reach")
    print()
    rows = []
    for group, members in groups.items():
        gx = sum(m[2] for m in members) / len(members)
        gy = sum(m[3] for m in members) / len(members)
        near = min(abs(gx - places[n][1]) + abs(gy - places[n][2]) for n in every_flop)
        rows.append((near, group, members))
    rows.sort()
    kinds_total = collections.Counter()
    print("=======================  ===========  =====")
    print("Group                    Nearest (um)  Cells")
    print("=======================  ===========  =====")
    within = [r for r in rows if r[0] <= reach]
    for near, group, members in within:
        kinds = collections.Counter(re.sub(r"^sg13g2_", "", m[1]) for m in members)
        kinds_total.update(kinds)
        print(f"{group:<23}  {near:>11.0f}  {len(members):>5}")
    print("=======================  ===========  =====")
    print()
    print(f"{len(within)} groups within {reach:.0f} um of a counter flop; kinds: " +
          ", ".join(f"{k} {v}" for k, v in sorted(kinds_total.items())))
    print()

    # Decode nets of the 1.3 netlist
    sources = ["u_ingest.head_valid", "u_ingest.head_word[31]"] + \
              [f"u_ingest.head_word[{i}]" for i in range(28, 31)] + \
              [f"u_ingest.head_word[{i}]" for i in range(20, 28)]
    for net in sources:
        if net not in drivers:
            fail(f"decode source {net} has no driver")
    found, mask = decode_nets(cells, drivers, sources)

    def address_bits(bits):
        return sum(bits[f"u_ingest.head_word[{20 + i}]"] << i for i in range(8))

    def write(bits):
        kind = sum(bits[f"u_ingest.head_word[{28 + i}]"] << i for i in range(3))
        return bits["u_ingest.head_valid"] and bits["u_ingest.head_word[31]"] and kind == WRITE_TYPE

    wanted = {"is_write": lambda b: write(b)}
    for counter in COUNTERS:
        wanted[f"address {ADDRESSES[counter]:#04x}"] = lambda b, a=ADDRESSES[counter]: address_bits(b) == a
        wanted[f"write {ADDRESSES[counter]:#04x}"] = lambda b, a=ADDRESSES[counter]: write(b) and address_bits(b) == a
    wanted["address 0x1x"] = lambda b: address_bits(b) >> 4 == 1
    wanted["write 0x1x"] = lambda b: write(b) and address_bits(b) >> 4 == 1
    print("4 Decode nets of the netlist")
    print()
    for label, condition in wanted.items():
        pattern = term(sources, condition)
        direct = found.get(pattern)
        inverted = found.get(~pattern & mask)
        where = direct or (f"inverse on {inverted}" if inverted else "none")
        print(f"{label:<16} {where}")
    print()

    # Clear in front of each D input: a mux2 with a tied input, or a
    # nand-type gate and an inverter, four flops a grid group
    print("5 Clear in front of each D input")
    print()
    free = {}
    for near, group, members in within:
        kinds = collections.Counter(re.sub(r"^sg13g2_|_\d+$", "", m[1]) for m in members)
        nand_type = kinds["nand2"] + kinds["o21ai"] + kinds["a21oi"] + kinds["a22oi"]
        inverters = kinds["inv"] + kinds["nor2"] + kinds["xor2"]
        pairs = min(nand_type, inverters)
        free[group] = {"mux": kinds["mux2"], "pairs": pairs, "spare_nand": nand_type - pairs,
                       "buffers": kinds["buf"] + kinds["buf4"] + kinds["dlygate4sd3"],
                       "x": sum(m[2] for m in members) / len(members),
                       "y": sum(m[3] for m in members) / len(members)}
    used = collections.Counter()
    longest = 0.0
    cells_used = collections.Counter()
    for name in sorted(every_flop, key=lambda n: (places[n][1], places[n][2])):
        choices = sorted(free.items(), key=lambda kv: abs(kv[1]["x"] - places[name][1]) + abs(kv[1]["y"] - places[name][2]))
        for group, room in choices:
            distance = abs(room["x"] - places[name][1]) + abs(room["y"] - places[name][2])
            if distance > reach:
                fail(f"{name}: no free clear gate within {reach:.0f} um")
            if room["mux"]:
                room["mux"] -= 1
                cells_used["mux2"] += 1
            elif room["pairs"]:
                room["pairs"] -= 1
                cells_used["nand-type and inverter"] += 2
            else:
                continue
            used[group] += 1
            longest = max(longest, distance)
            break
    decode = len(COUNTERS)
    buffers = 2 * len(COUNTERS)
    total = sum(cells_used.values()) + decode + buffers
    print(f"clear gates: {cells_used['mux2']} mux2, {cells_used['nand-type and inverter'] // 2} nand-type and inverter pairs")
    print(f"groups used: {len(used)}, longest detour to a group: {longest:.0f} um (reach {reach:.0f} um)")
    print(f"decode: {decode} nand2 on is_write and the address nets, clear buffers: {buffers}")
    print(f"cells of a clear per counter: {total}, flops: 0")
    print()

    # Reset leaf nets that a clear through RESET_B would have to split
    print("6 Reset leaf nets of the counters")
    print()
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    reset_nets = collections.Counter(cells[n][1]["RESET_B"] for n in every_flop)
    only = [net for net in reset_nets if all(load in every_flop for load in loads[net])]
    print(f"leaf nets: {len(reset_nets)}, most counter loads on one: {max(reset_nets.values())}, "
          f"serving only counter flops: {len(only)}")
    print()

    # Reach of every register group on this layout
    print("7 Nearest spare group of each register, by unit")
    print()
    centres = [(sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
               for _, _, members in rows]
    by_unit = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if "CLK" not in pins or name.startswith("spare_") or name not in places:
            continue
        unit = name.split(".")[0] if "." in name else "top"
        if re.search(r"\.(cap|port)_|_port_|capture", name):
            unit += " (SRAM capture and port)"
        x, y = places[name][1], places[name][2]
        by_unit[unit].append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    print("==================================  =====  ========  ========  ==============")
    print("Unit                                Cells  Mean, um  Max, um   Over 150 um")
    print("==================================  =====  ========  ========  ==============")
    for unit in sorted(by_unit):
        values = by_unit[unit]
        over = sum(1 for v in values if v > 150)
        print(f"{unit:<34}  {len(values):>5}  {sum(values) / len(values):>8.0f}  {max(values):>8.0f}  {over:>14}")
    print("==================================  =====  ========  ========  ==============")
    print()


if __name__ == "__main__":
    main()
