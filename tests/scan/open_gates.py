#!/usr/bin/env python3
"""Find scan loads that open every clock gate of a stitched netlist, and write them with each gate's flops as a capture bench include."""
import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from chains_to_capture import read_names  # noqa: E402
from gate_netlist import Library, Netlist  # noqa: E402

SEARCH_LIMIT = 200_000


# SEARCH
# Depth-first over the chain flops of the enable's cone, with the enable
# evaluated in three values after each choice, so that a branch ends as soon
# as the enable is known. Flops outside the chains, macro outputs and inputs
# that the bench does not hold stay unknown, so a load that opens the gate
# does it whatever they are.
def open_load(netlist, net, variables, fixed, ports):
    free = [name for name in variables if name not in fixed]
    state = dict(fixed)
    visited = 0

    def enable():
        return netlist.net_value(net, state, ports, {})

    def search(index):
        nonlocal visited
        visited += 1
        if visited > SEARCH_LIMIT:
            raise TimeoutError
        value = enable()
        if value == 1:
            return True
        if value == 0 or index == len(free):
            return False
        for choice in (1, 0):
            state[free[index]] = choice
            if search(index + 1):
                return True
            del state[free[index]]
        return False

    found = search(0)
    load = {name: state[name] for name in free if name in state} if found else None
    return load, visited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order, one flop a line under each chain header")
    parser.add_argument("output", help="SystemVerilog include to write")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", action="append", default=[], help="NAME=VALUE held by the bench at capture")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, Library(arguments.liberty))
    ports = {}
    for item in arguments.port:
        name, value = item.split("=")
        if name not in netlist.ports:
            sys.exit(f"--port {item}: no such port")
        ports[name] = int(value)

    names = read_names(arguments.chains)
    where = {}
    for chain, flops in enumerate(names):
        for position, name in enumerate(flops):
            if name not in netlist.instances or netlist.cell(netlist.instances[name]).kind != "flop":
                sys.exit(f"chain {chain} position {position}: {name} is no flop of {arguments.netlist}")
            where[name] = (chain, position)

    gates = sorted(instance.name for instance in netlist.of_kind("gate"))
    if not gates:
        sys.exit(f"{arguments.netlist} holds no clock gate")
    lines = [f"{arguments.netlist}: {len(gates)} clock gates, {len(where)} chain flops"]

    # GATES OF EACH FLOP
    behind = {}
    for name in where:
        instance = netlist.instances[name]
        found = []
        for pin in netlist.cell(instance).clock_pins:
            found += netlist.clock_trace(instance.pins.get(pin))[0]
        if found:
            behind[name] = sorted(set(found))

    # LOADS
    # Some enables exclude each other (one register address decoded at a
    # time), so the gates are opened in groups, one capture each. A gate
    # joins the first group whose loads leave it openable, with loads of its
    # own added. A gate that no load opens fails the run.
    groups = []                             # [(fixed loads, [gates])]
    failed = []
    for gate in gates:
        instance = netlist.instances[gate]
        net = instance.pins.get(netlist.cell(instance).enable_pin)
        sources = netlist.cone(net)
        variables = sorted(name for name, _ in sources if name in where)
        others = sorted({f"{name or 'port'} {pin}" for name, pin in sources if name not in where})
        placed = None
        try:
            for number, (fixed, members) in enumerate(groups + [({}, [])]):
                load, visited = open_load(netlist, net, variables, fixed, ports)
                if load is not None:
                    placed = number
                    break
        except TimeoutError:
            failed.append(f"{gate}: no answer after {SEARCH_LIMIT} steps over {len(variables)} flops")
            continue
        if placed is None:
            failed.append(f"{gate}: no load of its chain flops opens it ({len(variables)} chain flops, "
                          f"other sources {', '.join(others) or 'none'})")
            continue
        if placed == len(groups):
            groups.append(({}, []))
        groups[placed][0].update(load)
        groups[placed][1].append(gate)
        flops = sum(1 for name in behind if gate in behind[name])
        lines.append(f"gate {gate}: group {placed}, {flops} flops, enable cone {len(variables)} chain flops and "
                     f"{len(others)} other sources, {len(load)} loaded ({visited} steps)")
        if flops == 0:
            failed.append(f"{gate}: no chain flop behind it")

    for message in failed:
        lines.append(f"ERROR {message}")
    lines.append(f"groups {len(groups)}, loads {sum(len(fixed) for fixed, _ in groups)}, "
                 f"flops behind gates {len(behind)}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failed:
        print("\n".join(lines[-len(failed) - 1:]))
        sys.exit(1)
    print(lines[0])
    print(lines[-1])

    # INCLUDE
    group_of = {gate: number for number, (_, members) in enumerate(groups) for gate in members}
    index = {gate: number for number, gate in enumerate(gates)}
    loads = sorted((number, where[name], value) for number, (fixed, _) in enumerate(groups)
                   for name, value in fixed.items())
    gated = sorted((where[name], index[gate]) for name, found in behind.items() for gate in found)
    per_gate = collections.Counter(gate for _, gate in gated)

    def array(kind, name, size, values):
        return f"localparam {kind} {name} [{size}] = '{{{', '.join(str(value) for value in values)}}};"

    text = ["// Generated by tests/scan/open_gates.py from the netlist and chain order.",
            f"localparam int OPEN_GROUPS = {len(groups)};",
            f"localparam int OPEN_LOADS = {len(loads)};",
            array("int", "OPEN_LOAD_GROUP", "OPEN_LOADS", [group for group, _, _ in loads]),
            array("int", "OPEN_LOAD_CHAIN", "OPEN_LOADS", [chain for _, (chain, _), _ in loads]),
            array("int", "OPEN_LOAD_POSITION", "OPEN_LOADS", [position for _, (_, position), _ in loads]),
            array("bit", "OPEN_LOAD_VALUE", "OPEN_LOADS", [f"1'b{value}" for _, _, value in loads]),
            f"localparam int OPEN_GATE_COUNT = {len(gates)};",
            array("int", "OPEN_GATE_GROUP", "OPEN_GATE_COUNT", [group_of[gate] for gate in gates]),
            array("int", "OPEN_GATE_FLOPS", "OPEN_GATE_COUNT", [per_gate[index[gate]] for gate in gates]),
            f"localparam int GATED_FLOPS = {len(gated)};",
            array("int", "GATED_CHAIN", "GATED_FLOPS", [chain for (chain, _), _ in gated]),
            array("int", "GATED_POSITION", "GATED_FLOPS", [position for (_, position), _ in gated]),
            array("int", "GATED_GATE", "GATED_FLOPS", [gate for _, gate in gated]),
            "",
            "function automatic string open_gate_name(int gate);",
            "  case (gate)"]
    for gate, number in index.items():
        text.append(f'    {number}: return "{gate}";')
    text += ["    default: return \"\";", "  endcase", "endfunction"]
    with open(arguments.output, "w") as include:
        include.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
