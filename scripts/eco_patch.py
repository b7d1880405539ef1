#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a routed netlist from two syntheses
# ============================================================================
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_antennanp", "sg13g2_inv_")


def fail(message):
    print(f"eco patch: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
def python_of(function):
    """A Liberty function as a Python expression on integers"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "0":
        return "0"
    if text.strip() == "1":
        return "ONE"
    return text


def read_liberty(paths):
    """{cell: {pin: direction}}, the set of sequential cells and
    {cell: {output pin: expression}} of the others"""
    pins = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
            if match and cell:
                if match.group(1) == "bus" or "[" not in match.group(2):
                    pin = match.group(2)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
            if match and cell and pin and pin not in pins[cell]:
                pins[cell][pin] = match.group(1)
            match = re.match(r"function\s*:\s*\"([^\"]+)\"", stripped)
            if match and cell and pin:
                functions[cell][pin] = python_of(match.group(1))
            if re.match(r"(ff|latch|clock_gating_integrated_cell)\b", stripped) and cell:
                sequential.add(cell)
    for cell in sequential:
        functions.pop(cell, None)
    return pins, sequential, functions


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions, physical=False):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for statement in text.split(";"):
            statement = statement.strip()
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name_of(name)] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name_of(name)}[{bit}]"] = direction
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("module", "wire", "input", "output", "assign", "endmodule"):
                continue
            master, name, body = match.group(1), name_of(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [name_of(bit) for bit in expression.strip("{} \n").split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif expression:
                    pins[pin] = name_of(expression)
            self.cells[name] = (master, pins)
        for name, (master, pins) in list(self.cells.items()):
            if master not in directions:
                if physical and not pins:
                    del self.cells[name]
                    continue
                fail(f"{path}: no Liberty view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin.split("[")[0])
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))


def is_leaf_cell(master, sequential):
    return master in sequential or master.startswith("RM_")


# Patterns of each leaf: blocks of 1,024 bits with a one in 2, 4 and 16 bits,
# and the complements, so that wide AND and OR terms are met too
BLOCK = 1024
BIASES = (1, 2, 4, 8, -2, -4, -8)
MIN_TOGGLES = 64


def simulate(netlist, functions, sequential):
    """{net: value} over random patterns, leaves drawn from their names"""
    width = BLOCK * len(BIASES)
    mask = (1 << width) - 1
    values = {}

    def drawn(key):
        source = random.Random(hashlib.sha1(key.encode()).hexdigest())
        value = 0
        for bias in BIASES:
            block = (1 << BLOCK) - 1
            for _ in range(abs(bias)):
                block &= source.getrandbits(BLOCK)
            if bias < 0:
                block ^= (1 << BLOCK) - 1
            value = (value << BLOCK) | block
        return value

    for net, (name, pin) in netlist.drivers.items():
        if name == "":
            values[net] = drawn(f"port {pin}")
        elif is_leaf_cell(netlist.cells[name][0], sequential):
            values[net] = drawn(f"cell {name} {pin}")
    pending = defaultdict(int)
    waiting = defaultdict(list)
    ready = []
    for name, (master, pins) in netlist.cells.items():
        if is_leaf_cell(master, sequential) or master not in functions:
            continue
        count = 0
        for pin, net in pins.items():
            if pin in functions[master]:
                continue
            if net not in values:
                if net not in netlist.drivers:
                    values[net] = drawn(f"undriven {net}")
                else:
                    count += 1
                    waiting[net].append(name)
        pending[name] = count
        if count == 0:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, pins = netlist.cells[name]
        inputs = {pin: values[net] for pin, net in pins.items() if pin not in functions[master]}
        for out_pin, expression in functions[master].items():
            if out_pin not in pins:
                continue
            net = pins[out_pin]
            values[net] = eval(expression, {"__builtins__": {}}, dict(inputs, ONE=mask)) & mask
            for other in waiting.pop(net, []):
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
    if done != len(pending):
        fail(f"{len(pending) - done} cells of logic were never evaluated; a loop or an unknown cell")
    return values


def endpoints(netlist, sequential, directions):
    """{(instance, pin): net} of register, macro and output port inputs"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_leaf_cell(master, sequential):
            for pin, net in pins.items():
                if directions[master].get(pin.split("[")[0]) != "output":
                    found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("", port)] = port
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--template", required=True, help="Tcl of the edits, with the lists left out")
    parser.add_argument("--tcl", required=True, help="edits for the router's database")
    parser.add_argument("--report", required=True, help="patch summary, JSON")
    args = parser.parse_args()

    directions, sequential, functions = read_liberty(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions, physical=True)

    # Registers and macros are paired by name, so none may appear or go
    for name, (master, _) in new.cells.items():
        if is_leaf_cell(master, sequential) and name not in old.cells:
            fail(f"register or macro {name} is new; this patch adds none")
    for name, (master, _) in old.cells.items():
        if is_leaf_cell(master, sequential) and name not in new.cells:
            fail(f"register or macro {name} is gone; this patch removes none")
        if is_leaf_cell(master, sequential) and name not in routed.cells:
            fail(f"register or macro {name} is not in the routed netlist")

    # Ends whose function differs on the same random leaf values. A miss
    # here leaves a difference that the equivalence proof of the patched
    # netlist against the new synthesis finds.
    old_values = simulate(old, functions, sequential)
    new_values = simulate(new, functions, sequential)
    old_ends = endpoints(old, sequential, directions)
    new_ends = endpoints(new, sequential, directions)
    changed = {}
    for end, net in new_ends.items():
        if end not in old_ends:
            fail(f"end {end} has no counterpart in the released synthesis")
        if new_values.get(net) != old_values.get(old_ends[end]):
            changed[end] = net

    # Released nets that the routed netlist still drives, by their patterns,
    # drivers other than buffers and inverters first
    def plain(net):
        name = old.drivers[net][0]
        return not re.match(r"sg13g2_(buf|inv|dlygate)", old.cells[name][0])

    # A net that the patterns hardly ever set or clear, such as a compare
    # of two words, may match a released net by chance, so it is copied
    width = BLOCK * len(BIASES)

    def lively(value):
        ones = bin(value).count("1")
        return MIN_TOGGLES <= ones <= width - MIN_TOGGLES

    released = {}
    for net in sorted(old.drivers, key=lambda item: (not plain(item) if old.drivers[item][0] else True, item)):
        name, pin = old.drivers[net]
        if name and name in routed.cells and pin in routed.cells[name][1] and net in old_values:
            released.setdefault(old_values[net], (name, pin))

    # The fan-in cones of the changed ends are copied from the new synthesis
    # down to registers, macros, ports and the released nets of the same
    # patterns, which the proof of the patched netlist confirms
    copied = {}
    shared = {}
    stack = list(changed.values())
    while stack:
        net = stack.pop()
        if net in copied or net in shared:
            continue
        name, out_pin = new.drivers.get(net, (None, None))
        if name is None:
            fail(f"net {net} of the new synthesis has no driver")
        if name == "" or is_leaf_cell(new.cells[name][0], sequential):
            continue
        if new_values.get(net) in released and net not in changed.values() and lively(new_values[net]):
            shared[net] = released[new_values[net]]
            continue
        master, pins = new.cells[name]
        copied[net] = (name, master, out_pin, pins)
        stack.extend(other for pin, other in pins.items() if pin != out_pin)

    net_names = {}
    cell_names = {}
    for count, net in enumerate(sorted(copied)):
        net_names[net] = f"{args.prefix}n{count}"
        cell_names[net] = f"{args.prefix}c{count}"

    def routed_leaf(net):
        """The routed net of a register, macro or input port leaf"""
        name, pin = new.drivers[net]
        if name == "":
            loads = [load for load in routed.loads.get(pin, []) if load[0]
                     and routed.cells[load[0]][0].startswith("sg13g2_buf_") and load[0] not in old.cells]
            if len(loads) == 1:
                return routed.cells[loads[0][0]][1]["X"]
            return pin
        net_name = routed.cells[name][1].get(pin)
        if net_name is None:
            fail(f"{name}/{pin} is not connected in the routed netlist")
        return net_name

    def source(net):
        if net in net_names:
            return net_names[net]
        if net in shared:
            name, pin = shared[net]
            return routed.cells[name][1][pin]
        return routed_leaf(net)

    def word(name):
        return "{" + name + "}"

    new_nets = [net_names[net] for net in sorted(net_names, key=lambda item: net_names[item])]
    new_cells = []
    for net in sorted(copied, key=lambda item: cell_names[item]):
        name, master, out_pin, pins = copied[net]
        connections = []
        for pin, other in sorted(pins.items()):
            target = net_names[net] if pin == out_pin else source(other)
            connections += [pin, word(target)]
        new_cells.append(f"{{{word(cell_names[net])} {master} {{{' '.join(connections)}}}}}")

    # Ends of the routed netlist: a register or macro pin, or the input of
    # the buffer that drives an output port
    ends = []
    reconnected = []
    former = []
    for (name, pin), net in sorted(changed.items()):
        if name == "":
            driver = routed.drivers.get(pin)
            if driver is None or not driver[0]:
                fail(f"output {pin} has no driver in the routed netlist")
            buffer = driver[0]
            if not (routed.cells[buffer][0].startswith("sg13g2_buf_") and buffer not in old.cells):
                fail(f"output {pin} is driven by {buffer}, not by a port buffer")
            name, pin = buffer, "A"
        former.append(routed.cells[name][1].get(pin))
        ends.append(f"{{{word(name)} {pin} {word(source(net))}}}")
        reconnected.append((name, pin))

    # Logic that no longer reaches an end goes, with its antenna cells
    loads = {net: set(items) for net, items in routed.loads.items()}
    for net in copied:
        for pin, other in copied[net][3].items():
            if pin != copied[net][2] and other not in net_names:
                loads.setdefault(source(other), set()).add((cell_names[net], pin))
    for ((name, pin), net) in zip(reconnected, [source(net) for net in [changed[end] for end in sorted(changed)]]):
        loads.setdefault(net, set()).add((name, pin))
    for (name, pin), net in zip(reconnected, former):
        if net is not None:
            loads.get(net, set()).discard((name, pin))
    gone = set()
    work = [routed.drivers[net][0] for net in former if net in routed.drivers]
    while work:
        name = work.pop()
        if not name or name in gone or name not in routed.cells:
            continue
        master, pins = routed.cells[name]
        if is_leaf_cell(master, sequential) or master not in functions or master.startswith("sg13g2_tie"):
            continue
        outputs = [net for pin, net in pins.items() if pin in functions[master]]
        live = [load for net in outputs for load in loads.get(net, set())
                if load[0] not in routed.cells or not routed.cells[load[0]][0].startswith("sg13g2_antennanp")]
        if live:
            continue
        gone.add(name)
        for net in outputs:
            gone.update(load[0] for load in loads.get(net, set()) if load[0] in routed.cells)
        for pin, net in pins.items():
            if pin in functions[master]:
                continue
            loads.get(net, set()).discard((name, pin))
            driver = routed.drivers.get(net)
            if driver and driver[0]:
                work.append(driver[0])

    # The edits as lists in the template's plain Tcl
    template = Path(args.template).read_text()
    fill = {"@NEW_NETS@": new_nets, "@NEW_CELLS@": new_cells, "@ENDS@": ends,
            "@DEAD_CELLS@": [word(name) for name in sorted(gone)]}
    for key, items in fill.items():
        if template.count(key) != 1:
            fail(f"template {args.template} holds {key} {template.count(key)} times")
        template = template.replace(key, "\n  " + "\n  ".join(items) + "\n" if items else "")
    Path(args.tcl).write_text(template)

    summary = {
        "changed_ends": sorted(f"{name}/{pin}" if name else pin for name, pin in changed),
        "added_cells": {cell_names[net]: copied[net][1] for net in copied},
        "removed_cells": {name: routed.cells[name][0] for name in sorted(gone)},
        "reconnected_pins": [f"{name}/{pin}" for name, pin in reconnected],
        "shared_nets": len(shared),
        "old_cells": len(old.cells), "new_cells": len(new.cells), "routed_cells": len(routed.cells),
    }
    Path(args.report).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    print(f"eco patch: {len(changed)} ends changed, {len(copied)} cells added, {len(gone)} removed, "
          f"{len(reconnected)} pins connected again")


if __name__ == "__main__":
    main()
