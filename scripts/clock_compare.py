#!/usr/bin/env python3
# ============================================================================
# clock_compare.py : clock trees of two releases of one outline
# ============================================================================
# Reads two outputs of the clock report and fails where skew, insertion
# delay or the axi_clk offset moved by more than the allowed amount.

import argparse
import re
import sys

FIGURES = re.compile(r"^\s+(clk skew|clk insertion delay|axi_clk skew|axi_clk insertion delay|"
                     r"axi_clk mean against clk mean)\s+(-?\d+\.\d+) ps")


def read(path):
    figures = {}
    corner = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^Corner (\w+)", line)
            if match:
                corner = match.group(1)
                continue
            match = FIGURES.match(line)
            if match and corner:
                figures[(corner, match.group(1))] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Clock trees of two releases of one outline.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    misses = 0
    if len(before) != 10 or set(before) != set(after):
        print(f"CLOCK COMPARE FAIL: {len(before)} and {len(after)} figures read, 10 of each expected")
        return 1
    for key in sorted(before):
        change = after[key] - before[key]
        verdict = "met" if abs(change) <= args.limit_ps else "MISS"
        misses += verdict == "MISS"
        print(f"  {key[0]}  {key[1]:<32} {before[key]:8.1f} {after[key]:8.1f} ps  change {change:+5.1f} ps  {verdict}")
    if misses:
        print(f"CLOCK COMPARE FAIL: {misses} figures moved by more than {args.limit_ps} ps")
        return 1
    print(f"CLOCK COMPARE PASS: no figure moved by more than {args.limit_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
