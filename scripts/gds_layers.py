#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : two GDS files compared layer by layer
# ============================================================================
# Usage: $PYTHON_EXE scripts/gds_layers.py OLD.gds NEW.gds [--base-only]
#
# The via cells that the layout's writer places in the top cell belong to the
# routing: a cell with no child and shapes on routing layers alone is counted
# with the wiring, and each of its placements adds or removes its shapes on
# their layers. Every other cell definition, every other placement and every
# top-cell shape off the routing layers is base.

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree

import klayout.db as db

ROUTING_MASK = re.compile(r"^[MV][1-9]$")
ROUTING_PURPOSES = ("drawing", "pin", "label", "net")
MASK_PURPOSES = ("drawing", "pin")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- layer names

def layer_names(path):
    """(layer, datatype) -> (mask, purpose) from a KLayout layer properties file."""
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        title = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s+(.*\S)", entry.findtext("name") or "")
        if source and title:
            names[(int(source.group(1)), int(source.group(2)))] = (title.group(1), title.group(2).lower())
    if not names:
        raise Unreadable(f"{path}: no layer names")
    return names


def is_routing(key, names):
    mask, purpose = names.get(key, ("", ""))
    return bool(ROUTING_MASK.match(mask)) and purpose in ROUTING_PURPOSES


# ---------------------------------------------------------------- layouts

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}".strip())
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    return layout


def wiring_cells(layout, names):
    """Cell index -> {(layer, datatype): shape count} for via cells."""
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}
    wiring = {}
    for cell in layout.each_cell():
        if cell.child_instances() or cell.is_top():
            continue
        counts = {keys[index]: cell.shapes(index).size() for index in keys if cell.shapes(index).size()}
        if counts and all(is_routing(key, names) for key in counts):
            wiring[cell.cell_index()] = counts
    return wiring


# ---------------------------------------------------------------- comparison

class Comparison:
    def __init__(self, old, new, names):
        self.layouts = (old, new)
        self.names = names
        self.wiring = (wiring_cells(old, names), wiring_cells(new, names))
        self.tops = (old.top_cell().cell_index(), new.top_cell().cell_index())
        self.added = collections.Counter()
        self.removed = collections.Counter()
        self.base_layers = set()
        self.base_cells = set()
        self.base_instances = []
        self.base_other = []
        self.flat = {}
        self.cell = (None, None)
        self.layer = None

    def run(self):
        diff = db.LayoutDiff()
        diff.on_dbu_differs = self.dbu_differs
        diff.on_cell_in_a_only = lambda cell: self.lone_cell(0, cell)
        diff.on_cell_in_b_only = lambda cell: self.lone_cell(1, cell)
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(1, instance)
        for kind in ("box", "polygon", "path", "text"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, properties: self.shape(0))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, properties: self.shape(1))

        # Verbose makes the comparison go on past the first difference.
        # Layers in one file alone are compared shape by shape as well.
        diff.compare(*self.layouts, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers)

    def dbu_differs(self, old, new):
        self.base_other.append(f"database unit {old} against {new}")

    def lone_cell(self, side, cell):
        if cell.cell_index() not in self.wiring[side]:
            self.base_cells.add(("removed", "added")[side] + " " + cell.name)

    def begin_cell(self, old, new):
        self.cell = (old.cell_index(), new.cell_index())
        self.cell_name = old.name

    def begin_layer(self, info, old_index, new_index):
        self.layer = (info.layer, info.datatype)

    def count(self, side, key, number):
        (self.removed, self.added)[side][key] += number

    def shape(self, side):
        cell = self.cell[side]
        if cell == self.tops[side]:
            if not is_routing(self.layer, self.names):
                self.base_layers.add(self.layer)
        elif not all(self.cell[s] in self.wiring[s] for s in (0, 1)):
            self.base_cells.add("changed " + self.cell_name)
        self.count(side, self.layer, 1)

    def flat_counts(self, side, child):
        if (side, child) not in self.flat:
            layout = self.layouts[side]
            counts = {}
            for index in layout.layer_indexes():
                number = sum(1 for _ in layout.cell(child).begin_shapes_rec(index))
                if number:
                    counts[(layout.get_info(index).layer, layout.get_info(index).datatype)] = number
            self.flat[(side, child)] = counts
        return self.flat[(side, child)]

    def instance(self, side, array):
        layout = self.layouts[side]
        child = array.cell_index
        for key, number in self.flat_counts(side, child).items():
            self.count(side, key, number * array.size())
        if self.cell[side] == self.tops[side] and child in self.wiring[side]:
            return
        trans = array.cplx_trans
        place = (f"at {trans.disp.x * layout.dbu:.4f} {trans.disp.y * layout.dbu:.4f}"
                 f" r{trans.angle:g}{' mirrored' if trans.is_mirror() else ''}"
                 f"{f' x{trans.mag:g}' if trans.is_mag() else ''}"
                 f"{f' array {array.na}x{array.nb}' if array.is_regular_array() else ''}")
        self.base_instances.append(f"{('removed', 'added')[side]} {layout.cell(child).name} {place}"
                                   f" in {layout.cell(self.cell[side]).name}")


# ---------------------------------------------------------------- report

def layer_label(key, names):
    mask, purpose = names.get(key, ("", "unnamed"))
    return f"{mask} {purpose}".strip()


def report(comparison, names, base_only):
    old, new = comparison.layouts
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in (old, new) for index in layout.layer_indexes()})

    # Per-layer lines
    masks = []
    if not base_only:
        print(f"{'layer':<9}{'name':<18}{'kind':<9}{'state':<9}{'added':>8}{'removed':>9}")
    for key in keys:
        added, removed = comparison.added[key], comparison.removed[key]
        kind = "routing" if is_routing(key, names) else "base"
        if added or removed:
            mask, purpose = names.get(key, (f"{key[0]}/{key[1]}", "drawing"))
            if purpose in MASK_PURPOSES and mask not in masks:
                masks.append(mask)
        if not base_only:
            state = f"{'changed':<9}{added:>8}{removed:>9}" if added or removed else "same"
            print(f"{f'{key[0]}/{key[1]}':<9}{layer_label(key, names):<18}{kind:<9}{state}")
    if not base_only:
        print(f"masks changed: {' '.join(masks) if masks else 'none'}")

    # Base summary
    top = new.top_cell()
    definitions = sum(1 for cell in new.each_cell()
                      if cell.cell_index() not in comparison.wiring[1] and not cell.is_top())
    placements = sum(1 for array in top.each_inst() if array.cell_index not in comparison.wiring[1])
    base_keys = [key for key in keys if not is_routing(key, names)]
    lines = [
        ("cell definitions", sorted(comparison.base_cells), f"{definitions} compared"),
        ("instances", comparison.base_instances, f"{placements} in {top.name} compared"),
        ("layers", [layer_label(key, names) for key in sorted(comparison.base_layers)],
         f"{len(base_keys)} in {top.name} compared"),
    ]
    if comparison.base_other:
        lines.append(("layout", comparison.base_other, ""))
    changed = False
    for title, changes, note in lines:
        if changes:
            changed = True
            print(f"base {title:<18}changed  {len(changes)}")
            for change in changes[:10]:
                print(f"    {change}")
            if len(changes) > 10:
                print(f"    and {len(changes) - 10} more")
        else:
            print(f"base {title:<18}same     {note}")
    print(f"BASE {'CHANGED' if changed else 'UNCHANGED'}")
    return changed


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--base-only", action="store_true",
                        help="print the base summary alone and exit 1 if a base item changed")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_properties)
        old = read_layout(args.old)
        new = read_layout(args.new)
    except Unreadable as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        sys.exit(2)

    comparison = Comparison(old, new, names)
    comparison.run()
    changed = report(comparison, names, args.base_only)
    sys.exit(1 if changed and args.base_only else 0)


if __name__ == "__main__":
    main()
