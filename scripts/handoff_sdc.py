#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Self-contained hand-off SDC of one mode
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# Commands whose lines may be merged over their objects and reordered
MERGED = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
          "set_case_analysis")

# Clocks, their margins and the case analysis that selects them
CLOCKS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
          "set_case_analysis", "set_clock_latency", "set_clock_groups")

# The chip's own environment under a hierarchy
ENVIRONMENT = ("set_load", "set_driving_cell", "set_timing_derate", "set_input_transition")

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\] ")
OBJECT = re.compile(r"\[get_(ports|pins) \{([^}]+)\}\]$")


def fail(message):
    print(f"handoff_sdc: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    """Statements of a written SDC, continuation lines joined"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    statements = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1].rstrip() + " "
            continue
        line = (pending + line.strip()).strip()
        pending = ""
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        statements.append(re.sub(r"\s+", " ", line))
    if pending:
        fail(f"{path} ends inside a continued line")
    if not statements:
        fail(f"{path} holds no constraints")
    return statements


def read_latency(path):
    """{pin: (clock, early, late)} of one corner"""
    found = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    return found


def side_of(statement):
    """Which arrival of the reference pin a budget counts from"""
    command = statement.split()[0]
    tokens = statement.split()
    if ("-max" in tokens) == ("-min" in tokens):
        fail(f"a referenced budget needs exactly one of -max and -min: {statement}")
    late = "-max" in tokens
    if command == "set_input_delay":
        return "late" if late else "early"
    if command == "set_output_delay":
        return "early" if late else "late"
    fail(f"-reference_pin on {command}")


def resolve(statements, latency, corner):
    """Statements with each reference pin replaced by the corner's latency"""
    resolved = []
    clocks = set()
    for statement in statements:
        match = REFERENCE.search(statement)
        if not match:
            resolved.append(statement)
            continue
        pin = match.group(1)
        if pin not in latency:
            fail(f"no latency of {pin} at the {corner} corner")
        clock = latency[pin][0]
        if clock != "clk_core":
            fail(f"reference pin {pin} is on {clock}; only clk_core budgets are referenced")
        clocks.add(clock)
        tokens = statement.replace(match.group(0), "").split(" ")
        value = tokens[1]
        try:
            float(value)
        except ValueError:
            fail(f"cannot read the delay of: {statement}")
        side = side_of(statement)
        sign = "+" if tokens[0] == "set_input_delay" else "-"
        tokens[1] = f"[expr {{{value} {sign} $icic_core_latency($icic_corner,{side})}}]"
        resolved.append(" ".join(tokens))
    return resolved


def wrap(names, width=72):
    """Object names in continued lines of about width characters"""
    rows = [[]]
    for name in names:
        if rows[-1] and len(" ".join(rows[-1] + [name])) > width:
            rows.append([])
        rows[-1].append(name)
    return " \\\n    ".join(" ".join(row) for row in rows)


def merge(statements):
    """Merge runs of one command that differ only in their last object"""
    merged = []
    index = 0
    while index < len(statements):
        command = statements[index].split()[0]
        if command not in MERGED:
            merged.append(statements[index])
            index += 1
            continue
        groups = {}
        while index < len(statements) and statements[index].split()[0] == command:
            statement = statements[index]
            match = OBJECT.search(statement)
            if not match:
                groups.setdefault(statement, None)
            else:
                key = (statement[:match.start()], match.group(1))
                groups.setdefault(key, []).append(match.group(2))
            index += 1
        for key, names in groups.items():
            if names is None:
                merged.append(key)
                continue
            head, kind = key
            merged.append(f"{head}[icic_{kind} {{{wrap(names)}}}]")
    return merged


EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
PORT_LIST = re.compile(r"-(from|to) (\[list (?:\[get_ports \{[^}]+\}\] ?)+\]|\[get_ports \{[^}]+\}\])")


def localize(statement):
    """Object lookups that follow icic_path"""
    if statement.split()[0] in EXCEPTIONS:
        def through(match):
            names = re.findall(r"\[get_ports \{([^}]+)\}\]", match.group(2))
            return f"{{*}}[icic_{match.group(1)} {{{' '.join(names)}}}]"
        statement = PORT_LIST.sub(through, statement)
    return re.sub(r"\[get_(ports|pins) \{", r"[icic_\1 {", statement)


def write(path, mode, latencies, statements):
    rule = "# " + "=" * 76
    name = Path(path).name
    lines = [
        rule,
        f"# {name}",
        f"# {mode.capitalize()}-mode hand-off constraints of the routed block",
        rule,
        "# Generated by scripts/handoff_sdc.py from the constraints as the timer",
        "# resolved them on the delivered layout, one session a corner (flow/handoff.tcl,",
        "# step sdc). Edit the project's constraints, not this file.",
        "#",
        "# The budgets of the ports on clk_core count from the clock's arrival at",
        "# the block's registers, stated below for each corner. icic_corner selects",
        "# the corner (slow when unset) and icic_path is the block's instance path,",
        "# empty at its top. Under a hierarchy the drivers, loads and derates are",
        "# left to the chip. The clocks clk_core and lnk_rx_clk are created at the",
        "# block's pins unless icic_clocks is 0, where the chip's own clocks of",
        "# those names reach the pins. Within a hierarchy the timer applies a clock",
        "# or budget on a block pin at the leaf pins inside, which leaves out the",
        "# block's wire from that pin (up to 0.21 ns of slack at the slow corner).",
        "",
        "# " + "-" * 76,
        "# Corner and hierarchy",
        "# " + "-" * 76,
        "if {![info exists icic_corner]} { set icic_corner slow }",
        "if {![info exists icic_path]} { set icic_path \"\" }",
        "if {![info exists icic_clocks]} { set icic_clocks 1 }",
        "",
        "# Arrival of clk_core at the reference register, early and late (ns)",
    ]
    for corner in CORNERS:
        early, late = latencies[corner]
        lines.append(f"{f'set icic_core_latency({corner},early)':<36}{early:.4f}")
        lines.append(f"{f'set icic_core_latency({corner},late)':<36}{late:.4f}")
    lines += [
        "",
        "if {![info exists icic_core_latency($icic_corner,late)]} {",
        "    error \"icic_corner is '$icic_corner', not one of slow, typ and fast\"",
        "}",
        "",
        "proc icic_ports {names} {",
        "    if {$::icic_path eq \"\"} { return [get_ports $names] }",
        "    return [get_pins [lmap name $names { string cat $::icic_path / $name }]]",
        "}",
        "",
        "proc icic_pins {names} {",
        "    if {$::icic_path eq \"\"} { return [get_pins $names] }",
        "    return [get_pins [lmap name $names { string cat $::icic_path / $name }]]",
        "}",
        "",
        "# Paths start and end at leaf pins and ports, so within a hierarchy an",
        "# exception names the block's pins as points that its paths pass.",
        "proc icic_from {names} {",
        "    if {$::icic_path eq \"\"} { return [list -from [get_ports $names]] }",
        "    return [list -through [icic_ports $names]]",
        "}",
        "",
        "proc icic_to {names} {",
        "    if {$::icic_path eq \"\"} { return [list -to [get_ports $names]] }",
        "    return [list -through [icic_ports $names]]",
        "}",
        "",
        "# " + "-" * 76,
        "# Clocks",
        "# " + "-" * 76,
    ]
    # Loads are set ahead of the budgets, since the timer times a load set
    # after the parasitics were read wrongly until they are read again
    def command(statement):
        return statement.split()[0]
    clocks = [s for s in statements if command(s) in CLOCKS]
    environment = [s for s in statements if command(s) in ENVIRONMENT]
    others = [s for s in statements if command(s) not in CLOCKS + ENVIRONMENT]
    masters = [s for s in clocks if command(s) == "create_clock"]
    lines += ["if {$icic_clocks} {"] + ["    " + s for s in masters] + ["}"]
    lines += [s for s in clocks if command(s) != "create_clock"]
    if environment:
        lines += ["", "# " + "-" * 76, "# Drivers, loads and derates at the block's top", "# " + "-" * 76,
                  "if {$icic_path eq \"\"} {"]
        lines += ["    " + statement for statement in environment]
        lines.append("}")
    lines += ["", "# " + "-" * 76, "# Budgets and exceptions", "# " + "-" * 76]
    lines += others
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--work", required=True, help="folder of the resolved constraints and latencies")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    latencies = {}
    reference = None
    for corner in CORNERS:
        statements = read_lines(work / f"resolved_{args.mode}_{corner}.sdc")
        latency = read_latency(work / f"latency_{args.mode}_{corner}.txt")
        pins = {pin for pin, (clock, _, _) in latency.items() if clock == "clk_core"}
        if len(pins) != 1:
            fail(f"{len(pins)} reference pins on clk_core at the {corner} corner, expected one")
        _, early, late = latency[pins.pop()]
        latencies[corner] = (early, late)
        statements = resolve(statements, latency, corner)
        if reference is None:
            reference = statements
        elif statements != reference:
            difference = next(pair for pair in zip(reference, statements) if pair[0] != pair[1])
            fail(f"the {corner} corner's constraints differ from the slow corner's: {difference[1]}")
    write(args.out, args.mode, latencies, [localize(statement) for statement in merge(reference)])


if __name__ == "__main__":
    main()
