#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points from the layout's M7 straps
# ============================================================================
# The chip grid's M8 straps cross the block's M7 straps at a 20 um pitch for
# each rail, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um. The feed
# points of sign-off's [power] table are those crossings on every M7 strap
# of the layout. Without --write the table is compared with the layout and
# a stale table fails, since a new die moves the straps.

import argparse
import re
import sys

RAILS = {"VDD": 10.0, "VSS": 20.0}
PITCH = 20.0
LAYER = "M7"
PER_LINE = 4

STRIPE = re.compile(r"\b" + LAYER + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TABLE = re.compile(r"^sources\.(VDD|VSS) = \[\n(.*?)^\]\n", re.M | re.S)


def straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    start = def_text.index("\nSPECIALNETS")
    end = def_text.index("\nEND SPECIALNETS", start)
    found = {rail: [] for rail in RAILS}
    rail = None
    for line in def_text[start:end].splitlines():
        head = re.match(r"^\s*- (\S+)", line)
        if head:
            rail = head.group(1) if head.group(1) in RAILS else None
        if rail is None:
            continue
        for match in STRIPE.finditer(line):
            x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
            if x1 == x2:
                found[rail].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return found


def table_lines(rail, rail_straps):
    points = []
    for x, low, high in sorted(set(rail_straps)):
        y = RAILS[rail]
        while y <= high:
            if y >= low:
                points.append(f'["{LAYER}", {x:g}, {y:.1f}]')
            y += PITCH
    lines = []
    for first in range(0, len(points), PER_LINE):
        lines.append("  " + ", ".join(points[first:first + PER_LINE]))
    return ",\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of sign-off's [power] table from a layout.")
    parser.add_argument("layout_def")
    parser.add_argument("config", help="sign-off configuration holding sources.VDD and sources.VSS")
    parser.add_argument("--write", action="store_true", help="rewrite the two tables in the configuration")
    args = parser.parse_args()

    with open(args.layout_def) as handle:
        found = straps(handle.read())
    with open(args.config) as handle:
        config = handle.read()

    tables = {match.group(1): match for match in TABLE.finditer(config)}
    status = 0
    for rail in RAILS:
        if not found[rail]:
            print(f"POWER SOURCES FAIL: no {LAYER} strap of {rail} in {args.layout_def}")
            return 1
        if rail not in tables:
            print(f"POWER SOURCES FAIL: no table sources.{rail} in {args.config}")
            return 1
        wanted = table_lines(rail, found[rail])
        count = wanted.count("[")
        if tables[rail].group(2) == wanted:
            print(f"{rail}: {len(set(found[rail]))} straps, {count} feed points, table current")
        elif args.write:
            config = config.replace(tables[rail].group(0), f"sources.{rail} = [\n{wanted}]\n")
            print(f"{rail}: {len(set(found[rail]))} straps, {count} feed points, table rewritten")
        else:
            print(f"{rail}: {len(set(found[rail]))} straps, {count} feed points, table STALE")
            status = 1

    if args.write:
        with open(args.config, "w") as handle:
            handle.write(config)
        return 0
    print("POWER SOURCES " + ("FAIL: run with --write after a new die" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
