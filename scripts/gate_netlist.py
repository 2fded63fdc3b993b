#!/usr/bin/env python3
"""Read a flat netlist with its cells' Liberty, trace clocks and cones, and write its bad copies."""
import argparse
import re
import sys

# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as liberty_file:
        text = liberty_file.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    if len(stack) != 1:
        sys.exit(f"{path}: unbalanced groups")
    return root


# BOOLEAN FUNCTIONS
# Three values: 0, 1 and None for unknown.
def value_not(a):
    return None if a is None else 1 - a


def value_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def value_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def value_xor(a, b):
    return None if a is None or b is None else a ^ b


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'&*|+^])")


class Function:
    """A Liberty function as a tree of tuples: ('var', name), ('const', v), ('not', x), (op, a, b)."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        rest = text.strip()
        position = 0
        while position < len(rest):
            if rest[position].isspace():
                position += 1
                continue
            match = FUNCTION_TOKEN.match(rest, position)
            if not match:
                raise ValueError(f"can't read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"can't read function {text!r}")
        self.variables = sorted(self.collect(self.tree, set()))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_factor()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.position += 1
                node = ("and", node, self.parse_factor())
            elif token is not None and (token in ("(", "!") or re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]", token)):
                node = ("and", node, self.parse_factor())
            else:
                return node

    def parse_factor(self):
        token = self.peek()
        if token is None:
            raise ValueError(f"can't read function {self.text!r}")
        self.position += 1
        if token == "!":
            node = ("not", self.parse_factor())
        elif token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"can't read function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def collect(self, node, found):
        if node[0] == "var":
            found.add(node[1])
        for child in node[1:]:
            if isinstance(child, tuple):
                self.collect(child, found)
        return found

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values.get(node[1])
        if kind == "const":
            return node[1]
        if kind == "not":
            return value_not(self.evaluate(values, node[1]))
        a = self.evaluate(values, node[1])
        b = self.evaluate(values, node[2])
        return {"and": value_and, "or": value_or, "xor": value_xor}[kind](a, b)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "macro"
        self.directions = {}                # pin or bus name -> input, output, inout
        self.functions = {}                 # output pin -> Function
        self.clock_pins = []                # flops, latches and clock gates
        self.data_pins = []                 # a flop's functional next-state pins
        self.reset_pins = []                # a flop's clear and preset pins
        self.enable_pin = None              # clock gates
        self.test_pin = None
        self.state = None                   # a flop's state variables (IQ, IQN)

    def direction(self, pin):
        bus = pin.split("[")[0]
        return self.directions.get(pin, self.directions.get(bus))


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for library in parse_liberty(path).children("library"):
                for group in library.children("cell"):
                    self.add(group)

    def add(self, group):
        cell = Cell(group.arguments[0])
        for pin in group.children("pin") + group.children("bus"):
            for name in pin.arguments:
                cell.directions[name] = pin.attributes.get("direction", "")
                if "function" in pin.attributes and pin.attributes.get("direction") == "output":
                    cell.functions[name] = Function(pin.attributes["function"])
                if pin.attributes.get("clock_gate_enable_pin") == "true":
                    cell.enable_pin = name
                if pin.attributes.get("clock_gate_test_pin") == "true":
                    cell.test_pin = name
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    cell.clock_pins.append(name)
        flops = group.children("ff")
        latches = group.children("latch")
        outputs = [name for name, direction in cell.directions.items() if direction == "output"]
        if "clock_gating_integrated_cell" in group.attributes:
            cell.kind = "gate"
        elif flops:
            cell.kind = "flop"
            ff = flops[0]
            cell.state = tuple(ff.arguments)
            cell.clock_pins = Function(ff.attributes["clocked_on"]).variables
            scan = {pin.arguments[0] for pin in group.children("pin")
                    if pin.attributes.get("nextstate_type") in ("scan_in", "scan_enable")}
            cell.data_pins = [name for name in Function(ff.attributes["next_state"]).variables if name not in scan]
            cell.reset_pins = sorted({name for key in ("clear", "preset") if key in ff.attributes
                                      for name in Function(ff.attributes[key]).variables})
        elif latches:
            cell.kind = "latch"
            cell.clock_pins = Function(latches[0].attributes["enable"]).variables
        elif group.children("statetable"):
            cell.kind = "macro"
        elif all(name in cell.functions for name in outputs):
            cell.kind = "comb"
        self.cells[cell.name] = cell


# NETLIST
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}                      # pin or bus bit -> net, constant or None


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}                     # port bit -> direction
        self.instances = {}
        self.drivers = {}                   # net -> (instance name or None for a port, pin)
        self.loads = {}                     # net -> [(instance name, pin)]
        self.read(path)
        self.connect()

    def read(self, path):
        with open(path) as netlist_file:
            text = netlist_file.read()
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:]))
            elif word:
                tokens.append(("id", word))
            elif constant:
                tokens.append(("const", constant))
            elif number:
                tokens.append(("num", number))
            elif symbol:
                tokens.append(("sym", symbol))
        consumed = sum(len(match.group(0)) for match in NETLIST_TOKEN.finditer(text))
        if consumed != len(text):
            sys.exit(f"{path}: characters that are no Verilog token")
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            statement = self.statement()
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    sys.exit(f"{path}: more than one module, the netlist must be flat")
            elif head in ("input", "output", "inout"):
                self.declare_ports(head, statement[1:])
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                sys.exit(f"{path}: assign statements are not read")
            else:
                self.add_instance(statement)

    def statement(self):
        start = self.position
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            self.position += 1
            if token == ("sym", ";"):
                return self.tokens[start:self.position - 1]
            if token == ("id", "endmodule"):
                return self.tokens[start:self.position]
        return self.tokens[start:]

    def declare_ports(self, direction, tokens):
        width = None
        names = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "[":
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
                continue
            if kind == "id":
                names.append(value)
            position += 1
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def net_list(self, tokens):
        """Nets of one pin connection, most significant first."""
        nets = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id":
                if position + 1 < len(tokens) and tokens[position + 1] == ("sym", "["):
                    nets.append(f"{value}[{tokens[position + 2][1]}]")
                    position += 4
                    continue
                nets.append(value)
            elif kind == "const":
                nets.append("1'b1" if value.lower().endswith("1") else "1'b0")
            position += 1
        return nets

    def add_instance(self, tokens):
        if len(tokens) < 3 or tokens[0][0] != "id" or tokens[1][0] != "id" or tokens[2] != ("sym", "("):
            sys.exit(f"{self.path}: unparsed statement starting {' '.join(value for _, value in tokens[:4])}")
        cell_name, name = tokens[0][1], tokens[1][1]
        instance = Instance(cell_name, name)
        position = 3
        while position < len(tokens):
            if tokens[position] == ("sym", "."):
                pin = tokens[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = tokens[end]
                    if token == ("sym", "("):
                        depth += 1
                    elif token == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.net_list(tokens[start:end])
                if len(nets) == 1 and tokens[start] != ("sym", "{"):
                    instance.pins[pin] = nets[0]
                elif not nets:
                    instance.pins[pin] = None
                else:
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position = end + 1
            else:
                position += 1
        if name in self.instances:
            sys.exit(f"{self.path}: instance {name} twice")
        self.instances[name] = instance

    def cell(self, instance):
        cell = self.library.cells.get(instance.cell)
        if cell is None:
            sys.exit(f"{self.path}: cell {instance.cell} of {instance.name} is in no Liberty given")
        return cell

    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            self.loads.setdefault(port, [])
        for instance in self.instances.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                direction = cell.direction(pin)
                if direction is None:
                    sys.exit(f"{self.path}: {instance.name} ({instance.cell}) has no pin {pin} in its Liberty")
                if direction == "output":
                    if net in self.drivers and self.drivers[net][0] is not None:
                        sys.exit(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def of_kind(self, kind):
        return [instance for instance in self.instances.values() if self.cell(instance).kind == kind]

    # CLOCK TRACE
    # Back from a clock pin through buffers, inverters, pads and
    # multiplexers (each data input), and through clock gates (their clock
    # input), to the ports. Anything else ends the trace as a root of its own.
    def clock_trace(self, net):
        gates = []
        roots = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net is None or net.startswith("1'b"):
                roots.add(f"constant {net}")
                continue
            driver = self.drivers.get(net)
            if driver is None:
                roots.add(f"undriven net {net}")
                continue
            name, pin = driver
            if name is None:
                roots.add(f"port {pin}")
                continue
            instance = self.instances[name]
            cell = self.cell(instance)
            if cell.kind == "gate":
                gates.append(name)
                pending.extend(instance.pins.get(clock) for clock in cell.clock_pins)
                continue
            function = cell.functions.get(pin) if cell.kind == "comb" else None
            if function is not None and len(function.variables) == 1:
                pending.append(instance.pins.get(function.variables[0]))
            elif function is not None and self.is_mux(function):
                pending.extend(instance.pins.get(variable) for variable in function.variables
                               if variable.startswith("A"))
            else:
                roots.add(f"{cell.kind} {name} ({instance.cell}) pin {pin}")
        return gates, roots

    @staticmethod
    def is_mux(function):
        selects = [variable for variable in function.variables if variable.startswith("S")]
        data = [variable for variable in function.variables if variable.startswith("A")]
        if not selects or len(data) != 2 ** len(selects) or len(data) + len(selects) != len(function.variables):
            return False
        for index, chosen in enumerate(data):
            values = {select: (index >> bit) & 1 for bit, select in enumerate(selects)}
            for other in data:
                values[other] = 1 if other == chosen else 0
            if function.evaluate(values) != 1:
                return False
            values[chosen] = 0
            if function.evaluate(values) != 0:
                return False
        return True

    # CONES
    # The sequential and other sources that reach a net through combinational
    # cells, as (instance name or None for a port, pin) pairs.
    def cone(self, net):
        sources = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen or net is None or net.startswith("1'b"):
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                sources.add((None, f"undriven {net}"))
                continue
            name, pin = driver
            if name is None:
                sources.add(driver)
                continue
            instance = self.instances[name]
            cell = self.cell(instance)
            if cell.kind == "comb":
                pending.extend(instance.pins.get(variable) for variable in cell.functions[pin].variables)
            else:
                sources.add(driver)
        return sources

    def net_value(self, net, state, ports, cache):
        """Three-valued value of a net from flop states (instance name -> 0/1) and port values."""
        if net is None:
            return None
        if net.startswith("1'b"):
            return int(net[-1])
        if net in cache:
            return cache[net]
        cache[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver is not None:
            name, pin = driver
            if name is None:
                value = ports.get(pin)
            else:
                instance = self.instances[name]
                cell = self.cell(instance)
                if cell.kind == "comb":
                    function = cell.functions[pin]
                    inputs = {variable: self.net_value(instance.pins.get(variable), state, ports, cache)
                              for variable in function.variables}
                    value = function.evaluate(inputs)
                elif cell.kind == "flop" and name in state:
                    stored = state[name]
                    variables = {cell.state[0]: stored}
                    if len(cell.state) > 1:
                        variables[cell.state[1]] = value_not(stored)
                    value = cell.functions[pin].evaluate(variables)
        cache[net] = value
        return value


# BAD COPIES
def instance_span(text, name):
    pattern = r"^\s*\w+\s+" + re.escape("\\" + name if not re.fullmatch(r"[A-Za-z_]\w*", name) else name) + r"\s+\((.*?)\);"
    found = list(re.finditer(pattern, text, re.S | re.M))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {name}")
    return found[0]


def replace_pin(text, name, pin, net):
    match = instance_span(text, name)
    body = match.group(1)
    new_body, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"{name} has {count} pins {pin}")
    start, end = match.span(1)
    return text[:start] + new_body + text[end:]


def pin_net(text, name, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", instance_span(text, name).group(1))
    if found is None:
        sys.exit(f"{name} has no pin {pin}")
    return found.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tie = commands.add_parser("tie", help="tie one pin of one instance to a constant")
    tie.add_argument("netlist")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["0", "1"])
    tie.add_argument("output")
    move = commands.add_parser("move-clock", help="clock one flop from the output of a clock gate")
    move.add_argument("netlist")
    move.add_argument("flop")
    move.add_argument("gate")
    move.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist_file:
        text = netlist_file.read()
    if arguments.command == "tie":
        text = replace_pin(text, arguments.instance, arguments.pin, f"1'b{arguments.value}")
        print(f"{arguments.instance}: {arguments.pin} tied to {arguments.value}")
    else:
        gated = pin_net(text, arguments.gate, "GCLK")
        before = pin_net(text, arguments.flop, "CLK")
        text = replace_pin(text, arguments.flop, "CLK", gated)
        print(f"{arguments.flop}: CLK moved from {before} to {gated}, the output of {arguments.gate}")
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
