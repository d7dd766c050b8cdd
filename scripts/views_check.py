#!/usr/bin/env python3
# ============================================================================
# views_check.py : hand-off views against the layout and each other
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

from pin_compare import ORIENTS, LayoutError, read_layout

HERE            = Path(__file__).resolve().parent
CELL_NAME       = "marjoram_ipf"
PARTS           = ("pins", "ports", "gds", "timing")
SIGNAL_LAYERS   = [f"M{level}" for level in range(1, 8)]
KEEPOUT_LAYERS  = ["M1", "M2", "M3", "M4"]
CHIP_LAYERS     = ["V7", "M8", "V8", "M9", "Pad"]
SLACK_TOLERANCE = 5.0
TIMER_TIMEOUT   = 1800


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- LEF

def read_lef(path):
    """Size, pins and obstructions of the one MACRO of an abstract."""
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).split()
    macro = None
    at = 0

    def statement():
        nonlocal at
        end = tokens.index(";", at)
        words = tokens[at:end]
        at = end + 1
        return words

    def rectangle(words):
        values = [word for word in words[1:] if word != "MASK"]
        if len(values) not in (4, 5):
            raise ViewError(f"unreadable RECT in {path}: {' '.join(words)}")
        x1, y1, x2, y2 = (Fraction(value) for value in values[-4:])
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    try:
        while at < len(tokens):
            word = tokens[at]
            if word == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path} holds more than one MACRO")
                macro = {"name": tokens[at + 1], "size": None, "pins": {}, "obstructions": {}}
                at += 2
            elif word == "PIN" and macro is not None:
                pin_name = tokens[at + 1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                at += 2
                while tokens[at:at + 2] != ["END", pin_name]:
                    if tokens[at] == "PORT":
                        at += 1
                        layer = None
                        while tokens[at] != "END":
                            words = statement()
                            if words[0] == "LAYER":
                                layer = words[1]
                            elif words[0] == "RECT" and layer is not None:
                                pin["shapes"].add((layer,) + rectangle(words))
                            else:
                                raise ViewError(f"pin {pin_name} of {path} has a {words[0]} shape, which is not compared")
                        at += 1
                    else:
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                at += 2
                macro["pins"][pin_name] = pin
            elif word == "OBS" and macro is not None:
                at += 1
                layer = None
                while tokens[at] != "END":
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer is not None:
                        macro["obstructions"].setdefault(layer, []).append(rectangle(words))
                    else:
                        raise ViewError(f"obstruction of {path} has a {words[0]} shape, which is not checked")
                at += 1
            elif word == "SIZE" and macro is not None:
                words = statement()
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"unreadable SIZE in {path}")
                macro["size"] = (Fraction(words[1]), Fraction(words[3]))
            elif word == "END" and macro is not None and tokens[at + 1:at + 2] == [macro["name"]]:
                break
            else:
                at += 1
    except (ValueError, IndexError):
        raise ViewError(f"unreadable LEF {path} near token {at}")
    if macro is None or macro["size"] is None:
        raise ViewError(f"no MACRO with a SIZE in {path}")
    return macro


def covered(target, rectangles):
    """True when the rectangles together cover the target rectangle."""
    x1, y1, x2, y2 = target
    xs = sorted({x1, x2} | {r[0] for r in rectangles if x1 < r[0] < x2} | {r[2] for r in rectangles if x1 < r[2] < x2})
    ys = sorted({y1, y2} | {r[1] for r in rectangles if y1 < r[1] < y2} | {r[3] for r in rectangles if y1 < r[3] < y2})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rectangles):
                return False
    return True


def layout_shapes(pin, units):
    """Pin shapes of a routed DEF as (layer, x1, y1, x2, y2) in um on the die."""
    shapes = set()
    for port_shapes, ((x, y), orient) in pin["ports"]:
        for kind, layer, points in port_shapes:
            if kind != "LAYER":
                raise ViewError(f"a {kind} pin shape in the layout, which is not compared")
            corners = [ORIENTS[orient](px, py) for px, py in points]
            xs = [Fraction(x + cx, units) for cx, _ in corners]
            ys = [Fraction(y + cy, units) for _, cy in corners]
            shapes.add((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def um(value):
    return f"{float(value):.3f}"


def shown_shapes(shapes):
    return "; ".join(f"{layer} {um(x1)} {um(y1)} {um(x2)} {um(y2)}" for layer, x1, y1, x2, y2 in sorted(shapes))


def check_pins(lef, layout, keepout, report):
    units = layout["units"]
    die = [Fraction(value, units) for value in layout["die"]]

    report.result(lef["name"] == CELL_NAME, "pins", f"LEF macro is named {lef['name']}")
    size = (die[2] - die[0], die[3] - die[1])
    report.result(die[:2] == [0, 0] and lef["size"] == size, "pins",
                  f"LEF size {um(lef['size'][0])} x {um(lef['size'][1])} um, layout die "
                  f"{um(size[0])} x {um(size[1])} um from ({um(die[0])}, {um(die[1])})")

    lef_names = set(lef["pins"])
    layout_names = set(layout["pins"])
    for pin_name in sorted(layout_names - lef_names):
        report.detail(f"{pin_name} is in the layout and not in the LEF")
    for pin_name in sorted(lef_names - layout_names):
        report.detail(f"{pin_name} is in the LEF and not in the layout")
    moved = 0
    for pin_name in sorted(lef_names & layout_names):
        expected = layout_shapes(layout["pins"][pin_name], units)
        found = lef["pins"][pin_name]["shapes"]
        if found != expected:
            moved += 1
            report.detail(f"{pin_name} is {shown_shapes(found)} in the LEF and {shown_shapes(expected)} in the layout")
    common = len(lef_names & layout_names)
    report.result(not moved and lef_names == layout_names, "pins",
                  f"{common - moved} of {len(layout_names)} layout pins equal in the LEF by name, layer and rectangle")

    obstructions = lef["obstructions"]
    die_box = tuple(die)
    for layer in SIGNAL_LAYERS:
        whole = covered(die_box, obstructions.get(layer, []))
        report.result(layer in obstructions, "pins",
                      f"{layer} obstructed in the LEF{' over the whole die' if whole else ''}")
    for layer in KEEPOUT_LAYERS:
        report.result(covered(keepout, obstructions.get(layer, [])), "pins",
                      f"keep-out {um(keepout[0])} {um(keepout[1])} {um(keepout[2])} {um(keepout[3])} blocked on {layer}")
    chip_shapes = [layer for layer in CHIP_LAYERS if layer in obstructions]
    chip_shapes += [f"pin {name}" for name, pin in lef["pins"].items() if any(s[0] in CHIP_LAYERS for s in pin["shapes"])]
    report.result(not chip_shapes, "pins",
                  "M8 and M9 free" if not chip_shapes else f"shapes on the chip's layers: {', '.join(chip_shapes)}")


# ---------------------------------------------------------------- Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]$]+|[(){}:;,]')


def read_liberty(path):
    """The group tree of a Liberty file: (kind, arguments, attributes, groups)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    at = 0

    def group(kind, arguments):
        nonlocal at
        attributes = {}
        groups = []
        while tokens[at] != "}":
            name = tokens[at]
            if tokens[at + 1] == ":":
                end = tokens.index(";", at)
                attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
                at = end + 1
            elif tokens[at + 1] == "(":
                end = tokens.index(")", at)
                values = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
                at = end + 1
                if tokens[at] == "{":
                    at += 1
                    groups.append(group(name, values))
                else:
                    if tokens[at] == ";":
                        at += 1
                    attributes.setdefault(name, values)
            else:
                raise ValueError(f"unexpected {name}")
        at += 1
        return kind, arguments, attributes, groups

    try:
        if tokens[0] != "library" or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
            raise ValueError("no library group")
        at = 5
        tree = group("library", [tokens[2].strip('"')])
    except (ValueError, IndexError) as error:
        raise ViewError(f"unreadable Liberty {path} near token {at}: {error}")
    return tree


def liberty_ports(tree, path):
    """Library name, cell name, supply pins and {port: (direction, msb, lsb)}."""
    _, (library_name,), _, groups = tree
    types = {}
    for kind, arguments, attributes, _ in groups:
        if kind == "type":
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [entry for entry in groups if entry[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")
    _, (cell_name,), _, cell_groups = cells[0]
    ports = {}
    supplies = set()
    for kind, arguments, attributes, members in cell_groups:
        if kind == "pg_pin":
            supplies.add(arguments[0])
        elif kind == "pin":
            ports[arguments[0]] = (attributes.get("direction"), None, None)
        elif kind == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"bus {arguments[0]} of {path} has no type {bus_type}")
            directions = {attributes.get("direction")} | {member[2].get("direction") for member in members if member[0] == "pin"}
            directions.discard(None)
            direction = directions.pop() if len(directions) == 1 else "mixed"
            ports[arguments[0]] = (direction, *types[bus_type])
    return library_name, cell_name, supplies, ports


# ---------------------------------------------------------------- netlist

def netlist_ports(path):
    text = read_text(path)
    match = re.search(rf"^\s*module\s+{CELL_NAME}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ViewError(f"no module {CELL_NAME} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), re.M):
        for port_name in names.split(","):
            ports[port_name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise ViewError(f"module {CELL_NAME} of {path} declares no ports")
    return ports


def width(entry):
    _, msb, lsb = entry
    return 1 if msb is None else abs(msb - lsb) + 1


def shown_port(entry):
    direction, msb, lsb = entry
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def check_ports(netlist, libraries, lef, report):
    for path, (library_name, cell_name, supplies, ports), expected_name in libraries:
        label = path.name
        report.result(library_name == expected_name and cell_name == CELL_NAME, "ports",
                      f"{label}: library {library_name}, cell {cell_name}")
        misses = []
        for port_name in sorted(set(netlist) | set(ports)):
            if port_name not in ports:
                misses.append(f"{port_name} is in the netlist and not in the Liberty")
            elif port_name not in netlist:
                misses.append(f"{port_name} is in the Liberty and not in the netlist")
            elif ports[port_name] != netlist[port_name]:
                misses.append(f"{port_name} is {shown_port(ports[port_name])} in the Liberty and "
                              f"{shown_port(netlist[port_name])} in the netlist")
        for text in misses:
            report.detail(f"{label}: {text}")
        bits = sum(width(entry) for entry in netlist.values())
        equal = sum(1 for port_name, entry in netlist.items() if ports.get(port_name) == entry)
        report.result(not misses, "ports",
                      f"{label}: {equal} of {len(netlist)} netlist ports ({bits} bits) equal by direction and bus "
                      f"range, {len(ports)} ports in the Liberty")
        lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        report.result(supplies == lef_supplies, "ports",
                      f"{label}: supply pins {', '.join(sorted(supplies))}, LEF {', '.join(sorted(lef_supplies))}")

    misses = []
    for port_name, entry in sorted(netlist.items()):
        names = [port_name] if entry[1] is None else [f"{port_name}[{bit}]" for bit in
                                                       range(min(entry[1], entry[2]), max(entry[1], entry[2]) + 1)]
        for bit_name in names:
            pin = lef["pins"].get(bit_name)
            if pin is None:
                misses.append(f"{bit_name} of the netlist is not in the LEF")
            elif (pin["direction"] or "").lower() != entry[0]:
                misses.append(f"{bit_name} is {pin['direction']} in the LEF and {entry[0]} in the netlist")
    for text in misses:
        report.detail(f"LEF: {text}")
    report.result(not misses, "ports", "LEF: every netlist port bit has a pin of the same direction")


# ---------------------------------------------------------------- GDS

def check_gds(path, lef, report):
    try:
        import klayout.db as kdb
    except ImportError:
        report.result(False, "gds", "the klayout module is not installed, so the GDS was not read")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        report.result(False, "gds", f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.result(tops == [CELL_NAME], "gds", f"{path.name}: top cells {', '.join(tops)}")
    if tops:
        box = layout.top_cell().dbbox()
        size = (Fraction(str(round(box.width(), 4))), Fraction(str(round(box.height(), 4))))
        report.result(box.left == 0 and box.bottom == 0 and size == lef["size"], "gds",
                      f"{path.name}: outline {um(size[0])} x {um(size[1])} um from ({box.left:.3f}, {box.bottom:.3f}), "
                      f"LEF {um(lef['size'][0])} x {um(lef['size'][1])} um")

    # The kit's SRAM macros have no layout, so their cells stay empty
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram") and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()):
            instances = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == cell.name)
            report.note("gds", f"{path.name}: {cell.name} is an empty cell, placed {instances} times")


# ---------------------------------------------------------------- timing

def write_wrapper(netlist, path):
    lines = [f"module {CELL_NAME}_wrapper ("]
    lines.append(",\n".join(f"    {port_name}" for port_name in sorted(netlist)))
    lines.append(");")
    for port_name, (direction, msb, lsb) in sorted(netlist.items()):
        bus = "" if msb is None else f" [{msb}:{lsb}]"
        lines.append(f"  {direction}{bus} {port_name};")
    lines.append(f"  {CELL_NAME} u_block (")
    lines.append(",\n".join(f"    .{port_name}({port_name})" for port_name in sorted(netlist)))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_slacks(timer, environment, log_path):
    """{(check, ends): (slack, start, end, macro)} from one timer session."""
    command = shlex.split(timer) + [str(HERE / "port_slack.tcl")]
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, env={**os.environ, **environment}, stdout=log,
                                       stderr=subprocess.STDOUT, timeout=TIMER_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise ViewError(f"the timer ran past {TIMER_TIMEOUT} s, see {log_path}")
    except OSError as error:
        raise ViewError(f"cannot start the timer '{timer}': {error.strerror}")
    text = read_text(log_path)
    if completed.returncode != 0:
        raise ViewError(f"the timer exited with {completed.returncode}, see {log_path}")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:2] != ["PORT", "SLACK"]:
            continue
        if len(fields) == 5 and fields[4] == "none":
            figures[(fields[2], fields[3])] = None
        elif len(fields) == 8 and fields[7] in ("macro=0", "macro=1"):
            figures[(fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6], fields[7] == "macro=1")
        else:
            raise ViewError(f"unparsed timer line in {log_path}: {line}")
    if len(figures) != 4:
        raise ViewError(f"the timer gave {len(figures)} of 4 port figures, see {log_path}")
    return figures


def check_timing(args, views, netlist, report):
    timer = args.timer or os.environ.get("VIEWS_CHECK_TIMER")
    if not timer:
        report.result(False, "timing", "no timer command (--timer or VIEWS_CHECK_TIMER), so the model was not timed")
        return
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"{CELL_NAME}_wrapper.v"
    write_wrapper(netlist, wrapper)

    estimates = False
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            estimates |= compare_model(timer, args, views, wrapper, work, mode, corner, report)
    if not estimates:
        report.note("timing", "no worst port path starts or ends at a macro, so no figure above is an estimate")


def compare_model(timer, args, views, wrapper, work, mode, corner, report):
    """One mode and corner: the model in its wrapper against the layout. True if a figure is an estimate."""
    stem = f"{args.name}_{mode}_{corner}"
    where = f"{mode} {corner.upper()}"
    selection = {"PORT_SLACK_MODE": mode, "PORT_SLACK_CORNER": corner}
    layout_environment = {**selection, "PORT_SLACK_SOURCE": "layout", "LAYOUT_DEF": str(Path(args.layout).resolve()),
                          "LAYOUT_SPEF": str((views / f"{args.name}.spef").resolve())}
    model_environment = {**selection, "PORT_SLACK_SOURCE": "model",
                         "MODEL_LEF": str((views / f"{args.name}.lef").resolve()),
                         "MODEL_LIB": str((views / f"{stem}.lib").resolve()),
                         "MODEL_SDC": str((views / f"{stem}.sdc").resolve()),
                         "MODEL_WRAPPER": str(wrapper.resolve()), "MODEL_WRAPPER_TOP": f"{CELL_NAME}_wrapper"}
    for environment in (layout_environment, model_environment):
        for key, value in environment.items():
            if key.startswith(("LAYOUT_", "MODEL_")) and key != "MODEL_WRAPPER_TOP" and not Path(value).is_file():
                report.result(False, "timing", f"{where}: {value} is missing, so the timing was not compared")
                return False
    try:
        layout = port_slacks(timer, layout_environment, work / f"layout_{mode}_{corner}.log")
        model = port_slacks(timer, model_environment, work / f"model_{mode}_{corner}.log")
    except ViewError as error:
        report.result(False, "timing", f"{where}: {error}")
        return False

    for key in (("setup", "from_inputs"), ("setup", "to_outputs"), ("hold", "from_inputs"), ("hold", "to_outputs")):
        label = f"{where} {key[0]} {key[1].replace('_', ' ')}"
        if layout[key] is None or model[key] is None:
            report.result(False, "timing", f"{label}: no path in the {'layout' if layout[key] is None else 'model'}")
            continue
        difference = model[key][0] - layout[key][0]
        estimate = " (estimate: the worst path meets a macro, whose view is typical only)" if layout[key][3] else ""
        report.result(abs(difference) <= SLACK_TOLERANCE, "timing",
                      f"{label}: layout {layout[key][0]:+.1f} ps ({layout[key][1]} to {layout[key][2]}), model "
                      f"{model[key][0]:+.1f} ps, difference {difference:+.1f} ps, allowed {SLACK_TOLERANCE:.0f}{estimate}")
    return any(figure and figure[3] for figure in layout.values())


# ---------------------------------------------------------------- report

class Report:
    def __init__(self):
        self.misses = 0

    def result(self, passed, part, text):
        if not passed:
            self.misses += 1
        print(f"{'PASS' if passed else 'FAIL'} {part:<6} {text}")

    def detail(self, text):
        print(f"            {text}")

    def note(self, part, text):
        print(f"note {part:<6} {text}")


def keepout_of(path):
    text = read_text(path)
    match = re.search(r"variable\s+keepout\s+\{([^}]*)\}", text)
    if not match or len(match.group(1).split()) != 4:
        raise ViewError(f"no keep-out rectangle in {path}")
    return tuple(Fraction(value) for value in match.group(1).split())


def main():
    parser = argparse.ArgumentParser(description="One revision's hand-off views against its routed layout.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("layout", help="the routed DEF that the views were written from")
    parser.add_argument("--name", default=CELL_NAME, help="name of the views, after the revision's build")
    parser.add_argument("--modes", default="func,shift", help="modes of the timing models")
    parser.add_argument("--corners", default="ss,tt,ff", help="corners of the timing models")
    parser.add_argument("--only", default=",".join(PARTS), help="parts to check: " + ", ".join(PARTS))
    parser.add_argument("--timer", help="command that runs a Tcl script in the timer; default VIEWS_CHECK_TIMER")
    parser.add_argument("--work", default="build/views_check", help="folder for the wrapper and the timer's logs")
    parser.add_argument("--settings", default=str(HERE.parent / "flow" / "floorplan_settings.tcl"),
                        help="floorplan settings that hold the keep-out")
    args = parser.parse_args()

    parts = [part for part in args.only.split(",") if part]
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        print(f"VIEWS CHECK FAIL: unknown part {', '.join(unknown)}")
        return 1
    views = Path(args.views)
    report = Report()

    try:
        layout = read_layout(args.layout)
        lef = read_lef(views / f"{args.name}.lef")
        netlist = netlist_ports(views / f"{args.name}.v")
        libraries = []
        for mode in args.modes.split(","):
            for corner in args.corners.split(","):
                path = views / f"{args.name}_{mode}_{corner}.lib"
                libraries.append((path, liberty_ports(read_liberty(path), path), f"{args.name}_{mode}_{corner}"))
        keepout = keepout_of(args.settings)
    except (LayoutError, ViewError) as error:
        print(f"VIEWS CHECK FAIL: {error}")
        return 1

    if "pins" in parts:
        check_pins(lef, layout, keepout, report)
    if "ports" in parts:
        check_ports(netlist, libraries, lef, report)
    if "gds" in parts:
        check_gds(views / f"{args.name}.gds", lef, report)
    if "timing" in parts:
        check_timing(args, views, netlist, report)

    left_out = [part for part in PARTS if part not in parts]
    if left_out:
        print(f"not run: {', '.join(left_out)}")
    if report.misses:
        print(f"VIEWS CHECK FAIL: {report.misses} misses")
        return 1
    print(f"VIEWS CHECK PASS: {args.name}, {', '.join(parts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
