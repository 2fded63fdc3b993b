#!/usr/bin/env python3
"""Write the full-scan capture model of a final netlist for the pattern generator."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gate_netlist import Function, Library, Netlist, parse_liberty  # noqa: E402

# PORT ROLES
# Values in the capture frame; rst_n and scan_en change with the procedure.
HELD = {"clk": "clock", "rx_clk": "hold0", "tck": "hold0", "test_mode": "const1", "trst_n": "const0",
        "rst_n": "reset", "scan_en": "scan_enable"}
TEST_PORTS = {"test_mode": 1, "trst_n": 0, "rst_n": 1, "clk": 0, "rx_clk": 0, "tck": 0}
PAD_CORE_PINS = {"p2c", "c2p", "c2p_en"}


class Model:
    def __init__(self, netlist, three_state):
        self.netlist = netlist
        self.three_state = three_state
        self.nets = {}
        self.net_names = []
        self.functions = {}
        self.function_list = []
        self.gates = []                     # (kind, function id, out net, [in nets], [labels], instance)
        self.flops = []
        self.sources = []                   # (net, kind, name)
        self.observe_only = []              # macro input nets
        self.clock_faults = []              # (instance, pin, value, class, cause)
        self.skip_pins = set()
        self.flop_roles = []
        self.latch_roles = []

    def net(self, name):
        if name is None:
            name = f"<open {len(self.net_names)}>"
        if name not in self.nets:
            self.nets[name] = len(self.net_names)
            self.net_names.append(name)
        return self.nets[name]

    def function(self, text, variables):
        tree = Function(text)
        unknown = [name for name in tree.variables if name not in variables]
        if unknown:
            raise ValueError(f"function {text!r} names {unknown} outside {variables}")
        code = []
        self.emit(tree.tree, variables, code)
        key = (len(variables), " ".join(code))
        if key not in self.functions:
            self.functions[key] = len(self.function_list)
            self.function_list.append(key)
        return self.functions[key]

    def emit(self, node, variables, code):
        kind = node[0]
        if kind == "var":
            code.append(f"v{variables.index(node[1])}")
        elif kind == "const":
            code.append(f"c{node[1]}")
        elif kind == "not":
            self.emit(node[1], variables, code)
            code.append("!")
        else:
            self.emit(node[1], variables, code)
            self.emit(node[2], variables, code)
            code.append({"and": "&", "or": "|", "xor": "^"}[kind])

    def add_gate(self, kind, function, out, inputs, labels, instance):
        if len(labels) == len(inputs):
            labels = labels + ["-"]
        if len(labels) != len(inputs) + 1:
            raise ValueError(f"{instance}: {len(labels)} labels for {len(inputs)} inputs")
        self.gates.append((kind, function, out, inputs, labels, instance))


def three_state_pins(paths):
    found = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            for cell in library.children("cell"):
                for pin in cell.children("pin"):
                    if "three_state" in pin.attributes:
                        found[(cell.arguments[0], pin.arguments[0])] = pin.attributes["three_state"]
    return found


def statetable_latch(cell_group):
    """The clock gate's latch as a function of its enable pins, from the rows with CLK low."""
    table = cell_group.children("statetable")[0]
    inputs = table.arguments[0].split()
    rows = [row.strip() for row in table.attributes["table"].replace("\\", "").split(",") if row.strip()]
    terms = []
    for row in rows:
        left, _, result = [part.strip() for part in row.split(":")]
        values = left.split()
        if len(values) != len(inputs):
            raise ValueError(f"statetable row {row!r}")
        settings = dict(zip(inputs, values))
        if settings.get("CLK") != "L":
            continue
        if result not in ("H", "L"):
            raise ValueError(f"statetable row {row!r} is not a latch row")
        if result == "H":
            literals = [name if value == "H" else f"!{name}" for name, value in settings.items()
                        if name != "CLK" and value != "-"]
            terms.append("(" + "&".join(literals or ["1"]) + ")")
    return [name for name in inputs if name != "CLK"], "|".join(terms) or "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    three_state = three_state_pins(arguments.liberty)
    latch_functions = {}
    for path in arguments.liberty:
        for lib in parse_liberty(path).children("library"):
            for group in lib.children("cell"):
                if "clock_gating_integrated_cell" in group.attributes:
                    latch_functions[group.arguments[0]] = statetable_latch(group)
    netlist = Netlist(arguments.netlist, library)
    model = Model(netlist, three_state)
    errors = []

    # CONSTANTS OF THE TEST SETUP
    cache = {}

    def constant(net):
        return netlist.net_value(net, {}, TEST_PORTS, cache)

    for port, direction in netlist.ports.items():
        net = model.net(port)
        if direction == "input":
            base = port.split("[")[0]
            model.sources.append((net, HELD.get(base, "free"), port))
        elif direction == "output":
            model.sources.append((net, "output", port))
        else:
            errors.append(f"port {port}: inout ports are not modelled")
    model.net("1'b0")
    model.net("1'b1")
    model.sources.append((model.net("1'b0"), "const0", "1'b0"))
    model.sources.append((model.net("1'b1"), "const1", "1'b1"))

    # CLOCK TRACE
    # From a clock pin back to a port, through buffers, inverters, pads,
    # multiplexers (the input that the test constants select) and clock
    # gates. Returns the port, the inversions, the gates and the path's pins.
    def trace_clock(net):
        inversions = 0
        gates = []
        pins = []
        while True:
            if net is None or net.startswith("1'b"):
                return None, inversions, gates, pins
            driver = netlist.drivers.get(net)
            if driver is None:
                raise ValueError(f"undriven clock net {net}")
            name, pin = driver
            if name is None:
                return pin, inversions, gates, pins
            instance = netlist.instances[name]
            cell = netlist.cell(instance)
            pins.append((name, pin, "path"))
            if cell.kind == "gate":
                gates.append(name)
                clock_pin = cell.clock_pins[0]
                pins.append((name, clock_pin, "path"))
                net = instance.pins.get(clock_pin)
                continue
            function = cell.functions.get(pin)
            if function is None:
                raise ValueError(f"clock net {net} driven by {name} ({instance.cell}) pin {pin}")
            variables = function.variables
            if not variables:
                return None, inversions, gates, pins
            if len(variables) == 1:
                low = function.evaluate({variables[0]: 0})
                high = function.evaluate({variables[0]: 1})
                if low == high:
                    raise ValueError(f"clock through constant cell {name}")
                inversions += low
                pins.append((name, variables[0], "path"))
                net = instance.pins.get(variables[0])
                continue
            if netlist.is_mux(function):
                selects = [variable for variable in variables if variable.startswith("S")]
                index = 0
                for bit, select in enumerate(selects):
                    value = constant(instance.pins.get(select))
                    if value is None:
                        raise ValueError(f"clock multiplexer {name}: select {select} not constant in test mode")
                    index |= value << bit
                    pins.append((name, select, f"select {value}"))
                data = [variable for variable in variables if variable.startswith("A")]
                for position, variable in enumerate(data):
                    if position != index:
                        pins.append((name, variable, "unselected"))
                pins.append((name, data[index], "path"))
                net = instance.pins.get(data[index])
                continue
            raise ValueError(f"clock net {net} driven by {name} ({instance.cell}), which is no buffer, "
                             f"multiplexer or clock gate")

    # CELLS
    latch_nets = {}
    constant_clock = {}
    clock_paths = {}                        # (instance, pin) -> [(flop or gate, role)]
    flop_records = {}
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        cell = netlist.cell(instance)
        connected = {pin: net for pin, net in instance.pins.items()}
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        is_pad = instance.cell.startswith("sg13g2_IOPad")
        if cell.kind == "gate":
            pins, function_text = latch_functions[instance.cell]
            latch = model.net(f"<latch {name}>")
            latch_nets[name] = latch
            model.add_gate("latch", model.function(function_text, pins), latch,
                           [model.net(connected.get(pin)) for pin in pins], [f"{name} {pin}" for pin in pins], name)
            model.latch_roles.append((len(model.gates) - 1, ["test" if pin == cell.test_pin else "enable"
                                                             for pin in pins]))
            clock_pin = cell.clock_pins[0]
            out_pin = outputs[0]
            model.add_gate("gclk", model.function("C&L", ["C", "L"]), model.net(connected.get(out_pin)),
                           [model.net(connected.get(clock_pin)), latch], ["-", "-"], name)
            model.skip_pins.update({(name, clock_pin), (name, out_pin)})
            continue
        if cell.kind == "flop":
            flop_records[name] = instance
            continue
        if cell.kind == "macro":
            for pin, net in sorted(connected.items()):
                if net is None or net.startswith("1'b"):
                    continue
                direction = cell.direction(pin)
                if direction == "input":
                    model.observe_only.append((model.net(net), f"{name} {pin}"))
                elif direction == "output":
                    model.sources.append((model.net(net), "unknown", f"{name} {pin}"))
                else:
                    errors.append(f"{name} ({instance.cell}): pin {pin} direction {direction}")
            continue
        if cell.kind == "latch":
            errors.append(f"{name} ({instance.cell}): latches are not modelled")
            continue
        if cell.kind != "comb":
            errors.append(f"{name} ({instance.cell}): cell kind {cell.kind} is not modelled")
            continue
        if not outputs:
            for pin in inputs:
                model.add_gate("load", model.function("0", ["A"]), model.net(f"<load {name} {pin}>"),
                               [model.net(connected.get(pin))], [f"{name} {pin}"], name)
            continue
        for out_pin in outputs:
            function = cell.functions.get(out_pin)
            if function is None:
                errors.append(f"{name} ({instance.cell}): output {out_pin} has no function")
                continue
            variables = list(function.variables)
            labels = [f"{name} {pin}" if (not is_pad or pin in PAD_CORE_PINS) else "-" for pin in variables]
            in_nets = [model.net(connected.get(pin)) for pin in variables]
            text = function.text
            enable = three_state.get((instance.cell, out_pin))
            kind = "comb"
            if enable is not None:
                enable_function = Function(enable)
                enable_pin = enable_function.variables[0]
                if enable_function.evaluate({enable_pin: 0}) != 1:
                    errors.append(f"{name}: three-state enable {enable!r} not read")
                    continue
                variables.append(enable_pin)
                labels.append(f"{name} {enable_pin}")
                in_nets.append(model.net(connected.get(enable_pin)))
                text = f"({text})@{enable_pin}"
                kind = "tri"
            out_label = f"{name} {out_pin}" if (not is_pad or out_pin in PAD_CORE_PINS) else "-"
            if kind == "tri":
                function_id = model.function(function.text, variables[:-1])
                key = (len(variables), model.function_list[function_id][1] + f" v{len(variables) - 1} t")
                if key not in model.functions:
                    model.functions[key] = len(model.function_list)
                    model.function_list.append(key)
                function_id = model.functions[key]
            else:
                function_id = model.function(text, variables)
            model.add_gate(kind, function_id, model.net(connected.get(out_pin)), in_nets, labels + [out_label], name)
        for pin in inputs:
            if pin not in cell.functions and all(pin not in cell.functions[out].variables for out in cell.functions) \
                    and three_state.get((instance.cell, outputs[0]), "").strip("'!") != pin:
                if not is_pad or pin in PAD_CORE_PINS:
                    model.add_gate("load", model.function("0", ["A"]), model.net(f"<load {name} {pin}>"),
                                   [model.net(connected.get(pin))], [f"{name} {pin}"], name)

    # CHAINS
    chains = []
    position_of = {}
    with open(arguments.chains) as chains_file:
        for line in chains_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[3], "scan_out": words[5], "flops": []})
            else:
                position_of[words[0]] = (len(chains) - 1, len(chains[-1]["flops"]))
                chains[-1]["flops"].append(words[0])

    # FLOPS
    flop_ids = {}
    for name in sorted(flop_records):
        instance = flop_records[name]
        cell = netlist.cell(instance)
        connected = instance.pins
        state = cell.state[0]
        q_pin = [pin for pin, function in cell.functions.items() if function.variables == [state]
                 and function.evaluate({state: 1}) == 1]
        if len(q_pin) != 1:
            errors.append(f"{name}: no true state output")
            continue
        q_pin = q_pin[0]
        q_net = model.net(connected.get(q_pin))
        for pin, function in cell.functions.items():
            if pin == q_pin:
                continue
            if connected.get(pin) is None:
                continue
            replaced = function.text.replace(cell.state[1], f"!{state}") if len(cell.state) > 1 else function.text
            model.add_gate("comb", model.function(replaced, [state]), model.net(connected.get(pin)), [q_net],
                           ["-", f"{name} {pin}"], name)
        group = None
        for path in arguments.liberty:
            pass
        # the flop's Liberty group: next state, clear and preset
        ff = cell_ff[instance.cell]
        next_state = ff["next_state"]
        clear = ff.get("clear")
        preset = ff.get("preset")
        clock_pin = cell.clock_pins[0]
        try:
            port, inversions, gates, path_pins = trace_clock(connected.get(clock_pin))
        except ValueError as error:
            errors.append(f"{name}: {error}")
            continue
        clocked_on = Function(ff["clocked_on"])
        inversions += clocked_on.evaluate({clock_pin: 0})
        if port is None:
            constant_clock[name] = constant(connected.get(clock_pin))
        if port == "clk":
            edge = "fall" if inversions % 2 else "rise"
        elif port is None or HELD.get(port) == "hold0":
            edge = "none"
        else:
            errors.append(f"{name}: clocked from port {port}, which the test does not hold")
            continue
        for pin_name, pin, role in path_pins + [(name, clock_pin, "path")]:
            clock_paths.setdefault((pin_name, pin), []).append((name, role))
        model.skip_pins.add((name, clock_pin))
        pins = [pin for pin in cell.directions if cell.directions[pin] == "input" and pin != clock_pin]
        variables = pins + [f"L{index}" for index in range(len(gates))] + ["CE", "Q"]
        enable = "&".join(f"L{index}" for index in range(len(gates))) or "1"
        capture = f"((({enable})&CE)&({next_state}))|(!(({enable})&CE)&Q)"
        if edge == "none":
            capture = "Q"
        if preset:
            capture = f"({preset})|({capture})"
        if clear:
            capture = f"!({clear})&({capture})"
        reset_value = 0 if clear else (1 if preset else -1)
        in_nets = [model.net(connected.get(pin)) for pin in pins]
        in_nets += [latch_nets[gate] for gate in gates]
        in_nets += [model.net("<capture rise>" if edge != "fall" else "<capture fall>"), q_net]
        labels = [f"{name} {pin}" for pin in pins] + ["-"] * (len(gates) + 2)
        capture_net = model.net(f"<capture {name}>")
        flop_ids[name] = len(model.flops)
        chain, position = position_of.get(name, (-1, -1))
        model.flops.append((name, q_net, capture_net, edge, chain, position, reset_value, gates))
        model.add_gate("capture", model.function(capture, variables), capture_net, in_nets, labels + ["-"], name)
        ff_scan = cell_scan_roles.get(instance.cell, {})
        async_pins = set()
        for key in ("clear", "preset"):
            if ff.get(key):
                async_pins.update(Function(ff[key]).variables)
        roles = [ff_scan.get(pin, "async" if pin in async_pins else "data") for pin in pins]
        roles += ["latch"] * len(gates) + ["ce", "q"]
        model.flop_roles.append((flop_ids[name], roles, q_pin))

    for key in ("<capture rise>", "<capture fall>"):
        model.sources.append((model.net(key), "capture_enable", key))

    # CLOCK GATES' OWN CLOCK PATHS
    for name, net in latch_nets.items():
        instance = netlist.instances[name]
        cell = netlist.cell(instance)
        try:
            _, _, _, path_pins = trace_clock(instance.pins.get(cell.clock_pins[0]))
        except ValueError as error:
            errors.append(f"{name}: {error}")
            continue
        fed = [flop for (pin_name, pin), entries in clock_paths.items() if pin_name == name
               for flop, _ in entries]
        for pin_name, pin, role in path_pins:
            for flop in fed:
                clock_paths.setdefault((pin_name, pin), []).append((flop, role))

    # CLOCK PATH FAULTS
    # A stuck pin on the selected path stops every flop that it clocks, which
    # the chain test sees if one of them is scanned. A stuck select at its
    # test value, and the unselected input, change nothing in test mode.
    for (name, pin), entries in sorted(clock_paths.items()):
        model.skip_pins.add((name, pin))
        scanned = any(position_of.get(flop) is not None and model.flops[flop_ids[flop]][3] != "none"
                      for flop, _ in entries if flop in flop_ids)
        fed = [flop for flop, _ in entries]
        # flops clocked by a tie cell: the tied value is a constant, the other
        # changes nothing if the flop drives no load
        tie_value = constant_clock.get(fed[0]) if fed and all(flop in constant_clock for flop in fed) else None
        if tie_value is not None:
            loaded = any(netlist.loads.get(netlist.instances[flop].pins.get(pin))
                         for flop in fed for pin in netlist.cell(netlist.instances[flop]).functions)
            for value in (0, 1):
                if value == tie_value:
                    model.clock_faults.append((name, pin, value, "tied", "-"))
                else:
                    model.clock_faults.append((name, pin, value, "undetected" if loaded else "unused",
                                               "other" if loaded else "-"))
            model.skip_pins.add((name, pin))
            continue
        tap = all(flop_ids.get(flop) is not None and model.flops[flop_ids[flop]][4] < 0 for flop, _ in entries)
        roles = {role for _, role in entries}
        for value in (0, 1):
            if roles == {"unselected"}:
                fault_class, cause = "undetected", "test_mux"
            elif "path" not in roles and all(role.startswith("select") for role in roles):
                test_value = int(next(iter(roles)).split()[1])
                if value == test_value:
                    fault_class, cause = "undetected", "test_mux"
                else:
                    fault_class, cause = ("chain", "-") if scanned else ("undetected", "other")
            elif scanned:
                fault_class, cause = "chain", "-"
            elif tap:
                fault_class, cause = "undetected", "tap_reset"
            else:
                fault_class, cause = "undetected", "other"
            model.clock_faults.append((name, pin, value, fault_class, cause))

    # SCAN PATHS
    # Back from each scanned flop's scan input to the previous flop or the
    # scan-in port through buffers and inverters, and from each output port
    # to its chain's last flop.
    def trace_back(net, stop_pins):
        nets = []
        inversions = 0
        while True:
            nets.append(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                return None, nets, inversions
            name, pin = driver
            if name is None:
                return ("port", pin), nets, inversions
            instance = netlist.instances[name]
            cell = netlist.cell(instance)
            if cell.kind == "flop":
                return ("flop", name), nets, inversions
            function = cell.functions.get(pin)
            if function is None:
                return None, nets, inversions
            variables = function.variables
            if len(variables) == 1:
                inversions += function.evaluate({variables[0]: 0})
                net = instance.pins.get(variables[0])
                continue
            if netlist.is_mux(function):
                selects = [variable for variable in variables if variable.startswith("S")]
                value = constant(instance.pins.get(selects[0])) if len(selects) == 1 else None
                if value is None:
                    return None, nets, inversions
                data = [variable for variable in variables if variable.startswith("A")]
                net = instance.pins.get(data[value])
                continue
            return None, nets, inversions

    chain_lines = []
    for chain in chains:
        parity = 0
        previous = ("port", chain["scan_in"])
        for position, name in enumerate(chain["flops"]):
            instance = netlist.instances.get(name)
            if instance is None or name not in flop_ids:
                errors.append(f"chain {chain['index']}: {name} is no flop of the netlist")
                break
            cell = netlist.cell(instance)
            scan_pin = [pin for pin in cell.directions if netlist.library.cells[instance.cell].direction(pin) == "input"
                        and pin in cell_scan_in.get(instance.cell, ())]
            if len(scan_pin) != 1:
                errors.append(f"{name}: no scan data pin")
                break
            source, nets, inversions = trace_back(instance.pins.get(scan_pin[0]), ())
            if source != previous:
                errors.append(f"chain {chain['index']} position {position}: {name} takes its scan data from {source}, "
                              f"expected {previous}")
                break
            parity ^= inversions & 1
            flop = model.flops[flop_ids[name]]
            if flop[3] == "none":
                errors.append(f"{name}: scanned but not clocked by clk in test mode")
            chain_lines.append(f"spath {flop_ids[name]} {chain['index']} {position} {parity} {inversions & 1} "
                               + " ".join(str(model.net(net)) for net in nets))
            previous = ("flop", name)
        source, nets, inversions = trace_back(chain["scan_out"], ())
        if source != previous:
            errors.append(f"chain {chain['index']}: scan out {chain['scan_out']} reached from {source}, "
                          f"expected {previous}")
        chain_lines.append(f"chain {chain['index']} {len(chain['flops'])} {model.net(chain['scan_in'])} "
                           f"{model.net(chain['scan_out'])} {chain['scan_in']} {chain['scan_out']} "
                           f"{(parity + inversions) & 1}")
        chain_lines.append(f"opath {chain['index']} " + " ".join(str(model.net(net)) for net in nets[1:]))

    if errors:
        for error in errors[:40]:
            print(f"model: {error}", file=sys.stderr)
        sys.exit(f"model: {len(errors)} errors")

    # OUTPUT
    with open(arguments.output, "w") as output:
        output.write(f"model 1 nets {len(model.net_names)} functions {len(model.function_list)} "
                     f"gates {len(model.gates)} flops {len(model.flops)}\n")
        for index, name in enumerate(model.net_names):
            output.write(f"net {index} {name.replace(' ', '~')}\n")
        for index, (inputs, code) in enumerate(model.function_list):
            output.write(f"function {index} {inputs} {code}\n")
        for net, kind, name in model.sources:
            output.write(f"source {net} {kind} {name.replace(' ', '~')}\n")
        for net, label in model.observe_only:
            output.write(f"observe {net} {label}\n")
        for kind, function, out, inputs, labels, instance in model.gates:
            labels = [label if label == "-" or tuple(label.split(" ", 1)) not in model.skip_pins else "-"
                      for label in labels]
            output.write(f"gate {kind} {function} {out} {len(inputs)} {' '.join(map(str, inputs))} "
                         f"{' '.join(label.replace(' ', '/') if label != '-' else '-' for label in labels)}\n")
        for name, q_net, capture_net, edge, chain, position, reset_value, gates in model.flops:
            output.write(f"flop {name} {q_net} {capture_net} {edge} {chain} {position} {reset_value}\n")
        for index, roles, q_pin in model.flop_roles:
            output.write(f"roles {index} {q_pin} {' '.join(roles)}\n")
        for gate, roles in model.latch_roles:
            output.write(f"latchroles {gate} {' '.join(roles)}\n")
        for line in chain_lines:
            output.write(line + "\n")
        for name, pin, value, fault_class, cause in model.clock_faults:
            output.write(f"clockfault {name} {pin} {value} {fault_class} {cause}\n")
    print(f"model: {len(model.gates)} gates, {len(model.flops)} flops "
          f"({sum(1 for flop in model.flops if flop[4] >= 0)} scanned), {len(latch_nets)} clock gates, "
          f"{len(model.clock_faults)} clock path faults, {len(chains)} chains")


def read_flop_groups(paths):
    groups = {}
    scan_in = {}
    global cell_scan_roles
    cell_scan_roles = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            for cell in library.children("cell"):
                flops = cell.children("ff")
                if flops:
                    groups[cell.arguments[0]] = dict(flops[0].attributes)
                    scan_in[cell.arguments[0]] = {pin.arguments[0] for pin in cell.children("pin")
                                                  if pin.attributes.get("nextstate_type") == "scan_in"}
                    cell_scan_roles[cell.arguments[0]] = {
                        pin.arguments[0]: {"scan_in": "si", "scan_enable": "se"}[pin.attributes["nextstate_type"]]
                        for pin in cell.children("pin")
                        if pin.attributes.get("nextstate_type") in ("scan_in", "scan_enable")}
    return groups, scan_in


if __name__ == "__main__":
    liberty_paths = [sys.argv[index + 1] for index, word in enumerate(sys.argv) if word == "--liberty"]
    cell_ff, cell_scan_in = read_flop_groups(liberty_paths)
    main()
