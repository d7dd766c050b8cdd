#!/usr/bin/env python3
# ============================================================================
# slack_compare.py : sign-off slack and power of two releases compared
# ============================================================================

import argparse
import json
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
OTHERS = ("power_mw", "leakage_power_mw", "switching_power_mw", "ir_drop_pct", "ir_drop_mv", "wire_length_um")


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"SLACK COMPARE FAIL: cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"SLACK COMPARE FAIL: no figures in {path}")
    return report.get("name", path), figures


def main():
    parser = argparse.ArgumentParser(description="Compare the slack and power figures of two sign-off reports.")
    parser.add_argument("before", help="report.json of the release before")
    parser.add_argument("after", help="report.json of the release after")
    parser.add_argument("--within-ps", type=float, default=2.0, help="largest change of any slack, ps")
    args = parser.parse_args()

    before_name, before = read_figures(args.before)
    after_name, after = read_figures(args.after)
    faults = []

    print(f"{'figure':28s} {before_name:>20s} {after_name:>20s} {'change':>10s}")
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in before or key not in after:
                    faults.append(f"{key} missing")
                    continue
                old = float(before[key]) * 1000.0
                new = float(after[key]) * 1000.0
                change = new - old
                print(f"{key[:-3] + ' (ps)':28s} {old:20.1f} {new:20.1f} {change:+10.1f}")
                if new < 0.0:
                    faults.append(f"{key} negative: {new:.1f} ps")
                if abs(change) > args.within_ps:
                    faults.append(f"{key} moved {change:+.1f} ps, more than {args.within_ps:.1f}")
    for key in OTHERS:
        if key not in before or key not in after:
            faults.append(f"{key} missing")
            continue
        old = float(before[key])
        new = float(after[key])
        print(f"{key:28s} {old:20.4f} {new:20.4f} {new - old:+10.4f}")

    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        print(f"SLACK COMPARE FAIL: {len(faults)} misses")
        sys.exit(1)
    print(f"SLACK COMPARE PASS: every slack non-negative and within {args.within_ps:.1f} ps")


if __name__ == "__main__":
    main()
