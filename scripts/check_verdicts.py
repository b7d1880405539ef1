#!/usr/bin/env python3
# ============================================================================
# check_verdicts.py
# Passing verdict line for each corner of a report
# ============================================================================
"""Each named corner of a report has a verdict line, and every one of them passes."""

import argparse
import re
import sys

VERDICT = re.compile(r"^Verdict at the (\S+) corner: (\w+)")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status 1 when a corner has no verdict line or one that is not PASS, 2 when the report "
               "cannot be read.")
    parser.add_argument("report", help="report with lines 'Verdict at the CORNER corner: PASS ...'")
    parser.add_argument("corners", nargs="+", help="corners that must pass, such as slow fast")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"check verdicts: cannot read {args.report}: {error}")
        return 2

    verdicts = {}
    for line in lines:
        match = VERDICT.match(line)
        if match:
            verdicts.setdefault(match.group(1), []).append(match.group(2))

    failed = 0
    for corner in args.corners:
        found = verdicts.get(corner, [])
        if not found:
            print(f"check verdicts: FAIL: no verdict at the {corner} corner in {args.report}")
            failed += 1
        elif any(verdict != "PASS" for verdict in found):
            print(f"check verdicts: FAIL: {corner} corner verdict {', '.join(found)} in {args.report}")
            failed += 1
        else:
            print(f"check verdicts: PASS at the {corner} corner")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
