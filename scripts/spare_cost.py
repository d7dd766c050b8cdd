#!/usr/bin/env python3
# ============================================================================
# spare_cost.py : leakage and stuck-at fault share of the spares
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*([munpf]?W)"?')
SCALE = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


def read_leakage(paths):
    """Cell leakage in watts, by cell name, from Liberty files."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        unit = UNIT.search(text)
        if not unit:
            sys.exit(f"spare cost: no leakage_power_unit in {path}")
        scale = float(unit.group(1)) * SCALE[unit.group(2)]
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            value = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if value:
                leakage[match.group(1)] = float(value.group(1)) * scale
                continue

            # Without a cell figure, the groups with no condition give the
            # leakage averaged over the states
            total = None
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                if "when" in group:
                    continue
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group)
                if value:
                    total = (total or 0.0) + float(value.group(1)) * scale
            if total is not None:
                leakage[match.group(1)] = total
    return leakage


def main():
    parser = argparse.ArgumentParser(description="Leakage and fault sites of the spare cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of one corner")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    leakage = read_leakage(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()

    spares = Counter()
    sites_all = 0
    sites_spare = 0
    leak_all = 0.0
    leak_spare = 0.0
    missing = set()
    cells = 0
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign") or master.startswith("fakeram"):
            continue
        cells += 1
        pins = len(PIN.findall(body))
        name = name.lstrip("\\")
        spare = name.startswith(args.prefix)
        sites_all += 2 * pins
        if master not in leakage:
            missing.add(master)
            continue
        leak_all += leakage[master]
        if spare:
            spares[master] += 1
            sites_spare += 2 * pins
            leak_spare += leakage[master]

    if missing:
        sys.exit(f"spare cost: no leakage for {', '.join(sorted(missing))}")
    if not spares:
        sys.exit("spare cost: no cell named " + args.prefix + "* in the netlist")

    print(f"{'cell':24s} {'count':>6s} {'leakage (nW)':>13s}")
    for master, count in sorted(spares.items()):
        print(f"{master:24s} {count:6d} {count * leakage[master] * 1e9:13.2f}")
    print(f"{'spares and ties':24s} {sum(spares.values()):6d} {leak_spare * 1e9:13.2f}")
    print(f"standard cell leakage of the netlist: {leak_all * 1e6:.3f} uW, spares {100.0 * leak_spare / leak_all:.2f} %")
    print(f"stuck-at fault sites: {sites_all} in {cells} cells, {sites_spare} on spares and ties "
          f"({100.0 * sites_spare / sites_all:.2f} %), none of them testable")


if __name__ == "__main__":
    main()
