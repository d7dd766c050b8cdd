#!/usr/bin/env python3
# ============================================================================
# vt_share.py : share of SLVT cells in a netlist against its limit
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = {"SL": 0, "L": 0, "R": 0}
    for match in CELL.finditer(text):
        if not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print("VT SHARE FAIL: no standard cell found in", args.netlist)
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.1f}% of cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
