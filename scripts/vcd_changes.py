#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

FLOP_CELL = re.compile(r"^sg13g2_s?df")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|process_monitor)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
SUFFIX = re.compile(r"\$_.*$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not instances:
        raise Failure(f"{path}: no cell instances found")
    return instances, drivers


def trace_clock(net, instances, drivers, ports):
    """Follow a clock net back to a chip port in functional mode. Returns the
    port, whether the flop sees it inverted, and the clock gates passed."""
    inverted = False
    gates = []
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            raise Failure(f"clock net {net} has no driver that leads to a port")
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            net = pins["A"]
            inverted = not inverted
        elif cell.startswith("sg13g2_slgcp"):
            gates.append(name)
            net = pins["CLK"]
        elif cell.startswith("sg13g2_mux2"):
            # In functional mode test_mode is low, and synthesis may have
            # swapped the inputs behind an inverted select.
            select, select_inverted = trace_select(pins["S"], instances, drivers, ports)
            if select != "test_mode":
                raise Failure(f"clock multiplexer {name} is selected by {select}, not test_mode")
            net = pins["A1" if select_inverted else "A0"]
        elif cell == "sg13g2_IOPadIn" and pin == "p2c":
            net = pins["pad"]
        else:
            raise Failure(f"clock net {net} is driven by {cell} {name}, which the trace does not know")
    return net, inverted, tuple(gates)


def trace_select(net, instances, drivers, ports):
    inverted = False
    while net not in ports:
        if net not in drivers:
            return net, inverted
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            net = pins["A"]
            inverted = not inverted
        elif cell == "sg13g2_IOPadIn":
            net = pins["pad"]
        else:
            return f"{cell} {name}", inverted
    return net, inverted


# REGISTER GROUPS
# A group is a flop's instance name without the synthesis suffix ($_DFF_...)
# and without its last bit index, as u_core.u_cordic.stage_vector[3] for
# u_core.u_cordic.stage_vector[3][17]$_DFF_P_. It is looked up in the VCD as
# a variable of that name, whose bits are the flops' indices, or else as the
# elements name[k] of an unpacked array that synthesis flattened into one
# index (the receive FIFO's memory, the select buffer), which then count
# together. Every flop of a group must be on the same clock edge.
def netlist_groups(path, skip):
    instances, drivers = read_netlist(path)
    ports = {pins["pad"] for cell, pins in instances.values() if cell == "sg13g2_IOPadIn"}
    groups = {}
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell) or any(name.startswith(prefix) for prefix in skip):
            continue
        register = SUFFIX.sub("", name)
        match = INDEX.match(register)
        group, bit = (match.group(1), int(match.group(2))) if match else (register, None)
        port, inverted, gates = trace_clock(pins["CLK"], instances, drivers, ports)
        entry = groups.setdefault(group, {"bits": set(), "clocks": set(), "gates": set(), "flops": 0})
        entry["bits"].add(bit)
        entry["clocks"].add((port, inverted))
        entry["gates"].add(gates[0] if gates else "-")
        entry["flops"] += 1
    for group, entry in groups.items():
        if len(entry["clocks"]) != 1:
            raise Failure(f"register group {group} has flops on several clocks: {sorted(entry['clocks'])}")
        if None in entry["bits"] and len(entry["bits"]) > 1:
            raise Failure(f"register group {group} mixes indexed and plain flops")
    return groups


# VCD
def read_vcd(path, wanted_names):
    """Header variables by full name, and the value changes of the wanted ones."""
    variables = {}
    scope = []
    stream = open(path)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            variables[".".join(scope + [name])] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    codes = {variables[name][0] for name in wanted_names(variables)}
    changes = {code: [] for code in codes}
    time = None
    for line in stream:
        if not line.strip():
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
        elif first in "bB":
            value, code = line[1:].split()
            if code in changes:
                changes[code].append((time, value.lower()))
        elif first in "01xXzZ":
            code = line[1:].strip()
            if code in changes:
                changes[code].append((time, first.lower()))
        elif line.startswith("$dumpoff"):
            break
    stream.close()
    return variables, changes


def extend(value, width):
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)[-width:]


def value_at(timeline, times, moment):
    index = bisect.bisect_right(times, moment) - 1
    return timeline[index][1] if index >= 0 else None


# CHANGE COUNT
def clock_edges(changes, inverted, start, stop):
    active = "0" if inverted else "1"
    edges = []
    previous = None
    for time, value in changes:
        if value == active and previous == ("1" if inverted else "0") and start < time <= stop:
            edges.append(time)
        previous = value
    return edges


def group_timeline(sources, changes):
    """The group's value after every change of any of its variables, as a tuple
    of the selected bits of each variable."""
    events = sorted({time for source in sources for time, _ in changes[source[0]]})
    cursors = [0] * len(sources)
    current = [None] * len(sources)
    timeline = []
    for time in events:
        for number, (code, width, positions) in enumerate(sources):
            entries = changes[code]
            while cursors[number] < len(entries) and entries[cursors[number]][0] <= time:
                full = extend(entries[cursors[number]][1], width)
                current[number] = "".join(full[position] for position in positions) if positions else full
                cursors[number] += 1
        value = tuple(current)
        if not timeline or timeline[-1][1] != value:
            timeline.append((time, value))
    return timeline


def count_changes(timeline, edges, guard, start, stop):
    times = [time for time, _ in timeline]
    changed = 0
    previous = value_at(timeline, times, edges[0] - 1) if edges else None
    for edge in edges:
        sample = value_at(timeline, times, edge + guard)
        if sample != previous:
            changed += 1
        previous = sample
    off_edge = []
    for time, _ in timeline:
        if not start < time <= stop:
            continue
        index = bisect.bisect_right(edges, time) - 1
        if index < 0 or time > edges[index] + guard:
            off_edge.append(time)
    return changed, off_edge


def main():
    parser = argparse.ArgumentParser(description="Share of clock cycles in which each register group of a "
                                     "netlist changes its value in an RTL simulation's VCD, over a window.")
    parser.add_argument("--netlist", required=True, help="netlist whose flops name the register groups")
    parser.add_argument("--vcd", required=True, help="VCD of the RTL simulation")
    parser.add_argument("--scope", required=True, help="VCD scope of the chip, such as humahuaca_tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--stopped", action="append", default=[],
                        help="clock port that may have no edge in the window (its registers must then hold)")
    parser.add_argument("--skip", action="append", default=["spare_"], help="instance name prefix to leave out")
    parser.add_argument("--out", required=True, help="CSV: group,bits,cycles,changed_cycles,share")
    parser.add_argument("--report", help="text table with each group's clock and variables")
    args = parser.parse_args()

    try:
        groups = netlist_groups(args.netlist, args.skip)
        prefix = args.scope + "."
        clocks = {clock for entry in groups.values() for clock in entry["clocks"]}

        def wanted(variables):
            names = [prefix + port for port, _ in clocks if prefix + port in variables]
            for group in groups:
                full = prefix + group
                names += [name for name in variables
                          if name == full or (name.startswith(full + "[") and INDEX.match(name)
                                              and INDEX.match(name).group(1) == full)]
            return names

        variables, changes = read_vcd(args.vcd, wanted)
        for port, _ in sorted(clocks):
            if prefix + port not in variables:
                raise Failure(f"the VCD has no clock {port} at {prefix + port}")

        # The window's clock cycles and each clock's guard, a little less than half
        # a period, within which a flop's new value must have settled.
        start, stop = round(args.from_ns * 1000), round(args.to_ns * 1000)
        edges = {}
        guards = {}
        for port, inverted in clocks:
            found = clock_edges(changes[variables[prefix + port][0]], inverted, start, stop)
            edges[(port, inverted)] = found
            if not found and port in args.stopped:
                guards[(port, inverted)] = 0
                continue
            if len(found) < 2:
                raise Failure(f"clock {port} has {len(found)} active edges in the window")
            spacing = sorted(b - a for a, b in zip(found, found[1:]))[len(found) // 2 - 1]
            guards[(port, inverted)] = int(0.45 * spacing)

        rows = []
        lines = []
        for group in sorted(groups):
            entry = groups[group]
            clock = next(iter(entry["clocks"]))
            full = prefix + group
            bits = sorted(entry["bits"], key=lambda bit: -1 if bit is None else bit)
            if full in variables:
                code, width, msb, lsb = variables[full]
                positions = []
                for bit in bits:
                    number = 0 if bit is None else bit
                    if not min(msb, lsb) <= number <= max(msb, lsb):
                        raise Failure(f"register {group}[{bit}] lies outside {full} [{msb}:{lsb}]")
                    positions.append(msb - number if msb >= lsb else number - msb)
                sources = [(code, width, positions)]
                kind = f"bits of [{msb}:{lsb}]"
            else:
                elements = sorted((name for name in variables
                                   if name.startswith(full + "[") and INDEX.match(name)
                                   and INDEX.match(name).group(1) == full),
                                  key=lambda name: int(INDEX.match(name).group(2)))
                if not elements:
                    raise Failure(f"the VCD has no register {group} at {full}")
                sources = [(variables[name][0], variables[name][1], None) for name in elements]
                total = sum(variables[name][1] for name in elements)
                if total < len(bits):
                    raise Failure(f"register {group} has {len(bits)} flops but {total} bits in the VCD")
                kind = f"{len(elements)} elements, {total} bits"
            timeline = group_timeline(sources, changes)
            changed, off_edge = count_changes(timeline, edges[clock], guards[clock], start, stop)
            if off_edge:
                raise Failure(f"register {group} changes at {off_edge[0] / 1000:.3f} ns, off the edges of "
                              f"{clock[0]} ({len(off_edge)} such changes)")
            cycles = len(edges[clock])
            rows.append((group, entry["flops"], cycles, changed, changed / cycles if cycles else 0.0))
            edge_name = f"{clock[0]} {'falling' if clock[1] else 'rising'}"
            gate = next(iter(entry["gates"])) if len(entry["gates"]) == 1 else f"{len(entry['gates'])} gates"
            lines.append(f"{group:56s} {entry['flops']:5d} {edge_name:14s} {changed:6d} {cycles:6d} "
                         f"{kind:22s} {gate}")
    except Failure as failure:
        print(f"vcd_changes: FAIL {failure}", file=sys.stderr)
        return 1

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "bits", "cycles", "changed_cycles", "share"])
        for group, bits, cycles, changed, share in rows:
            writer.writerow([group, bits, cycles, changed, f"{share:.4f}"])
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"{'group':56s} {'bits':>5s} {'clock':14s} {'changed':>6s} {'cycles':>6s} "
                         f"{'variables':22s} gate\n")
            handle.write("\n".join(lines) + "\n")
    flops = sum(row[1] for row in rows)
    print(f"vcd_changes: {len(rows)} register groups, {flops} flops, window {args.from_ns} to {args.to_ns} ns")
    for (port, inverted), found in sorted(edges.items()):
        print(f"vcd_changes: {port} {'falling' if inverted else 'rising'} edges in the window: {len(found)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
