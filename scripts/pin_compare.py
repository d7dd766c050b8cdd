#!/usr/bin/env python3
# ============================================================================
# pin_compare.py : revision B's pins against revision A's
# ============================================================================
# Usage: python3 scripts/pin_compare.py REVISION_A.def REVISION_B.def

import argparse
import re
import sys
from fractions import Fraction

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")

# Placement orientation applied to a shape point, as read_def does
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Pin attributes that neither place nor shape the pin, with their value count
ATTRIBUTES = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "NETEXPR": 1,
              "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1}


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------- reading

def point(tokens, at):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise ValueError("expected ( x y )")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_port(groups):
    """Shapes and placement of one port, from its + groups."""
    shapes = []
    placement = None
    for group in groups:
        keyword = group[0]
        if keyword in ("LAYER", "POLYGON"):
            layer = group[1]
            at = 2
            while group[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points = []
            while at < len(group):
                points.append(point(group, at))
                at += 4
            if keyword == "LAYER" and len(points) != 2:
                raise ValueError("LAYER without two corners")
            if keyword == "POLYGON" and len(points) < 3:
                raise ValueError("POLYGON under three points")
            shapes.append((keyword, layer, tuple(points)))
        elif keyword == "VIA":
            at = 4 if group[2] == "MASK" else 2
            shapes.append(("VIA", group[1], (point(group, at),)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[5] not in ORIENTS:
                raise ValueError(f"{keyword} without a point and an orientation")
            placement = (point(group, 1), group[5])
        else:
            raise ValueError(f"unknown keyword {keyword}")
    if not shapes:
        raise ValueError("port without a shape")
    if placement is None:
        raise ValueError("port without a placement")
    return tuple(sorted(shapes)), placement


def read_pin(tokens):
    """Name, use and ports of one PINS statement, split on its + tokens."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("no '- name' at the start")
    groups = [[]]
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    if groups[0] or any(not group for group in groups[1:]):
        raise ValueError("empty + group")
    use = "SIGNAL"
    ports = []
    for group in groups[1:]:
        keyword = group[0]
        if keyword == "PORT":
            if len(group) != 1:
                raise ValueError("PORT with values")
            ports.append([])
        elif keyword in ATTRIBUTES:
            if len(group) != 1 + ATTRIBUTES[keyword]:
                raise ValueError(f"{keyword} with {len(group) - 1} values")
            if keyword == "USE":
                use = group[1]
        elif keyword.startswith("ANTENNA"):
            continue
        else:
            if not ports:
                ports.append([])
            ports[-1].append(group)
    if not ports or any(not port for port in ports):
        raise ValueError("no shapes or placement")
    return tokens[1], use, tuple(sorted(read_port(port) for port in ports))


def read_layout(path):
    try:
        with open(path) as handle:
            tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")

    def value_after(keyword, count):
        for at in range(len(tokens) - count):
            if tokens[at] == keyword:
                return tokens[at + 1:at + 1 + count]
        raise LayoutError(f"no {keyword} in {path}")

    units_line = value_after("UNITS", 3)
    if units_line[:2] != ["DISTANCE", "MICRONS"] or not units_line[2].isdigit():
        raise LayoutError(f"unreadable UNITS line in {path}")
    units = int(units_line[2])

    die_tokens = value_after("DIEAREA", 8)
    try:
        corners = [point(die_tokens, 0), point(die_tokens, 4)]
    except ValueError:
        raise LayoutError(f"unreadable DIEAREA in {path}")
    die = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))

    if "PINS" not in tokens:
        raise LayoutError(f"no PINS section in {path}")
    start = tokens.index("PINS")
    try:
        end = tokens.index("END", start)
    except ValueError:
        raise LayoutError(f"PINS section of {path} has no END")
    if tokens[end + 1:end + 2] != ["PINS"]:
        raise LayoutError(f"PINS section of {path} ends at END {tokens[end + 1]}")
    declared = tokens[start + 1]
    if not declared.isdigit() or tokens[start + 2] != ";":
        raise LayoutError(f"unreadable PINS count in {path}")

    pins = {}
    statement = []
    for token in tokens[start + 3:end]:
        if token != ";":
            statement.append(token)
            continue
        try:
            name, use, ports = read_pin(statement)
        except (ValueError, IndexError) as error:
            raise LayoutError(f"unparsed pin entry in {path}: {' '.join(statement[:2])}: {error}")
        if name in pins:
            raise LayoutError(f"pin {name} twice in {path}")
        pins[name] = {"use": use, "ports": ports}
        statement = []
    if statement:
        raise LayoutError(f"unterminated pin entry in {path}: {' '.join(statement[:2])}")
    if len(pins) != int(declared):
        raise LayoutError(f"{path} declares {declared} pins and holds {len(pins)}")

    layout = {"path": path, "units": units, "die": die, "pins": pins}
    for pin in pins.values():
        pin["box"] = pin_box(pin["ports"])
        pin["edge"] = edge_of(pin["box"], die)
    return layout


# ---------------------------------------------------------------- geometry

def pin_box(ports):
    """Bounding box of every port's shapes on the die, in database units."""
    xs = []
    ys = []
    for shapes, ((x, y), orient) in ports:
        for _, _, points in shapes:
            for px, py in points:
                dx, dy = ORIENTS[orient](px, py)
                xs.append(x + dx)
                ys.append(y + dy)
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "none"


def layers_of(pin):
    return ",".join(sorted({shape[1] for shapes, _ in pin["ports"] for shape in shapes}))


def shapes_of(pin, units):
    scaled = []
    for shapes, (_, orient) in pin["ports"]:
        scaled.append((tuple((kind, layer, tuple((Fraction(x, units), Fraction(y, units)) for x, y in points))
                             for kind, layer, points in shapes), orient))
    return sorted(scaled)


def origins(pin, units):
    return [(Fraction(x, units), Fraction(y, units)) for _, ((x, y), _) in pin["ports"]]


def um(value):
    return f"{float(value):.3f}"


# ---------------------------------------------------------------- comparison

def compare(layout_a, layout_b):
    units_a = layout_a["units"]
    units_b = layout_b["units"]
    die_a = [Fraction(value, units_a) for value in layout_a["die"]]
    die_b = [Fraction(value, units_b) for value in layout_b["die"]]
    misses = []
    rows = []
    counts = {edge: 0 for edge in EDGES}
    supply = {"pins": 0, "moved": 0}

    names = sorted(set(layout_a["pins"]) | set(layout_b["pins"]))
    for name in names:
        pin_a = layout_a["pins"].get(name)
        pin_b = layout_b["pins"].get(name)
        if pin_a is None or pin_b is None:
            present, absent = ("B", "A") if pin_a is None else ("A", "B")
            misses.append(f"pin {name} is in revision {present} and not in revision {absent}")
            continue

        if pin_a["use"] in SUPPLY_USES or pin_b["use"] in SUPPLY_USES:
            supply["pins"] += 1
            if shapes_of(pin_a, units_a) != shapes_of(pin_b, units_b) or origins(pin_a, units_a) != origins(pin_b, units_b):
                supply["moved"] += 1
            continue

        edge_a = pin_a["edge"]
        edge_b = pin_b["edge"]
        box_a = [Fraction(value, units_a) for value in pin_a["box"]]
        box_b = [Fraction(value, units_b) for value in pin_b["box"]]
        origin_a = origins(pin_a, units_a)
        origin_b = origins(pin_b, units_b)
        same_shape = shapes_of(pin_a, units_a) == shapes_of(pin_b, units_b)
        move_x = (box_b[0] + box_b[2] - box_a[0] - box_a[2]) / 2
        move_y = (box_b[1] + box_b[3] - box_a[1] - box_a[3]) / 2
        move = "none" if move_x == 0 and move_y == 0 else f"{um(move_x)} {um(move_y)}"
        rows.append((EDGES.index(edge_a) if edge_a in EDGES else len(EDGES), name, edge_a,
                     (box_a[0] + box_a[2]) / 2, (box_a[1] + box_a[3]) / 2,
                     (box_b[0] + box_b[2]) / 2, (box_b[1] + box_b[3]) / 2, layers_of(pin_b), move))

        if edge_a == "none":
            misses.append(f"pin {name} is on no edge of revision A's die")
            continue
        counts[edge_a] += 1
        if edge_b == "none":
            misses.append(f"pin {name} moved from the {edge_a} edge off revision B's die edge")
            continue
        if edge_b != edge_a:
            misses.append(f"pin {name} moved from the {edge_a} edge to the {edge_b} one")
            continue
        if layers_of(pin_a) != layers_of(pin_b):
            misses.append(f"pin {name} changed layer from {layers_of(pin_a)} to {layers_of(pin_b)}")
        elif not same_shape:
            misses.append(f"pin {name} changed shape or orientation")
        if edge_a != "east":
            if origin_a != origin_b:
                misses.append(f"{edge_a} pin {name} moved by {um(move_x)} {um(move_y)} um")
            continue

        # East pins keep their y and their offset from the east edge
        if [y for _, y in origin_a] != [y for _, y in origin_b]:
            misses.append(f"east pin {name} moved in y by {um(move_y)} um")
        offset_a = [x - die_a[2] for x, _ in origin_a]
        offset_b = [x - die_b[2] for x, _ in origin_b]
        if offset_a != offset_b:
            misses.append(f"east pin {name} at x {um(origin_b[0][0])}, not on revision B's east edge "
                          f"at {um(die_b[2])} as it was on revision A's")

    # East pins in the same order from south to north
    def east_order(layout, units):
        east = [(Fraction(pin["box"][1] + pin["box"][3], 2 * units), name)
                for name, pin in layout["pins"].items()
                if pin["edge"] == "east" and pin["use"] not in SUPPLY_USES]
        return [name for _, name in sorted(east)]

    order_a = east_order(layout_a, units_a)
    order_b = east_order(layout_b, units_b)
    common = set(order_a) & set(order_b)
    order_a = [name for name in order_a if name in common]
    order_b = [name for name in order_b if name in common]
    for position, (name_a, name_b) in enumerate(zip(order_a, order_b)):
        if name_a != name_b:
            misses.append(f"east pin order differs at position {position}: {name_a} in revision A, {name_b} in revision B")

    return rows, misses, counts, supply, die_a, die_b


# ---------------------------------------------------------------- report

def main():
    parser = argparse.ArgumentParser(description="Pins of revision B's layout against revision A's.")
    parser.add_argument("revision_a", help="revision A's routed DEF")
    parser.add_argument("revision_b", help="revision B's routed DEF")
    parser.add_argument("--same-outline", action="store_true",
                        help="two layouts of one outline, such as two releases: no pin and no die edge may move")
    args = parser.parse_args()

    try:
        layout_a = read_layout(args.revision_a)
        layout_b = read_layout(args.revision_b)
    except LayoutError as error:
        print(f"PIN COMPARE FAIL: {error}")
        return 1

    rows, misses, counts, supply, die_a, die_b = compare(layout_a, layout_b)
    if args.same_outline:
        if die_a != die_b:
            misses.append("the die differs")
        misses += [f"{edge} pin {name} moved by {move} um" for _, name, edge, _, _, _, _, _, move in rows
                   if move != "none" and edge == "east"]
        if supply["moved"]:
            misses.append(f"{supply['moved']} supply pins moved or reshaped")

    print(f"revision A  {args.revision_a}  die {um(die_a[2] - die_a[0])} x {um(die_a[3] - die_a[1])} um")
    print(f"revision B  {args.revision_b}  die {um(die_b[2] - die_b[0])} x {um(die_b[3] - die_b[1])} um")
    print()
    print(f"{'pin':<28} {'edge':<6} {'A x':>9} {'A y':>9} {'B x':>9} {'B y':>9} {'layer':<6} move (um)")
    for _, name, edge, ax, ay, bx, by, layer, move in sorted(rows, key=lambda row: (row[0], row[3] + row[4], row[1])):
        print(f"{name:<28} {edge:<6} {um(ax):>9} {um(ay):>9} {um(bx):>9} {um(by):>9} {layer:<6} {move}")
    print()
    print(f"supply pins {supply['pins']}, {supply['moved']} moved or reshaped (allowed)")

    for text in misses:
        print(f"MISS {text}")
    if misses:
        print(f"PIN COMPARE FAIL: {len(misses)} misses")
        return 1
    print("PIN COMPARE PASS: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
