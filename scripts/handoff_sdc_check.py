#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_check.py
# Hand-off SDC against the project's constraints
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# A view's budget on clk_core counts from a number, where the project's
# counts from a register whose common clock path with the launching or
# capturing register the timer credits back. That credit is at most the
# reference register's spread of early and late arrival, so the view may be
# pessimistic by that spread, never optimistic. Other budgets are equal.
EXACT = 0.001

# Within a hierarchy the timer applies a budget on the block's pin at the
# leaf pins inside, past the block's wire from the pin, so the slacks there
# are reported and only the clocks, timed ports and groups are judged.


def read_report(path):
    clocks = {}
    ports = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"handoff sdc check: FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["clock"] and len(fields) >= 6 and fields[2] == "period" and fields[4] == "sources":
            clocks[fields[1]] = (fields[3], " ".join(fields[5:]))
        elif fields[:1] == ["port"]:
            try:
                setup_at = fields.index("setup")
                hold_at = fields.index("hold")
            except ValueError:
                sys.exit(f"handoff sdc check: FAIL: {path}:{number}: cannot parse '{line}'")
            ports[fields[1]] = {"setup": fields[setup_at + 1:hold_at], "hold": fields[hold_at + 1:]}
        else:
            sys.exit(f"handoff sdc check: FAIL: {path}:{number}: cannot parse '{line}'")
    if not clocks or not ports:
        sys.exit(f"handoff sdc check: FAIL: {path} has no clocks or no ports")
    return clocks, ports


def compare(label, reference, candidate, bounds, slacks=True):
    """Misses of candidate against reference; bounds(group) gives the range"""
    misses = []
    reference_clocks, reference_ports = reference
    clocks, ports = candidate
    for name, value in reference_clocks.items():
        if name not in clocks:
            misses.append(f"{label}: clock {name} missing")
        elif clocks[name] != value:
            misses.append(f"{label}: clock {name} is {clocks[name]}, expected {value}")
    for name in clocks:
        if name not in reference_clocks:
            misses.append(f"{label}: clock {name} is extra")
    worst = {"setup": 0.0, "hold": 0.0}
    for port, checks in reference_ports.items():
        if port not in ports:
            misses.append(f"{label}: port {port} missing")
            continue
        for check, expected in checks.items():
            found = ports[port][check]
            if expected == ["none"] or found == ["none"]:
                if expected != found:
                    misses.append(f"{label}: {port} {check} is {' '.join(found)}, expected {' '.join(expected)}")
                continue
            if found[0] != expected[0]:
                misses.append(f"{label}: {port} {check} group {found[0]}, expected {expected[0]}")
            difference = float(found[1]) - float(expected[1])
            if abs(difference) > abs(worst[check]):
                worst[check] = difference
            if not slacks:
                continue
            low, high = bounds(expected[0])
            if not low <= difference <= high:
                misses.append(f"{label}: {port} {check} slack {found[1]} against {expected[1]} ns")
    return misses, worst


def spread(view, corner):
    """Late less early arrival of the reference register at the corner"""
    try:
        text = Path(view).read_text()
    except OSError as error:
        sys.exit(f"handoff sdc check: FAIL: cannot read {view}: {error}")
    found = dict(re.findall(rf"set icic_core_latency\({corner},(early|late)\)\s+([-0-9.]+)", text))
    if set(found) != {"early", "late"}:
        sys.exit(f"handoff sdc check: FAIL: {view} states no latency of the {corner} corner")
    return float(found["late"]) - float(found["early"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, help="hand-off SDC under check")
    parser.add_argument("--reports", required=True, help="folder of the sessions' reports")
    args = parser.parse_args()

    def report(kind):
        return read_report(Path(args.reports) / f"{kind}_{args.mode}_{args.corner}.txt")

    project, top, bare, hier, chip = (report(kind) for kind in ("project", "top", "bare", "hier", "chip"))
    credit = spread(args.view, args.corner)
    constrained = sum(1 for checks in project[1].values() if checks["setup"] != ["none"])

    def top_bounds(group):
        return (-credit - EXACT, EXACT) if "clk_core" in group.split(",") else (-EXACT, EXACT)

    misses_top, worst_top = compare(f"{args.label} top", project, top, top_bounds)
    misses_hier, worst_hier = compare(f"{args.label} hier", bare, hier, None, slacks=False)
    misses_chip, worst_chip = compare(f"{args.label} chip", bare, chip, None, slacks=False)
    misses = misses_top + misses_hier + misses_chip
    for miss in misses:
        print(miss)
    verdict = "FAIL" if misses else "PASS"
    print(f"handoff sdc check {args.label}: {verdict}, {len(project[0])} clocks, "
          f"{constrained} of {len(project[1])} ports timed; view at the top against the project's "
          f"setup {worst_top['setup']:+.4f} hold {worst_top['hold']:+.4f} ns (credit up to {credit:.4f}); "
          f"under the hierarchy, slack apart from the top's without drivers up to "
          f"setup {worst_hier['setup']:+.4f} hold {worst_hier['hold']:+.4f} ns with the block's clocks and "
          f"setup {worst_chip['setup']:+.4f} hold {worst_chip['hold']:+.4f} ns with the chip's (reported only); "
          f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
