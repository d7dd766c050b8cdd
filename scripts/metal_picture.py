#!/usr/bin/env python3
# ============================================================================
# metal_picture.py : picture of a metal change on the routed layout
# ============================================================================
# Draws the die outline, the macros in grey, the change's wires in blue and
# the spares that it uses in red, each spare grown by --grow so that it shows
# at the scale of a whole outline. The wires are the routed segments of the
# nets on the record's pin lines, clock and tie nets left out. Each layout
# given is drawn below the one before, at one scale.

import argparse
import re

import numpy

from eco_picture import def_cells, draw, lef_sizes, write_png

COLOURS = {
    "outline": (0, 0, 0),
    "macro": (170, 170, 170),
    "wire": (0, 110, 255),
    "spare": (220, 30, 30),
}


def record_items(path):
    """Used spares and the nets on their pin lines, from a change record."""
    spares, nets = [], set()
    for line in open(path):
        words = line.split()
        if words[:1] == ["used"]:
            spares.append(words[1])
        elif words[:1] == ["pin"] and len(words) == 3:
            nets.add(words[2])
    if not spares:
        raise SystemExit(f"{path}: no used spare")
    return spares, nets


def def_wires(path, wanted, masters):
    """Routed segments (x1, y1, x2, y2) in um of the wanted nets that are neither clock nor tie nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments, drawn = [], []
    for start in re.finditer(r"\n\s*-\s+(\S+)", section):
        name = start.group(1).replace("\\", "")
        if name not in wanted:
            continue
        statement = section[start.start():section.index(";", start.end())]

        # Clock and tie nets
        head = statement.split("+ ROUTED")[0]
        instances = [cell.replace("\\", "") for cell in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)]
        if "+ USE CLOCK" in head or any(masters.get(cell, "").startswith("TIE") for cell in instances):
            continue

        drawn.append(name)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            piece = piece.split("RECT")[0]
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                point = (previous[0] if x == "*" else int(x) / units,
                         previous[1] if y == "*" else int(y) / units)
                if previous:
                    segments.append((previous[0], previous[1], point[0], point[1]))
                previous = point
    return segments, drawn


def picture(layout, record, sizes, scale, grow):
    die, cells = def_cells(layout)
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    spares, nets = record_items(record)
    masters = {name: master for name, master, _, _, _ in cells}

    # Die outline and macros
    line = scale
    for box in ((0, 0, die[2], line), (0, die[3] - line, die[2], die[3]),
                (0, 0, line, die[3]), (die[2] - line, 0, die[2], die[3])):
        draw(image, box, 0, scale, height, COLOURS["outline"])
    macros = 0
    for name, master, x, y, orientation in cells:
        if master.startswith("fakeram") and master in sizes:
            w, h = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                w, h = h, w
            draw(image, (x, y, x + w, y + h), 0, scale, height, COLOURS["macro"])
            macros += 1

    # Wires, drawn two pixels wide
    segments, drawn = def_wires(layout, nets, masters)
    for x1, y1, x2, y2 in segments:
        box = (min(x1, x2) - line, min(y1, y2) - line, max(x1, x2) + line, max(y1, y2) + line)
        draw(image, box, 0, scale, height, COLOURS["wire"])

    # Used spares
    places = {name: (master, x, y) for name, master, x, y, _ in cells if name in spares}
    missing = [name for name in spares if name not in places]
    if missing:
        raise SystemExit(f"{layout}: spares not placed: {' '.join(missing)}")
    for name in spares:
        master, x, y = places[name]
        w, h = sizes[master]
        draw(image, (x - grow, y - grow, x + w + grow, y + h + grow), 0, scale, height, COLOURS["spare"])

    print(f"{layout}: {macros} macros, {len(spares)} spares, {len(drawn)} nets with {len(segments)} segments"
          f" ({len(nets) - len(drawn)} clock or tie nets left out)")
    return image


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal change on the routed layout.")
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("DEF", "CHANGE_RECORD"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=0.75, help="um a pixel")
    parser.add_argument("--grow", type=float, default=1.5, help="margin drawn around each spare cell, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    images = [picture(layout, record, sizes, args.scale, args.grow) for layout, record in args.layout]
    width = max(image.shape[1] for image in images)
    rows = []
    for image in images:
        pad = numpy.full((image.shape[0], width - image.shape[1], 3), 255, dtype=numpy.uint8)
        rows += [numpy.concatenate([image, pad], axis=1), numpy.full((12, width, 3), 255, dtype=numpy.uint8)]
    write_png(args.output, numpy.concatenate(rows[:-1], axis=0))


if __name__ == "__main__":
    main()
