#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : logic patch between two synthesized netlists
# ============================================================================
"""Derive the patch that takes a routed layout to a new netlist.

The new netlist is synthesized from the changed RTL, and synthesis may build
unchanged logic differently from the layout's netlist. Nets are therefore
matched by function: both netlists are simulated on the same random values
of every register, clock gate and macro output and every input port, and a
net of the new netlist stands for a net of the layout when both give the
same values and read the same registers and ports. An endpoint (a data,
enable or macro pin, or an output port) has changed when its value or the
registers and ports that it reads differ. The patch is the new netlist's
gates in the fan-in cones of the changed endpoints, down to the nets that
have a twin in the layout. Nets that are almost constant under random
values, such as wide compares, are never taken as twins, because random
values cannot tell them apart. Scan pins and the ports that scan drives are
the layout's own and are not compared.

Usage: eco_patch.py LAYOUT.v NEW.v --lef LEF.. --liberty LIB.. -o PATCH.tcl
"""


import argparse
import gzip
import hashlib
import json
import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SUPPORT_BITS = 8192
BALANCE = WIDTH // 64

# ---------------------------------------------------------------- libraries


def cell_pins(lef_paths):
    """Pin directions of every cell in the LEF files: {cell: {pin: dir}}."""
    cells = {}
    macro = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                cells[macro][pin] = words[1].upper()
    return cells


def cell_functions(liberty_paths):
    """Output functions of the combinational cells: {cell: {pin: expr}}."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if m:
                    cell = m.group(1)
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if m and cell and pin:
                    expression = m.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# ---------------------------------------------------------------- netlist


def normal(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level netlist: ports, instances and their pins by bit."""

    def __init__(self, path, pins):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.assigns = {}
        body = text[text.index(");", text.index("module")) + 2:]
        for m in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            name = normal(m.group(4))
            bits = [name]
            if m.group(2) is not None:
                high, low = int(m.group(2)), int(m.group(3))
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
            (self.inputs if m.group(1) == "input" else self.outputs).update(bits)
        for m in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[self.bit(m.group(1))] = self.bit(m.group(2))
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", re.S)
        for m in instance.finditer(body):
            cell = m.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            if cell not in pins:
                raise SystemExit(f"eco_patch.py: no LEF for cell {cell}")
            connections = {}
            for c in connection.finditer(m.group(3)):
                pin, value = c.group(1), c.group(2).strip()
                if not value:
                    continue
                nets = [part.strip() for part in value[1:-1].split(",")] if value.startswith("{") else [value]
                if len(nets) == 1:
                    names = [pin if pin in pins[cell] else f"{pin}[0]"]
                else:
                    names = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                for bit_pin, net in zip(names, nets):
                    connections[bit_pin] = self.bit(net)
            self.instances[normal(m.group(2))] = (cell, connections)

    @staticmethod
    def bit(text):
        text = text.strip()
        m = re.fullmatch(r"1'b([01])", text)
        if m:
            return "const" + m.group(1)
        m = re.fullmatch(r"(\\\S+|[\w$]+)\s*(\[\d+\])?", text)
        if not m:
            raise SystemExit(f"eco_patch.py: unparsed connection '{text}'")
        return normal(m.group(1)) + (m.group(2) or "")

    def resolve(self, net):
        return self.assigns.get(net, net)


BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def is_boundary(cell):
    return BOUNDARY.match(cell) is not None


def seeded(identity, bits):
    """Random bits that depend on the identity alone."""
    seed = int.from_bytes(hashlib.sha256(identity.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(bits)


# ---------------------------------------------------------------- simulation


class Values:
    """Random-simulation values, support masks and drivers of every net."""

    def __init__(self, netlist, pins, functions):
        self.netlist = netlist
        self.pins = pins
        self.functions = functions
        self.driver = {}
        for name, (cell, connections) in netlist.instances.items():
            for pin, net in connections.items():
                if self.direction(cell, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch.py: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.value = {}
        self.support = {}
        self.origin = {}

    def direction(self, cell, pin):
        directions = self.pins[cell]
        return directions.get(pin, directions.get(pin.split("[")[0]))

    def inputs_of(self, instance):
        cell, connections = self.netlist.instances[instance]
        return [(pin, self.netlist.resolve(net)) for pin, net in sorted(connections.items())
                if self.direction(cell, pin) != "OUTPUT"]

    def leaf(self, net):
        """Value, support and origin of a net that no gate drives."""
        if net.startswith("const"):
            return (MASK if net == "const1" else 0), 0, ("const", net[-1])
        if net in self.driver:
            instance, pin = self.driver[net]
            identity = f"state {instance} {pin}"
            return seeded(identity, WIDTH), 1 << (seeded(identity, 16) % SUPPORT_BITS), ("state", instance, pin)
        identity = f"port {net}"
        kind = "port" if net in self.netlist.inputs else "undriven"
        return seeded(identity, WIDTH), 1 << (seeded(identity, 16) % SUPPORT_BITS), (kind, net)

    def evaluate(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or is_boundary(self.netlist.instances[driver[0]][0]):
                value, support, origin = self.leaf(current)
                self.value[current], self.support[current], self.origin[current] = value, support, origin
                stack.pop()
                continue
            instance, pin = driver
            inputs = self.inputs_of(instance)
            waiting = [n for _, n in inputs if n not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.netlist.instances[instance][0]
            expression = self.functions.get(cell, {}).get(pin)
            if expression is None:
                raise SystemExit(f"eco_patch.py: no function for {cell}/{pin}")
            names = {p: self.value[n] for p, n in inputs}
            if expression.strip() in ("0", "1"):
                value = MASK if expression.strip() == "1" else 0
            else:
                value = eval(re.sub(r"\b([A-Za-z_]\w*)\b", r"names['\1']", expression)) & MASK
            support = 0
            for _, n in inputs:
                support |= self.support[n]
            self.value[current], self.support[current] = value, support
            self.origin[current] = ("gate", instance, pin)
            stack.pop()
        return self.value[net]


def endpoints(netlist, values, skip_pins=()):
    """Input pins of boundary cells and output ports: {(instance, pin): net}."""
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        if is_boundary(cell):
            for pin, net in connections.items():
                scan_pin = cell.startswith("SDF") and pin in skip_pins
                if values.direction(cell, pin) == "INPUT" and not scan_pin:
                    points[(name, pin)] = netlist.resolve(net)
    for port in netlist.outputs:
        points[("port", port)] = netlist.resolve(port)
    return points


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def tcl_word(text):
    return "{" + text + "}"


# ---------------------------------------------------------------- patch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-pins", nargs="*", default=["SI", "SE"])
    parser.add_argument("--scan-ports", default=r"scan_out\[\d+\]")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    pins = cell_pins(arguments.lef)
    functions = cell_functions(arguments.liberty)
    layout, new = Netlist(arguments.layout, pins), Netlist(arguments.new, pins)
    layout_values, new_values = Values(layout, pins, functions), Values(new, pins, functions)
    scan_ports = re.compile(arguments.scan_ports)
    layout_points = endpoints(layout, layout_values, arguments.scan_pins)
    new_points = {point: net for point, net in endpoints(new, new_values).items()
                  if not (point[0] == "port" and scan_ports.fullmatch(point[1]))}
    missing = sorted(set(new_points) - set(layout_points))
    if missing:
        raise SystemExit(f"eco_patch.py: {len(missing)} endpoints of the new netlist are not in the "
                         f"layout, such as {missing[:5]}: the patch needs registers or ports of its own")

    # Twins among the layout's nets, by value and support, gate outputs first
    for net in list(layout_values.driver) + sorted(layout.inputs):
        layout_values.evaluate(net)
    # The layout script takes the candidate nearest to each new gate, so a
    # signal is tapped where it runs, from its register or one of its buffers
    rank = {"state": 0, "gate": 1, "port": 2, "undriven": 3, "const": 4}
    twins = {}
    for net, value in sorted(layout_values.value.items(),
                             key=lambda item: (rank[layout_values.origin[item[0]][0]], item[0])):
        if balanced(value):
            candidates = twins.setdefault((value, layout_values.support[net]), [])
            if len(candidates) < 16:
                candidates.append(net)

    changed = []
    for point, net in sorted(new_points.items()):
        layout_net = layout_points[point]
        if (new_values.evaluate(net) != layout_values.evaluate(layout_net)
                or new_values.support[net] != layout_values.support[layout_net]):
            changed.append(point)

    # Cones of the changed endpoints down to twins and leaves
    cells, edges = {}, {}
    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in cells or net in edges:
            continue
        origin = new_values.origin[net]
        twin = twins.get((new_values.value[net], new_values.support[net])) if net in new_values.value else None
        if origin[0] == "gate" and twin is None:
            cells[net] = origin[1]
            for _, input_net in new_values.inputs_of(origin[1]):
                stack.append(input_net)
        elif twin is not None:
            edges[net] = ("net", twin)
        elif origin[0] == "state":
            net_name = layout.instances[origin[1]][1].get(origin[2]) if origin[1] in layout.instances else None
            if net_name is None:
                raise SystemExit(f"eco_patch.py: {origin[1]}/{origin[2]} is not connected in the layout")
            edges[net] = ("net", [net_name])
        elif origin[0] == "port":
            edges[net] = ("net", [layout.resolve(origin[1])])
        elif origin[0] == "const":
            edges[net] = ("const", origin[1])
        else:
            raise SystemExit(f"eco_patch.py: net {net} of the new netlist has no driver")

    # Tcl lists for the layout script: gates, then endpoints to move
    names = {}
    for index, net in enumerate(sorted(cells)):
        names[cells[net]] = f"eco_g{index}"

    def reference(net):
        net = new.resolve(net)
        if net in cells:
            return f"new {tcl_word('eco_n_' + net)}"
        kind, name = edges[net]
        if kind == "net":
            return "net {" + " ".join(tcl_word(n) for n in name) + "}"
        return f"{kind} {tcl_word(name)}"

    with open(arguments.output, "w") as out:
        out.write(f"# Written by scripts/eco_patch.py from {arguments.layout} and {arguments.new}\n")
        out.write(f"# {len(changed)} changed endpoints, {len(cells)} gates\n\n")
        out.write("set eco_gates {\n")
        for net in sorted(cells):
            instance = cells[net]
            cell, connections = new.instances[instance]
            pin_list = " ".join(f"{pin} {{{reference(n)}}}" for pin, n in sorted(connections.items()))
            out.write(f"  {{{names[instance]} {cell} {{{pin_list}}}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for instance, pin in changed:
            out.write(f"  {{{tcl_word(instance)} {pin} {{{reference(new_points[(instance, pin)])}}}}}\n")
        out.write("}\n")
    print(f"eco_patch.py: {len(changed)} changed endpoints, {len(cells)} new gates, "
          f"{len(edges)} nets at the cones' edges ({arguments.output})")


if __name__ == "__main__":
    main()
