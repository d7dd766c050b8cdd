#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of an ECO's cells on the routed layout
# ============================================================================
# Draws the cells of the layout after the ECO in grey, macros in dark grey,
# the patch's gates in red, the buffers of its repair in orange and the
# places of the gates that it swept, from the layout before, in blue. Spare
# cells and their ties are drawn in red too, each grown by --grow so that a
# cluster shows at the scale of a whole outline. Each layout given is drawn
# below the one before, at one scale.

import argparse
import re
import struct
import zlib

import numpy

COLOURS = {
    "cell": (200, 200, 200),
    "macro": (90, 90, 90),
    "patch": (220, 30, 30),
    "repair": (245, 150, 20),
    "swept": (40, 90, 230),
    "spare": (220, 30, 30),
}


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path):
    """Die box and cells (name, master, x, y, orientation) of a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         section):
        cells.append((m.group(1).replace("\\", ""), m.group(2), int(m.group(3)) / units,
                      int(m.group(4)) / units, m.group(5)))
    return die, cells


def draw(image, box, x0, scale, height, colour):
    left = int((box[0] - x0) / scale)
    right = max(left + 1, int((box[2] - x0) / scale))
    top = height - int(box[3] / scale)
    bottom = max(top + 1, height - int(box[1] / scale))
    image[max(top, 0):bottom, max(left, 0):right] = colour


def picture(after, before, swept, sizes, x_from, scale, grow, spares_only):
    die, cells = def_cells(after)
    width = int((die[2] - x_from) / scale) + 1
    height = int(die[3] / scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    layers = {"macro": [], "cell": [], "repair": [], "patch": [], "spare": []}
    for name, master, x, y, orientation in cells:
        if master not in sizes or name.startswith("FILLER") or name.startswith("TAP"):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = ("spare" if name.startswith("spare_")
                else "macro" if master.startswith("fakeram")
                else "cell" if spares_only
                else "patch" if name.startswith("eco_g") else "repair" if name.startswith("eco_") else "cell")
        if kind == "spare":
            layers[kind].append((x - grow, y - grow, x + w + grow, y + h + grow))
        else:
            layers[kind].append((x, y, x + w, y + h))
    _, old_cells = def_cells(before)
    layers["swept"] = []
    for name, master, x, y, orientation in old_cells:
        if name in swept and master in sizes:
            w, h = sizes[master]
            layers["swept"].append((x, y, x + w, y + h))
    for kind in ("macro", "cell", "swept", "repair", "patch", "spare"):
        for box in layers[kind]:
            if box[2] >= x_from:
                draw(image, box, x_from, scale, height, COLOURS[kind])
    counts = {kind: len(boxes) for kind, boxes in layers.items()}
    return image, counts


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of an ECO's cells on the routed layout.")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("AFTER_DEF", "BEFORE_DEF", "CELL_RECORD"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--from-x", type=float, default=150.0, help="west edge of the window, um")
    parser.add_argument("--scale", type=float, default=0.2, help="um a pixel")
    parser.add_argument("--grow", type=float, default=0.0, help="margin drawn around each spare cell, um")
    parser.add_argument("--spares-only", action="store_true", help="mark the spares alone")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    images = []
    for after, before, record in args.layout:
        swept = {line.split()[1] for line in open(record) if line.startswith("removed")}
        image, counts = picture(after, before, swept, sizes, args.from_x, args.scale, args.grow, args.spares_only)
        print(f"{after}: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
        images.append(image)
    width = max(image.shape[1] for image in images)
    rows = []
    for image in images:
        pad = numpy.full((image.shape[0], width - image.shape[1], 3), 255, dtype=numpy.uint8)
        rows += [numpy.concatenate([image, pad], axis=1), numpy.full((12, width, 3), 255, dtype=numpy.uint8)]
    write_png(args.output, numpy.concatenate(rows[:-1], axis=0))


if __name__ == "__main__":
    main()
