# ============================================================================
# schedule.py
# Cycle count of the solver's pass schedule
# ============================================================================

import argparse
import math
import sys

from model.icic_model import (FILL_CYCLES, GUARD_CYCLES, MACS_PER_PASS, NCAR_MAX,
                              ROW_COLUMNS, pass_max)


def carrier_program(passes):
    """Products of one carrier in issue order: (pass, row, column tap)."""
    return [(p, t, j) for p in range(passes) for t in range(10) for j in ROW_COLUMNS[t]]


class _Unit:
    def __init__(self, carriers):
        self.queue = list(carriers)
        self.program = None
        self.position = 0
        self.carrier = None


def array_schedule(num_macs, passes, latency, ncar=NCAR_MAX):
    """Carrier k on unit k mod M, P passes back to back, one load cycle.

    A product reads its tap at its issue cycle. A row's tap can be read
    latency cycles after the row's last product, and the MRC taps loaded
    in the load cycle from the next cycle on.
    """
    per_carrier = MACS_PER_PASS * passes + 1
    start = [(k * per_carrier) // num_macs for k in range(ncar)]
    program = carrier_program(passes)
    row_end = {(p, t): i for i, (p, t, j) in enumerate(program)
               if j == ROW_COLUMNS[t][-1]}
    units = [_Unit(range(u, ncar, num_macs)) for u in range(num_macs)]

    hazards = []
    min_slack = None
    last_busy = -1
    last_tap = -1
    remaining = ncar
    cycle = 0
    while remaining:
        for unit in units:
            # load the next carrier
            if unit.program is None:
                if unit.queue and start[unit.queue[0]] <= cycle:
                    unit.carrier = unit.queue.pop(0)
                    unit.program = {"load": cycle, "end": {}}
                    unit.position = 0
                    last_busy = cycle
                    if passes == 0:
                        unit.program = None
                        remaining -= 1
                continue

            # one product
            p, t, j = program[unit.position]
            state = unit.program
            if p > 0:
                end = state["end"].get((p - 1, j))
                if end is None or end + latency > cycle:
                    hazards.append((unit.carrier, p, t, j, cycle))
                if end is not None:
                    slack = cycle - end
                    min_slack = slack if min_slack is None else min(min_slack, slack)
            elif cycle <= state["load"]:
                hazards.append((unit.carrier, p, t, j, cycle))
            if row_end.get((p, t)) == unit.position:
                state["end"][(p, t)] = cycle
                last_tap = max(last_tap, cycle + latency)
            last_busy = cycle
            unit.position += 1
            if unit.position == len(program):
                unit.program = None
                remaining -= 1
        cycle += 1

    return {
        "cycles_per_carrier": per_carrier / num_macs,
        "cycles_per_symbol": last_busy + 1,
        "last_tap": last_tap,
        "hazards": hazards,
        "max_latency": min_slack,
    }


def draft_schedule(num_macs, passes, latency, ncar=NCAR_MAX):
    """Rejected draft: all units on one carrier, rows dealt out per pass.

    Row t of every pass runs on unit t mod M, and a unit waits until the
    taps its next row reads from the previous pass are written, because a
    row's saturating sum must stay in column order on one unit. Carriers
    follow each other, so one carrier is simulated and scaled.
    """
    jobs = [[] for _ in range(num_macs)]
    for p in range(passes):
        for t in range(10):
            jobs[t % num_macs].append((p, t))
    ready = {}
    busy = [None] * num_macs
    cycle = 1
    last = 0
    while any(jobs) or any(b is not None for b in busy):
        for u in range(num_macs):
            if busy[u] is None and jobs[u]:
                p, t = jobs[u][0]
                needed = [ready.get((p - 1, j)) for j in ROW_COLUMNS[t]] if p else [1]
                if all(r is not None and r <= cycle for r in needed):
                    jobs[u].pop(0)
                    busy[u] = [p, t, len(ROW_COLUMNS[t])]
            if busy[u] is not None:
                busy[u][2] -= 1
                last = cycle
                if busy[u][2] == 0:
                    ready[(busy[u][0], busy[u][1])] = cycle + latency
                    busy[u] = None
        cycle += 1
    per_carrier = last + 1
    return {
        "cycles_per_carrier": per_carrier,
        "cycles_per_symbol": per_carrier * ncar,
    }


def spec_cycles_per_symbol(num_macs, passes, ncar=NCAR_MAX):
    return math.ceil(passes * MACS_PER_PASS * ncar / num_macs)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Solver pass schedule")
    parser.add_argument("--macs", type=int, default=10)
    parser.add_argument("--passes", type=int, default=None)
    parser.add_argument("--latency", type=int, default=4)
    parser.add_argument("--ncar", type=int, default=NCAR_MAX)
    args = parser.parse_args(argv)
    passes = pass_max(args.macs) if args.passes is None else args.passes

    array = array_schedule(args.macs, passes, args.latency, args.ncar)
    draft = draft_schedule(args.macs, passes, args.latency, args.ncar)
    budget = GUARD_CYCLES - FILL_CYCLES
    max_latency = array["max_latency"]

    print(f"macs {args.macs}")
    print(f"passes {passes}")
    print(f"latency {args.latency}")
    print(f"cycles_per_carrier {array['cycles_per_carrier']:.2f}")
    print(f"cycles_per_symbol {array['cycles_per_symbol']}")
    print(f"spec_cycles_per_symbol {spec_cycles_per_symbol(args.macs, passes, args.ncar)}")
    print(f"budget {budget}")
    print(f"fits {'yes' if array['cycles_per_symbol'] <= budget else 'no'}")
    print(f"hazards {len(array['hazards'])}")
    print(f"max_latency {'none' if max_latency is None else max_latency}")
    print(f"draft_cycles_per_carrier {draft['cycles_per_carrier']}")
    print(f"draft_cycles_per_symbol {draft['cycles_per_symbol']}")
    print(f"draft_fits {'yes' if draft['cycles_per_symbol'] <= budget else 'no'}")
    return 1 if array["hazards"] else 0


if __name__ == "__main__":
    sys.exit(main())
