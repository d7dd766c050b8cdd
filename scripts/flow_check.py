#!/usr/bin/env python3
# ============================================================================
# flow_check.py : flow's final reports against the CI rules
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

DESIGN = "marjoram_ipf"


# ---------------------------------------------------------------- reading

def read_figures(path, prefix):
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(rf"{prefix}:\s+(\w+)\s+(\S+)", line)
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


def router_violations(log_dir, stage_log):
    """Violations left by the last iteration of the detailed router, or
    reported by a stage that routes after it."""
    path = os.path.join(log_dir, stage_log)
    pattern = r"Spare check: router_violations (\d+)" if stage_log != "5_2_route.log" else r"Number of violations = (\d+)"
    if not os.path.exists(path):
        return None
    count = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                count = int(match.group(1))
    return count


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not line.startswith("#"):
                    keys.append(fields[0])
    return keys


def listed(keys, candidates):
    for key in keys:
        for candidate in candidates:
            if fnmatch.fnmatchcase(candidate, key) or candidate.startswith(key + ":"):
                return key
    return None


# ---------------------------------------------------------------- judging

def main():
    parser = argparse.ArgumentParser(description="Judge the flow's final reports.")
    parser.add_argument("logs", help="the flow's log folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage-log", action="append", default=[], help="log of a stage that routes after the router")
    args = parser.parse_args()

    cts = read_figures(os.path.join(args.logs, "4_1_cts.log"), "Flow check")
    final = read_figures(os.path.join(args.logs, "6_report.log"), "Final check")
    keys = pending_keys(args.pending)
    faults = []

    def number(figures, name, source):
        if name not in figures:
            faults.append(f"{name}: not found in {source}")
            return None
        try:
            return float(figures[name])
        except ValueError:
            faults.append(f"{name}: '{figures[name]}' in {source} is no number")
            return None

    # Never waived
    for name, figures, source in (("unmatched_constraints", cts, "4_1_cts.log"),
                                  ("unconstrained_endpoints", final, "6_report.log"),
                                  ("illegal_macros", final, "6_report.log"),
                                  ("unconnected_supplies", final, "6_report.log"),
                                  ("unrouted_nets", final, "6_report.log")):
        value = number(figures, name, source)
        if value is not None:
            print(f"{name:26s} {value:10.0f}")
            if value != 0:
                faults.append(f"{name}: {value:.0f}")

    # Waived by a row of the pending list
    for stage_log in ["5_2_route.log"] + args.stage_log:
        violations = router_violations(args.logs, stage_log)
        if violations is None:
            faults.append(f"router_violations: no count in {stage_log}")
            continue
        row = listed(keys, [f"{DESIGN}:routing:rules/x/y", f"{DESIGN}:routing:router_violations"])
        label = f"router_violations {stage_log.split('.')[0]}"
        print(f"{label:26s} {violations:10d}" + (f"   listed as {row}" if violations and row else ""))
        if violations and not row:
            faults.append(f"router_violations in {stage_log}: {violations}, not in {args.pending}")

    for name, check in (("setup_slack_ps", "setup"), ("hold_slack_ps", "hold")):
        value = number(final, name, "6_report.log")
        if value is None:
            continue
        candidates = [f"{DESIGN}:slack:{check}/{mode}/{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")]
        row = listed(keys, candidates)
        print(f"{name:26s} {value:10.1f}" + (f"   listed as {row}" if value < 0 and row else ""))
        if math.isnan(value) or (value < 0 and not row):
            faults.append(f"{name}: {value}, not in {args.pending}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("FLOW CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
