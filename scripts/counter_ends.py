#!/usr/bin/env python3
# ============================================================================
# counter_ends.py
# Slack of the counter clear's ends from sign-off's tables
# ============================================================================

import argparse
import math
import re
import sys

ENDS = re.compile(r"u_cfg\.(crc_errors|missed|link_drops|hdr_errors|read_drops)_q\[\d+\]\$\S*/D$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    args = parser.parse_args()

    print("======  ===============  =====  ===========  ===========")
    print("Mode    Corner           Ends   Worst setup  Worst hold")
    print("======  ===============  =====  ===========  ===========")
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            path = f"{args.timing}/{mode}/{corner}/sta.tsv"
            worst = {"setup": math.inf, "hold": math.inf}
            ends = set()
            try:
                lines = open(path).read().splitlines()
            except OSError as error:
                print(f"counter ends: FAIL: {error}", file=sys.stderr)
                return 1
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "slack" or fields[2] not in worst or not ENDS.match(fields[5]):
                    continue
                ends.add(fields[5])
                worst[fields[2]] = min(worst[fields[2]], float(fields[4]))
            if len(ends) != 80 or math.inf in worst.values():
                print(f"counter ends: FAIL: {path} gives {len(ends)} of 80 ends with both checks", file=sys.stderr)
                return 1
            print(f"{mode:<6}  {corner:<15}  {len(ends):>5}  {worst['setup']:>+11.3f}  {worst['hold']:>+11.3f}")
    print("======  ===============  =====  ===========  ===========")
    return 0


if __name__ == "__main__":
    sys.exit(main())
