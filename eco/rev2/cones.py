#!/usr/bin/env python3
"""Random-pattern comparison of register cones between two flat netlists.

Every register output, macro output and input port gets the same random
word in both netlists, keyed by its name, and the next state of every
register, every macro input and every output port is compared. Scan enable
and test mode are held at 0, the functional mode of the comparison.
"""
import argparse
import functools
import hashlib
import re
import sys

# Patterns come in five blocks of 1,024, with a 1 at each source in half of
# them, or in 1/8, 7/8, 1/32 and 31/32, so that wide decodes such as an
# 8-bit position compare are hit too.
BLOCK = 1024
WIDTH = 5 * BLOCK
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0, "test_mode": 0}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": set(), "outputs": {}, "next_state": None, "state": None, "state_inverted": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth, position = 1, pin.end()
                while depth:
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin.end():position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
                elif direction and direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                cell["state"], cell["state_inverted"] = flop.group(1), flop.group(2)
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
            cells.setdefault(name, cell)
    return cells


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " MASK ", expression)
    expression = re.sub(r"\b0\b", " 0 ", expression)
    return expression


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    def net_name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    escaped = r"\\\S+\s"
    plain = r"[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            else:
                ports[kind].append(name)
    assigns = [(net_name(left), net_name(right))
               for left, right in re.findall(rf"\bassign\s+({escaped}|{plain})\s*=\s*({escaped}|{plain}|1'b[01])\s*;", text)]
    instances = []
    for cell, name, body in re.findall(rf"\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+({escaped}|{plain})\s*\((.*?)\)\s*;", text,
                                       flags=re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({escaped}|{plain}|1'b[01])?\s*\)", body):
            if net:
                pins[pin] = net_name(net)
        instances.append((cell, net_name(name), pins))
    return ports, assigns, instances


def source_word(key):
    digest = hashlib.shake_256(key.encode()).digest(BLOCK // 8 * 13)
    words = [int.from_bytes(digest[index:index + BLOCK // 8], "little")
             for index in range(0, len(digest), BLOCK // 8)]
    half = words[0]
    eighth = words[1] & words[2] & words[3]
    seven_eighths = words[4] | words[5] | words[6]
    thirty_second = words[7] & words[8] & words[9] & words[10] & words[11]
    thirty_one = ~(words[12] & words[1] & words[5] & words[8] & words[10]) & ((1 << BLOCK) - 1)
    word = 0
    for block, part in enumerate((half, eighth, seven_eighths, thirty_second, thirty_one)):
        word |= part << (block * BLOCK)
    return word


def register_key(name):
    return name.split("$")[0]


class Design:
    def __init__(self, path, cells, parsed=None):
        self.ports, assigns, self.instances = parsed if parsed else read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.macro_inputs = {}
        self.sinks = {}
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            if library is None:
                continue
            for pin, net in pins.items():
                if pin in library["outputs"]:
                    self.driver[net] = ("cell", cell, name, pin, pins)
                elif pin in library["inputs"]:
                    self.sinks.setdefault(net, []).append((name, pin))
            if library["next_state"]:
                self.registers[register_key(name)] = (cell, name, pins)
            elif all(function is None for function in library["outputs"].values()) and library["outputs"]:
                for pin in library["inputs"]:
                    if pin in pins:
                        self.macro_inputs[f"{name}/{pin}"] = pins[pin]
        for left, right in assigns:
            self.driver[left] = ("assign", right)
        for name in self.ports["input"]:
            self.driver.setdefault(name, ("port", name))
        self.values = {}

    # A source is an input port, a register's state or a macro's output, and
    # its word comes from pick(key), with the mask of the words' width.
    def source(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "port":
            return ("const", HELD[net]) if net in HELD else ("key", net, False)
        if driver[0] == "assign":
            return None
        _, cell, name, pin, pins = driver
        library = self.cells[cell]
        function = library["outputs"][pin]
        if library["next_state"]:
            return ("key", register_key(name), function == library["state_inverted"])
        if function is None or "int_" in function:
            return ("key", f"{name}/{pin}", False)
        return None

    def value(self, net, pick=source_word, mask=MASK, cache=None):
        cache = self.values if cache is None else cache
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                cache[current] = 0 if current == "1'b0" else mask
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                if source[0] == "const":
                    cache[current] = mask if source[1] else 0
                else:
                    word = pick(source[1])
                    cache[current] = (~word & mask) if source[2] else word
                stack.pop()
                continue
            driver = self.driver[current]
            if driver[0] == "assign":
                if driver[1] in cache:
                    cache[current] = cache[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            _, cell, name, pin, pins = driver
            library = self.cells[cell]
            function = library["outputs"][pin]
            needed = [pins[input_pin] for input_pin in library["inputs"] if input_pin in pins
                      and re.search(rf"\b{input_pin}\b", function)]
            missing = [input_net for input_net in needed if input_net not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = self.evaluate(function, pins, library, cache, mask)
            stack.pop()
        return cache[net]

    def evaluate(self, function, pins, library, cache, mask):
        names = {"MASK": mask}
        for input_pin in library["inputs"]:
            net = pins.get(input_pin)
            names[input_pin] = cache[net] if net in cache else 0
        return eval(to_python(function), {}, names) & mask

    def point_nets(self, point):
        kind, key = point.split(" ", 1)
        if kind == "register":
            cell, name, pins = self.registers[key]
            library = self.cells[cell]
            return [pins[pin] for pin in library["inputs"] if pin in pins
                    and re.search(rf"\b{pin}\b", library["next_state"])], library["next_state"], pins, library
        if kind == "macro":
            return [self.macro_inputs[key]], None, None, None
        return [key], None, None, None

    def point_value(self, point, pick=source_word, mask=MASK, cache=None):
        cache = {} if cache is None else cache
        nets, function, pins, library = self.point_nets(point)
        for net in nets:
            self.value(net, pick, mask, cache)
        if function is None:
            return cache[nets[0]]
        return self.evaluate(function, pins, library, cache, mask)

    def support(self, point, limit):
        keys, seen = set(), set()
        stack = list(self.point_nets(point)[0])
        while stack:
            net = stack.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            source = self.source(net)
            if source is not None:
                if source[0] == "key":
                    keys.add(source[1])
                    if len(keys) > limit:
                        return None
                continue
            driver = self.driver[net]
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            library = self.cells[driver[1]]
            stack.extend(net for pin, net in driver[4].items() if pin in library["inputs"])
        return keys

    def compare_points(self):
        points = [f"register {key}" for key in self.registers]
        points += [f"macro {key}" for key in self.macro_inputs]
        points += [f"output {name}" for name in self.ports["output"]]
        return set(points)


# A point whose sources number at most EXHAUSTIVE in both netlists is
# compared on every combination of them; larger cones on the random words.
EXHAUSTIVE = 24


@functools.lru_cache(maxsize=None)
def counting_words(count):
    size = 1 << count
    words = []
    for index in range(count):
        pattern, length = ((1 << (1 << index)) - 1) << (1 << index), 1 << (index + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        words.append(pattern & ((1 << size) - 1))
    return tuple(words)


def same(old, new, point):
    old_keys = old.support(point, EXHAUSTIVE)
    new_keys = new.support(point, EXHAUSTIVE)
    if old_keys is not None and new_keys is not None and len(old_keys | new_keys) <= EXHAUSTIVE:
        keys = sorted(old_keys | new_keys)
        size = 1 << len(keys)
        mask = (1 << size) - 1
        words = dict(zip(keys, counting_words(len(keys))))
        pick = words.__getitem__
        return old.point_value(point, pick, mask) == new.point_value(point, pick, mask), "exhaustive"
    return old.point_value(point, cache=old.values) == new.point_value(point, cache=new.values), "random"

def compare(old, new, ignore, expected=None):
    old_points = old.compare_points()
    new_points = new.compare_points()
    lines, differ, only_old, only_new = [], [], [], []
    counts = {"exhaustive": 0, "random": 0}
    for point in sorted(old_points | new_points):
        if point not in new_points:
            if not any(point.startswith(f"register {prefix}") for prefix in ignore):
                only_old.append(point)
            continue
        if point not in old_points:
            only_new.append(point)
            continue
        equal, method = same(old, new, point)
        counts[method] += 1
        if not equal:
            differ.append(point)
    lines.append(f"compared {counts['exhaustive']} points on every combination of their sources "
                 f"and {counts['random']} on {WIDTH} random patterns")
    lines += [f"differs {point}" for point in differ]
    lines += [f"only_old {point}" for point in only_old]
    lines += [f"only_new {point}" for point in only_new]
    failed = bool(only_old or only_new)
    if expected is not None and sorted(expected) != sorted(differ):
        lines.append("result FAIL the points that differ are not the expected ones")
        failed = True
    if not failed:
        lines.append("result PASS")
    elif not lines[-1].startswith("result"):
        lines.append("result FAIL points present in one netlist only")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old", required=True, help="netlist of the release")
    parser.add_argument("--new", required=True, help="netlist to compare with")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", help="file of compare points that must differ, one a line")
    parser.add_argument("--ignore", action="append", default=[], help="register prefix present only in the old netlist")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    expected = None
    if args.expect:
        expected = [line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")]
    lines, failed = compare(old, new, args.ignore, expected)
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
