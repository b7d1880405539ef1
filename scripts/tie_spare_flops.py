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
    args = parser.parse_args()

    text = open(args.source).read()
    count = 0

    def replace(match):
        nonlocal count
        output = OUTPUT.search(match.group(3))
        if output is None:
            sys.exit(f"tie_spare_flops: {match.group(2)} has no Q connection")
        count += 1
        return f" sg13g2_tielo {match.group(2)} (.L_LO({output.group(1)}));"

    text = INSTANCE.sub(replace, text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"tie_spare_flops: {count} spare flops tied low")


if __name__ == "__main__":
    main()
