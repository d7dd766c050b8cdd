#!/usr/bin/env python3
# ============================================================================
# metal_plan.py : rectification points and spare gates of CTRL.ISSUE_OFF
# ============================================================================
"""Plan release 1.3's metal change on a routed release 1.2 netlist.

The rectification points are found by function. The netlist is simulated
on random values of every register, clock gate and macro output and every
input port, and a net is taken as a point when its values equal (or are the
complement of) the function that the point needs, written over registers and
ports that keep their names. Address bits are drawn mostly low, so that the
register decode is seen. Among equal nets the one driven by a logic gate
comes first, so that the change taps the signal at its source.

The plan is then applied to the netlist in memory and checked: with the new
register standing in for release 1.3's, every register, clock gate, macro
and output port must read exactly the values that the synthesized release
1.3 netlist gives them on the same random values.

Usage: metal_plan.py LAYOUT.v --new NEW.v --lef LEF.. --liberty LIB.. -o PLAN.tcl
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as logic  # noqa: E402

MASK = logic.MASK

# The new register of release 1.3's synthesized netlist
NEW_REGISTER = re.compile(r"u_regs\.ctrl_issue_off(\$\S*)?")

# Ports whose values are drawn mostly low
DECODED_PORTS = re.compile(r"s_axi_(aw|ar)addr\[\d+\]")


# ---------------------------------------------------------------- simulation


def biased_values(netlist, pins, functions):
    """Values of the netlist with the address ports drawn low 7 times in 8."""
    values = logic.Values(netlist, pins, functions)
    for port in sorted(netlist.inputs):
        if DECODED_PORTS.fullmatch(port):
            identity = f"port {port}"
            draws = [logic.seeded(f"{identity} {index}", logic.WIDTH) for index in range(3)]
            values.value[port] = draws[0] & draws[1] & draws[2]
            values.support[port] = 1 << (logic.seeded(identity, 16) % logic.SUPPORT_BITS)
            values.origin[port] = ("port", port)
    return values


def instance_named(netlist, pattern):
    found = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"metal_plan.py: {len(found)} instances match {pattern}")
    return found[0]


def register_q(netlist, values, pattern):
    """True output of a register, which the kit's flops give inverted."""
    instance = instance_named(netlist, pattern)
    cell, connections = netlist.instances[instance]
    if "QN" not in connections:
        raise SystemExit(f"metal_plan.py: {instance} ({cell}) has no QN")
    return MASK ^ values.evaluate(connections["QN"])


def port_value(netlist, values, port):
    if port not in netlist.inputs:
        raise SystemExit(f"metal_plan.py: no input port {port}")
    return values.evaluate(port)


# ---------------------------------------------------------------- points


def point_functions(netlist, values):
    """The functions that the change needs, over named registers and ports."""
    active = [register_q(netlist, values, rf"u_issue\.g_expansion\[{e}\]\.active\$\S*") for e in range(4)]
    offered = [register_q(netlist, values, rf"g_commit\[{t}\]\.g_active\.u_tracker\.exp_valid\$\S*")
               for t in range(2)]

    # Expansion 2t takes a new target when idle, 2t+1 when 2t is busy
    request = []
    for thread in range(2):
        request.append(active[2 * thread] | offered[thread])
        request.append(active[2 * thread + 1] | (offered[thread] & active[2 * thread]))
    first_found = request[0] | request[1] | request[2] | request[3]
    second_found = 0
    for one in range(4):
        for other in range(one + 1, 4):
            second_found |= request[one] & request[other]

    reset_net = netlist.instances[instance_named(netlist, r"u_reset_axi\.u_bypass")][1]["Y"]
    reset = values.evaluate(reset_net)
    awaddr = [port_value(netlist, values, f"s_axi_awaddr[{bit}]") for bit in range(12)]
    araddr = [port_value(netlist, values, f"s_axi_araddr[{bit}]") for bit in range(12)]
    state = [register_q(netlist, values, rf"u_regs\.state\[{bit}\]\$\S*") for bit in range(3)]

    write_index_zero = (MASK ^ awaddr[2]) & (MASK ^ awaddr[3]) & (MASK ^ awaddr[4])
    read_ctrl = MASK
    for bit in range(2, 12):
        read_ctrl &= MASK ^ araddr[bit]
    read_accept = state[0] & state[1] & (MASK ^ state[2])

    return {
        "first_found": first_found,
        "second_found": second_found,
        "axi_reset": reset,
        "write_index_zero_or_reset": write_index_zero | reset,
        "read_accept_out_of_reset": read_accept & (MASK ^ reset),
        "read_ctrl": read_ctrl,
        "strobe_0": port_value(netlist, values, "s_axi_wstrb[0]"),
        "write_data_1": port_value(netlist, values, "s_axi_wdata[1]"),
    }


def find_points(netlist, values, functions_needed):
    """Net and polarity of each needed function; gate outputs first."""
    for net in list(values.driver) + sorted(netlist.inputs):
        values.evaluate(net)
    buffers = re.compile(r"^(BUF|HB)")
    ports = set(netlist.inputs) | set(netlist.outputs)

    def rank(net):
        origin = values.origin[net]
        if origin[0] == "gate":
            cell = netlist.instances[origin[1]][0]
            return (1 if buffers.match(cell) else 0, net)
        return (2 if net not in ports else 3, net)

    points = {}
    for name, function in functions_needed.items():
        found = []
        for net, value in values.value.items():
            if value == function:
                found.append((rank(net), net, "true"))
            elif value == MASK ^ function:
                found.append((rank(net), net, "complement"))
        if not found:
            raise SystemExit(f"metal_plan.py: no net gives {name}")
        found.sort()
        points[name] = found
    return points


# ---------------------------------------------------------------- change


# Each gate: name, function, inputs by role, and the load pins that move to
# its output. Roles name a point (with the polarity that it needs), another
# gate's output, the register's QN, or a tie that stays.
def change_plan(points, netlist):
    def net_of(name, polarity="true"):
        for _, net, found in points[name]:
            if found == polarity:
                return ("net", net)
        raise SystemExit(f"metal_plan.py: no net gives {name} in the {polarity} polarity")

    def loads_of(net):
        loads = []
        for instance, (cell, connections) in sorted(netlist.instances.items()):
            for pin, connected in sorted(connections.items()):
                if netlist.resolve(connected) == net and pin not in ("Y", "QN", "Q", "CON", "SN"):
                    loads.append((instance, pin))
        return loads

    first_found = net_of("first_found")[1]
    second_found = net_of("second_found")[1]
    read_flop = instance_named(netlist, r"u_regs\.s_axi_rdata\[1\]\$\S*")
    read_data = netlist.resolve(netlist.instances[read_flop][1]["D"])
    clock_flop = instance_named(netlist, r"u_regs\.ctrl_enable\$\S*")
    clock_net = netlist.resolve(netlist.instances[clock_flop][1]["CLK"])

    gates = [
        # The register, clocked with CTRL's other bits
        ("issue_off", "flop", {"D": ("gate", "next_state"), "CLK": ("net", clock_net)}, [],
         f"register of CTRL.ISSUE_OFF, clocked as {clock_flop}"),

        # Next state: 0 in reset, the written bit when byte 0 of CTRL is written
        ("write_select", "and2", {"A": net_of("write_index_zero_or_reset"), "B": net_of("strobe_0")}, [],
         "write of byte 0 of CTRL"),
        ("hold", "nor2", {"A": ("gate", "write_select"), "B": ("register", "QN")}, [],
         "held value when not written"),
        ("written", "ao21", {"A1": ("gate", "write_select"), "A2": net_of("write_data_1"),
                             "B": ("gate", "hold")}, [],
         "written or held value"),
        ("next_state", "and2", {"A": ("gate", "written"), "B": net_of("axi_reset", "complement")}, [],
         "cleared by the axi_clk reset"),

        # Read-back into bit 1 of the read data register
        ("read_select", "and2", {"A": net_of("read_accept_out_of_reset"), "B": net_of("read_ctrl")}, [],
         "read of CTRL accepted"),
        ("issue_off_true", "inv", {"A": ("register", "QN")}, [], "ISSUE_OFF for the read-back"),
        ("read_bit", "ao21", {"A1": ("gate", "read_select"), "A2": ("gate", "issue_off_true"),
                              "B": ("net", read_data)}, [(read_flop, "D")],
         f"bit 1 of the read data, at {read_flop}/D"),

        # The two found terms of the expansion choice
        ("first_offered", "and2", {"A": ("net", first_found), "B": ("gate", "far_copy")},
         loads_of(first_found), f"first found term, net {first_found}"),
        ("second_offered", "and2", {"A": ("net", second_found), "B": ("gate", "far_copy")},
         loads_of(second_found), f"second found term, net {second_found}"),

        # The register lies with the other control bits, far from the issue
        # unit. Its small output drives a buffer beside it, which drives the
        # long wire to a second buffer placed between it and the two gates.
        ("near_copy", "buf", {"A": ("register", "QN")}, [], "QN driven towards the issue unit"),
        ("far_copy", "buf", {"A": ("gate", "near_copy")}, [], "QN at the issue unit"),
    ]
    return gates


# ---------------------------------------------------------------- check


def apply_plan(netlist, gates, register_name):
    """The netlist with the plan's gates, for simulation."""
    cells = {"and2": ("AND2x2_ASAP7_75t_R", {"A": "A", "B": "B"}),
             "nor2": ("NOR2x1_ASAP7_75t_R", {"A": "A", "B": "B"}),
             "ao21": ("AO21x1_ASAP7_75t_R", {"A1": "A1", "A2": "A2", "B": "B"}),
             "inv": ("INVx1_ASAP7_75t_R", {"A": "A"}),
             "buf": ("BUFx4_ASAP7_75t_R", {"A": "A"})}
    register_qn = f"metal_{register_name}_qn"

    def reference(role):
        kind, name = role
        if kind == "net":
            return name
        if kind == "gate":
            return f"metal_{name}_out" if name != register_name else register_qn
        return register_qn

    for name, function, inputs, moves, _ in gates:
        if function == "flop":
            connections = {"CLK": reference(inputs["CLK"]), "D": reference(inputs["D"]),
                           "SE": "const0", "SI": "const0", "QN": register_qn}
            netlist.instances[f"metal_{name}"] = ("SDFHx1_ASAP7_75t_R", connections)
            continue
        cell, roles = cells[function]
        connections = {pin: reference(inputs[role]) for role, pin in roles.items()}
        connections["Y"] = f"metal_{name}_out"
        netlist.instances[f"metal_{name}"] = (cell, connections)
        for instance, pin in moves:
            netlist.instances[instance][1][pin] = f"metal_{name}_out"


def check_plan(layout_path, new_path, pins, functions, gates, register_name):
    layout = logic.Netlist(layout_path, pins)
    apply_plan(layout, gates, register_name)
    new = logic.Netlist(new_path, pins)
    registers = [name for name in new.instances if NEW_REGISTER.fullmatch(name)]
    if len(registers) != 1:
        raise SystemExit(f"metal_plan.py: {len(registers)} registers of ISSUE_OFF in {new_path}")
    new_register = registers[0]

    # The layout's register is seeded as the new netlist's
    layout.instances[new_register] = layout.instances.pop(f"metal_{register_name}")
    layout_values = biased_values(layout, pins, functions)
    new_values = biased_values(new, pins, functions)
    layout_points = logic.endpoints(layout, layout_values, ("SI", "SE"))
    new_points = {point: net for point, net in logic.endpoints(new, new_values).items()
                  if not (point[0] == "port" and re.fullmatch(r"scan_out\[\d+\]", point[1]))}
    missing = sorted(set(new_points) - set(layout_points))
    if missing:
        raise SystemExit(f"metal_plan.py: {len(missing)} endpoints missing in the changed layout, "
                         f"such as {missing[:5]}")
    differ = []
    for point, net in sorted(new_points.items()):
        if new_values.evaluate(net) != layout_values.evaluate(layout_points[point]):
            differ.append(point)
    return len(new_points), differ


# ---------------------------------------------------------------- output


def tcl(text):
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--leave-loads", metavar="GATE",
                        help="leave the loads of this gate's point where they are, for a plan that must fail")
    arguments = parser.parse_args()

    pins = logic.cell_pins(arguments.lef)
    functions = logic.cell_functions(arguments.liberty)
    layout = logic.Netlist(arguments.layout, pins)
    values = biased_values(layout, pins, functions)
    points = find_points(layout, values, point_functions(layout, values))
    for name, found in points.items():
        shown = ", ".join(f"{net} ({polarity})" for _, net, polarity in found[:3])
        print(f"metal_plan.py: {name}: {len(found)} nets, {shown}")

    gates = change_plan(points, layout)
    if arguments.leave_loads:
        gates = [(name, function, inputs, [] if name == arguments.leave_loads else moves, purpose)
                 for name, function, inputs, moves, purpose in gates]
    compared, differ = check_plan(arguments.layout, arguments.new, pins, functions, gates, "issue_off")
    if differ:
        for point in differ[:10]:
            print(f"metal_plan.py: DIFFER {point[0]}/{point[1]}")
        raise SystemExit(f"metal_plan.py: {len(differ)} of {compared} endpoints differ from {arguments.new}")
    print(f"metal_plan.py: the changed layout gives release 1.3's values at all {compared} endpoints")

    with open(arguments.output, "w") as out:
        out.write(f"# Written by scripts/metal_plan.py from {arguments.layout} and {arguments.new}\n")
        out.write(f"# {len(gates)} spares; the changed netlist matched at {compared} endpoints\n\n")
        out.write("set metal_gates {\n")
        for name, function, inputs, moves, purpose in gates:
            roles = " ".join(f"{role} {{{kind} {tcl(net)}}}" for role, (kind, net) in inputs.items())
            moved = " ".join(f"{{{tcl(instance)} {pin}}}" for instance, pin in moves)
            out.write(f"  {{{name} {function} {{{roles}}} {{{moved}}} {tcl(purpose)}}}\n")
        out.write("}\n")
    print(f"metal_plan.py: {len(gates)} spares planned ({arguments.output})")


if __name__ == "__main__":
    main()
