#!/usr/bin/env python3
# ============================================================================
# eco_except.py : frozen table of an ECO from its cell record
# ============================================================================
# The ECO writes every cell it added, removed, resized or moved. Sign-off's
# frozen table names the start layout and lists as exceptions the start's
# cells that the patch removed or resized. Added cells break no kept item,
# and an exception that matches no change fails the check, so they are not
# listed. Without --write the committed table is compared with the one that
# the record gives, and a stale table fails.

import argparse
import sys

HEADER = """# ============================================================================
# {name} : frozen layout of release 1.1 against release 1.0, {outline}
# ============================================================================
# Written by scripts/eco_except.py from the ECO's cell record (make
# eco-except ECO=1{revision} ECO_EXCEPT_WRITE=--write). The ECO adds the
# patch's gates and the buffers that its repair needed, all named eco_*,
# which no kept item forbids, and removes the {removed} gates of release 1.0
# listed below, which fed only the changed pins. It resizes {resized} and
# moves {moved} cells of release 1.0.

[frozen]
start  = "{start}"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the push-serial fix: the gates of release 1.0 whose only loads were the changed pins are removed"
"""


def main():
    parser = argparse.ArgumentParser(description="Frozen table of an ECO from its cell record.")
    parser.add_argument("record", help="the ECO's eco_cells.txt")
    parser.add_argument("table", help="the sign-off table to check or write")
    parser.add_argument("--start", required=True, help="the start layout, as the table names it")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--revision", default="")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    with open(args.record) as record:
        for line in record:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in changes or len(fields) < 3:
                sys.exit(f"ECO EXCEPT FAIL: unparsed line in {args.record}: {line.rstrip()}")
            changes[fields[0]].append(fields[1])

    if changes["moved"]:
        print(f"ECO EXCEPT FAIL: the ECO moved {len(changes['moved'])} cells of the start, "
              f"such as {changes['moved'][0]}")
        sys.exit(1)
    if any(not name.startswith("eco_") for name in changes["added"]):
        sys.exit("ECO EXCEPT FAIL: an added cell is not named eco_*")

    names = sorted(changes["removed"]) + sorted(changes["resized"])
    lines = []
    for start in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]))
    table = HEADER.format(name=args.table.split("/")[-1], outline=args.outline,
                          revision=f" REVISION={args.revision}" if args.revision else "",
                          removed=len(changes["removed"]), resized=len(changes["resized"]),
                          moved=len(changes["moved"]), start=args.start)
    table += "except = [\n" + ",\n".join(lines) + "\n]\n"

    if args.write:
        with open(args.table, "w") as out:
            out.write(table)
        print(f"ECO EXCEPT WRITTEN: {args.table}, {len(names)} names")
        return
    try:
        committed = open(args.table).read()
    except OSError:
        committed = ""
    if committed != table:
        print(f"ECO EXCEPT FAIL: {args.table} does not match the ECO's record "
              f"({len(changes['removed'])} removed, {len(changes['resized'])} resized)")
        sys.exit(1)
    print(f"ECO EXCEPT PASS: {len(changes['added'])} added, {len(changes['removed'])} removed, "
          f"{len(changes['resized'])} resized, 0 moved")


if __name__ == "__main__":
    main()
