#!/usr/bin/env python3
# ============================================================================
# tie_spare_flops.py
# Netlist copy with spare flops replaced by tie cells
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\?spare_\S+_flop_\d+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.Q\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Netlist copy whose spare flops drive their chain net low")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--used", help="map of a metal-only change, whose flops stay as they are")
    args = parser.parse_args()

    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split("#", 1)[0].split()
            if len(words) == 4:
                used.add(words[0].replace("\\", ""))
        if not used:
            sys.exit(f"tie_spare_flops: no instance in {args.used}")

    text = open(args.source).read()
    count = 0
    kept = 0

    def replace(match):
        nonlocal count, kept
        if match.group(2).lstrip("\\") in used:
            kept += 1
            return match.group(0)
        output = OUTPUT.search(match.group(3))
        if output is None:
            sys.exit(f"tie_spare_flops: {match.group(2)} has no Q connection")
        count += 1
        return f" sg13g2_tielo {match.group(2)} (.L_LO({output.group(1)}));"

    text = INSTANCE.sub(replace, text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"tie_spare_flops: {count} spare flops tied low, {kept} used by the change kept")


if __name__ == "__main__":
    main()
