#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from datetime import datetime, timezone
from pathlib import Path

from pinout import simple_table

CLASSES = ["tree buffers", "clock gates", "flops' clock pins", "flops' data", "logic", "SRAMs", "pads", "monitor"]
CLOCK_PORTS = ["clk", "rx_clk", "tck"]
SHARED_TREE = "shared tree"
SHARED_LOGIC = "shared"
PAD_NAME = re.compile(r"(IO_BOND_|u_pad_|g_pad_)")
PAD_CELL = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|mux2)_")
MUX_CELL = re.compile(r"sg13g2_mux2_")
STANDARD_CELL = re.compile(r"sg13g2_(?!IOPad|Corner|Filler)")
SYNTHESIS_SUFFIX = re.compile(r"\$_.*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
RX_MUX = re.compile(r"u_rx_clock_mux\.u_cell$")

# The largest standard cell, a clock buffer, draws about 0.06 mW at the
# virus, so a standard cell above 1 mW is a fault of the report. Pads and
# macros are not bounded, since an output pad with its board load draws
# several mW.
CELL_CEILING_W = 0.001

# CANDIDATES
# The plan's candidates for new clock gates, each a set of register groups
# (flop names without their bit index), under revision 2's names and the
# level's where the level renamed them. Valid, last, busy, done and request
# enable bits, counters that step every cycle and per-cell accumulators are
# left out, since they stay on the free clock.
CANDIDATES = [
    ("CORDIC stage data", [r"u_core\.u_cordic\.stage_(vector|position)\[\d+\]"]),
    ("CORDIC lane-hold data", [r"u_core\.u_cordic\.hold_(x|y|position|half)"]),
    ("unwrapper stage data", [r"u_core\.u_unwrap\.stage_cell\[\d+\]", r"u_core\.u_unwrap\.g_stage\[\d+\]\.data",
                              r"u_core\.u_unwrap\.(predict|decide)_\w+", r"u_core\.u_unwrap\.lower_(step|usable)",
                              r"u_core\.u_unwrap\.g_lower\[\d+\]\.step", r"u_core\.u_unwrap\.res_(angle|bin|u|usable)"]),
    ("unwrapper bank request data", [r"u_core\.u_unwrap\.request_(addr|din)",
                                     r"u_core\.u_unwrap\.g_bank\[\d+\]\.address"]),
    ("SRAM read registers", [r"u_core\.u_cube\.g_bank\[\d+\]\.u_sram\.dout", r"u_core\.u_unwrap\.g_bank\[\d+\]\.u_bank\.dout"]),
    ("receive FIFO storage", [r"u_core\.u_rx_port\.u_fifo\.memory", r"u_core\.u_rx_port\.u_fifo\.memory_entry\[\d+\]\.stored"]),
    ("ingest slot and header registers", [r"u_core\.u_ingest\.(slot|frame_info|frame_number|last_frame|next_gap)"]),
    ("tracker results", [r"u_core\.u_tracker\.(motion|product|steps)"]),
    ("BIST march, request and compare registers",
     [r"u_core\.u_mbist\.(address|element|phase|req_addr|req_data|check_\w+|mismatch_\w+|fail_\w+)"]),
]


class Fault(Exception):
    pass


def read_table(path):
    if not path.exists():
        raise Fault(f"missing {path}")
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def unit_of_name(name):
    if PAD_NAME.match(name):
        return "pads"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if len(parts) == 2:
        return parts[0]
    return f"{parts[0]}.{parts[1]}"


def register_group(name):
    if name.startswith("spare_"):
        return "spare flops"
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def read_run(run):
    cells = {}
    for row in read_table(run / "instances.tsv"):
        power = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if not all(math.isfinite(value) for value in power):
            raise Fault(f"{row['instance']} ({row['cell']}) has a power of {power}")
        if STANDARD_CELL.match(row["cell"]) and power[3] > CELL_CEILING_W:
            raise Fault(f"{row['instance']} ({row['cell']}) draws {power[3]:.4g} W, above the ceiling of "
                        f"{CELL_CEILING_W} W for a standard cell")
        cells[row["instance"]] = {"cell": row["cell"], "power": power}
    clock_pins = {}
    for row in read_table(run / "clock_pins.tsv"):
        if row["instance"] not in cells:
            raise Fault(f"clock pass names {row['instance']}, which the first pass lacks")
        clock_pins[row["instance"]] = float(row["total_w"])
        if not (math.isfinite(clock_pins[row["instance"]]) and clock_pins[row["instance"]] <= CELL_CEILING_W):
            raise Fault(f"the clock pin of {row['instance']} draws {clock_pins[row['instance']]:.4g} W, above the "
                        f"ceiling of {CELL_CEILING_W} W for a standard cell")
    if not clock_pins:
        raise Fault("the clock pass found no flops")
    nets = {}
    with open(run / "nets.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Fault(f"nets.tsv: cannot read {line.strip()}")
            net, driver_pins, load_pins = fields[0], fields[1].split(), fields[2].split()
            nets[net] = (driver_pins, load_pins)
    figures = {}
    for line in (run / "run.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    for key in ("pins", "unannotated", "flops"):
        if key not in figures:
            raise Fault(f"run.txt has no {key}")
    if int(figures["flops"]) != len(clock_pins):
        raise Fault(f"run.txt counts {figures['flops']} flops, the clock pass {len(clock_pins)}")
    unannotated = (run / "unannotated.txt").read_text().split()
    if len(unannotated) != int(figures["unannotated"]):
        raise Fault("unannotated.txt does not hold the counted pins")
    return cells, clock_pins, nets, figures, unannotated


def split_pin(pin):
    instance, slash, name = pin.rpartition("/")
    return (instance, name) if slash else (None, pin)


def clock_network(cells, flops, nets):
    # Forward from each clock port through pads, buffers, inverters, delay
    # cells, the data inputs of multiplexers and the clock gates. Flops, SRAMs
    # and any other cell end a branch.
    driven = defaultdict(list)
    net_of_load = {}
    for net, (driver_pins, load_pins) in nets.items():
        for pin in driver_pins:
            instance, _ = split_pin(pin)
            if instance is not None:
                driven[instance].append(net)
        for pin in load_pins:
            net_of_load[pin] = net
    # The port's net joins the bond pad and the pad cell, whose core side
    # starts the tree.
    port_nets = [net for net, (driver_pins, _) in nets.items() if set(driver_pins) & set(CLOCK_PORTS)]
    missing = set(CLOCK_PORTS) - {pin for net in port_nets for pin in nets[net][0]}
    if missing:
        raise Fault(f"no net of the clock ports {' '.join(sorted(missing))}")
    starts = []
    roots = {}
    for net in port_nets:
        port = (set(nets[net][0]) & set(CLOCK_PORTS)).pop()
        for pin in nets[net][0] + nets[net][1]:
            instance, _ = split_pin(pin)
            if instance is not None and cells[instance]["cell"].startswith("sg13g2_IOPad"):
                starts += [(output, instance) for output in driven[instance] if output != net]
                roots[instance] = port
    if len(starts) != len(CLOCK_PORTS):
        raise Fault(f"the clock ports reach {len(starts)} core nets through their pads")
    tree = {}
    sinks = defaultdict(list)
    stray = []
    clock_pins = set()
    seen = set()
    work = list(starts)
    while work:
        net, parent = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver_pins, load_pins = nets[net]
        clock_pins.update(pin for pin in driver_pins if "/" in pin)
        for pin in load_pins:
            instance, name = split_pin(pin)
            if instance is None:
                continue
            clock_pins.add(pin)
            cell = cells[instance]["cell"]
            through = False
            if instance in flops:
                if name == "CLK":
                    sinks[parent].append(instance)
                else:
                    stray.append(pin)
            elif cell.startswith("RM_IHPSG13"):
                sinks[parent].append(instance)
            elif "lgcp" in cell:
                through = name == "CLK"
            elif PAD_CELL.match(cell):
                through = True
            elif TREE_CELL.match(cell):
                through = not MUX_CELL.match(cell) or name in ("A0", "A1")
            if through:
                if instance not in tree:
                    tree[instance] = parent
                for output in driven[instance]:
                    work.append((output, instance))
            elif instance not in flops and not cell.startswith("RM_IHPSG13"):
                stray.append(pin)
    return tree, sinks, stray, clock_pins, net_of_load, roots


def tree_levels(tree, roots):
    # A tree cell's level counts the tree cells from its clock's pad, itself
    # included. The receive clock's tree starts below its clock mux, which
    # the core clock reaches only in test mode.
    placed = {}

    def place(instance):
        if instance not in placed:
            parent = tree[instance]
            if RX_MUX.search(instance):
                placed[instance] = ("rx_clk", 0)
            elif parent in roots:
                placed[instance] = (roots[parent], 1)
            elif parent in tree:
                clock, level = place(parent)
                placed[instance] = (clock, level + 1)
            else:
                raise Fault(f"tree cell {instance} has no root")
        return placed[instance]

    for instance in tree:
        place(instance)
    return placed


def tree_units(tree, sinks, units):
    children = defaultdict(list)
    for instance, parent in tree.items():
        children[parent].append(instance)
    below = {}

    def collect(instance):
        if instance in below:
            return below[instance]
        found = {units[sink] for sink in sinks.get(instance, [])}
        for child in children.get(instance, []):
            found |= collect(child)
        below[instance] = found
        return found

    sys.setrecursionlimit(10000)
    for instance in tree:
        collect(instance)
    return below


def assign_units(cells, nets, known):
    # A cell without hierarchy in its name takes the unit of the nearest named
    # cells that it drives: the one unit they share, or the unit of more than
    # half of them, else the shared logic. Cells that drive nothing named take
    # the unit of their drivers in the same way.
    loads_of = defaultdict(set)
    drivers_of = defaultdict(set)
    for driver_pins, load_pins in nets.values():
        sources = {split_pin(pin)[0] for pin in driver_pins} - {None}
        targets = {split_pin(pin)[0] for pin in load_pins} - {None}
        for source in sources:
            loads_of[source] |= targets - {source}
        for target in targets:
            drivers_of[target] |= sources - {target}

    def vote(found):
        count = Counter(found)
        unit, most = count.most_common(1)[0]
        if len(count) == 1 or most * 2 > len(found):
            return unit
        return SHARED_LOGIC

    units = dict(known)
    for neighbours in (loads_of, drivers_of):
        open_cells = {name for name in cells if name not in units}
        while open_cells:
            level = {}
            for name in open_cells:
                found = [units[other] for other in neighbours[name] if other in units]
                if found:
                    level[name] = vote(found)
            if not level:
                break
            units.update(level)
            open_cells -= set(level)
    for name in cells:
        units.setdefault(name, "top")
    return units


def analyse(args):
    run = Path(args.run)
    cells, clock_pin_power, nets, figures, unannotated = read_run(run)
    flops = set(clock_pin_power)
    tree, sinks, stray, clock_pins, net_of_load, roots = clock_network(cells, flops, nets)

    # CLASSES
    classes = {}
    for name, record in cells.items():
        cell = record["cell"]
        if cell.startswith("RM_IHPSG13"):
            classes[name] = "SRAMs"
        elif cell == "process_monitor":
            classes[name] = "monitor"
        elif PAD_CELL.match(cell):
            classes[name] = "pads"
        elif "lgcp" in cell:
            classes[name] = "clock gates"
        elif name in flops:
            classes[name] = "flop"
        elif name in tree:
            classes[name] = "tree buffers"
        else:
            classes[name] = "logic"

    # UNITS
    known = {}
    for name in cells:
        unit = unit_of_name(name)
        if classes[name] == "pads":
            unit = "pads"
        if unit is not None and classes[name] != "tree buffers":
            known[name] = unit
    below = tree_units(tree, sinks, known)
    for name in tree:
        if classes[name] == "tree buffers":
            found = below[name]
            known[name] = found.pop() if len(found) == 1 else SHARED_TREE
    units = assign_units(cells, nets, known)

    # POWER BY UNIT AND CLASS
    table = defaultdict(lambda: defaultdict(float))
    rows = []
    for name, record in cells.items():
        total = record["power"][3]
        unit = units[name]
        if classes[name] == "flop":
            clock = clock_pin_power[name]
            table[unit]["flops' clock pins"] += clock
            table[unit]["flops' data"] += total - clock
            shown = "flop"
        else:
            table[unit][classes[name]] += total
            shown = classes[name]
        rows.append([name, record["cell"], unit, shown] + [f"{value:.6e}" for value in record["power"]])

    # LEAF SHARES AND REGISTER GROUPS
    # A flop's share of its leaf is the leaf buffer's power over the loads of
    # the net that it drives. A flop that a clock gate drives directly has no
    # leaf share. A group is gated where a clock gate lies above its flops.
    leaf_share = {}
    for name in flops:
        net = net_of_load.get(f"{name}/CLK")
        if net is None:
            leaf_share[name] = 0.0
            continue
        driver_pins, load_pins = nets[net]
        leaf = next((split_pin(pin)[0] for pin in driver_pins if "/" in pin), None)
        if leaf is not None and classes.get(leaf) == "tree buffers":
            leaf_share[name] = cells[leaf]["power"][3] / len(load_pins)
        else:
            leaf_share[name] = 0.0

    def behind_gate(flop):
        net = net_of_load.get(f"{flop}/CLK")
        driver = next((split_pin(pin)[0] for pin in nets[net][0] if "/" in pin), None) if net else None
        while driver is not None and driver in tree:
            if classes[driver] == "clock gates":
                return True
            driver = tree[driver]
        return False

    gated = {name for name in flops if behind_gate(name)}
    with open(run / "cells.tsv", "w") as out:
        out.write("instance\tcell\tunit\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tleaf_w"
                  "\tgated\n")
        for row in sorted(rows):
            name = row[0]
            extra = [f"{clock_pin_power[name]:.6e}", f"{leaf_share[name]:.6e}", str(int(name in gated))] \
                if name in flops else ["", "", ""]
            out.write("\t".join(row + extra) + "\n")

    groups = defaultdict(lambda: {"flops": 0, "clock": 0.0, "leaf": 0.0, "data": 0.0, "unit": None, "gated": 0})
    for name in flops:
        group = groups[register_group(name)]
        group["flops"] += 1
        group["clock"] += clock_pin_power[name]
        group["leaf"] += leaf_share[name]
        group["data"] += cells[name]["power"][3] - clock_pin_power[name]
        group["unit"] = units[name]
        if name in gated:
            group["gated"] += 1
    with open(run / "groups.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "unit", "flops", "gated", "clock_pin_mw", "leaf_mw", "data_mw"])
        for name, group in sorted(groups.items(), key=lambda item: -item[1]["clock"]):
            writer.writerow([name, group["unit"], group["flops"], group["gated"], f"{group['clock'] * 1e3:.5f}",
                             f"{group['leaf'] * 1e3:.5f}", f"{group['data'] * 1e3:.5f}"])

    # CLOCK TREE BY LEVEL
    placed = tree_levels(tree, roots)
    levels = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0]))
    for name, (clock, level) in placed.items():
        row = levels[clock][level]
        if classes[name] == "tree buffers":
            row[0] += 1
            row[1] += cells[name]["power"][3] * 1e3
            ancestor = tree[name]
            while ancestor in tree and classes[ancestor] != "clock gates":
                ancestor = tree[ancestor]
            if ancestor in tree:
                row[4] += 1
        elif classes[name] == "clock gates":
            row[2] += 1
            row[3] += cells[name]["power"][3] * 1e3
    for parent, found in sinks.items():
        if parent in placed:
            clock, level = placed[parent]
            levels[clock][level + 1][5] += len(found)
        elif parent in roots:
            levels[roots[parent]][1][5] += len(found)
    clock_levels = {clock: [[level] + by_level[level] for level in sorted(by_level)]
                    for clock, by_level in levels.items()}

    # LAYOUT
    layout = {"def": figures.get("def", ""), "spef": figures.get("spef", ""),
              "activity": figures.get("activity") or figures.get("vcd", "")}
    if layout["def"]:
        design = Path(layout["def"])
        layout["sha256"] = hashlib.sha256(design.read_bytes()).hexdigest()
        layout["modified"] = datetime.fromtimestamp(design.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M")

    # CHECKS
    total = sum(record["power"][3] for record in cells.values()) * 1e3
    pins = int(figures["pins"])
    left_share = len(unannotated) / pins if pins else 1.0
    left_on_clock = sorted(set(unannotated) & clock_pins)
    failures = []
    if pins == 0:
        failures.append("no pin was counted")
    if left_share > args.unannotated_max:
        failures.append(f"{len(unannotated)} of {pins} pins ({left_share:.2%}) have no activity of the run, "
                        f"above {args.unannotated_max:.2%}")
    if left_on_clock:
        failures.append(f"{len(left_on_clock)} pins of the clock network have no activity of the run "
                        f"(first {left_on_clock[0]})")
    reference = args.reference_mw
    if args.reference_report:
        reference = json.loads(Path(args.reference_report).read_text())["figures"]["power_mw"]
    signoff_groups = None
    if args.reference_report:
        figures = json.loads(Path(args.reference_report).read_text())["figures"]
        signoff_groups = {key: figures.get(f"{key}_power_mw") for key in ("clock", "sequential", "combinational",
                                                                          "macro", "pad")}
    compared = None
    if args.compare_report:
        compared = json.loads(Path(args.compare_report).read_text())["figures"]["power_mw"]
    if reference is not None and abs(total / reference - 1) > args.tolerance:
        failures.append(f"total {total:.3f} mW is {total / reference - 1:+.2%} from the reference "
                        f"{reference:.3f} mW, beyond {args.tolerance:.0%}")
    unclocked = sorted(name for name in flops if not any(name in found for found in sinks.values()))

    summary = {
        "label": args.label.replace("{modified}", f"{layout.get('modified', '')} UTC"),
        "total_mw": total,
        "reference_mw": reference,
        "compared_mw": compared,
        "signoff_groups_mw": signoff_groups,
        "pins": pins,
        "unannotated": len(unannotated),
        "unannotated_on_clock": len(left_on_clock),
        "flops": len(flops),
        "flops_off_clock_network": len(unclocked),
        "tree_cells": sum(1 for name in tree if classes[name] == "tree buffers"),
        "clock_gates": sum(1 for name in classes if classes[name] == "clock gates"),
        "clock_stray_loads": stray,
        "clock_levels": clock_levels,
        "layout": layout,
        "table_mw": {unit: {key: value * 1e3 for key, value in row.items()} for unit, row in table.items()},
        "failures": failures,
    }
    (run / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    for figure in (reference, compared):
        if figure is not None:
            print(f"{summary['label']}: {total:.3f} mW against {figure:.3f} mW ({total / figure - 1:+.2%})")
    if reference is None and compared is None:
        print(f"{summary['label']}: {total:.3f} mW")
    print(f"pins without activity of the run: {len(unannotated)} of {pins}, on the clock network "
          f"{len(left_on_clock)}")
    print(f"tree cells {summary['tree_cells']}, clock gates {summary['clock_gates']}, flops {len(flops)} "
          f"({len(unclocked)} off the clock network), other clock loads {len(stray)}")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return not failures


def read_changes(path):
    changes = {}
    with open(path) as table:
        reader = csv.DictReader(table)
        needed = {"group", "bits", "cycles", "changed_cycles", "share"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise Fault(f"{path} lacks the columns {' '.join(sorted(needed))}")
        for row in reader:
            share = float(row["share"])
            if not 0.0 <= share <= 1.0:
                raise Fault(f"{path}: share {share} of {row['group']}")
            changes[row["group"]] = share
    return changes


def matching_change(flop, changes):
    # A change row names a register or one of its elements, so the longest row
    # that the flop's name starts with is the flop's own.
    base = SYNTHESIS_SUFFIX.sub("", flop)
    best = None
    for group in changes:
        if base == group or base.startswith(group + "[") or base.startswith(group + "."):
            if best is None or len(group) > len(best):
                best = group
    return best


def flop_costs(run, changes):
    # Cost of a flop: its clock pin and its share of the leaf buffer.
    costs = {}
    for row in read_table(run / "cells.tsv"):
        if row["class"] != "flop":
            continue
        share = None
        if changes is not None:
            found = matching_change(row["instance"], changes)
            share = changes[found] if found is not None else None
        clock = float(row["clock_pin_w"]) * 1e3
        costs[row["instance"]] = {"group": register_group(row["instance"]), "clock": clock,
                                  "leaf": float(row["leaf_w"]) * 1e3, "data": float(row["total_w"]) * 1e3 - clock,
                                  "share": share, "gated": row["gated"] == "1"}
    return costs


def candidate_flops(costs):
    found = {}
    for title, patterns in CANDIDATES:
        matcher = re.compile("|".join(f"(?:{pattern})" for pattern in patterns) + "$")
        flops = [flop for flop in costs if matcher.match(costs[flop]["group"])]
        if not flops:
            raise Fault(f"candidate {title} matches no flop")
        found[title] = flops
    return found


def total(costs, flops, title):
    clock = sum(costs[flop]["clock"] for flop in flops)
    leaf = sum(costs[flop]["leaf"] for flop in flops)
    data = sum(costs[flop]["data"] for flop in flops)
    shared = [flop for flop in flops if costs[flop]["share"] is not None]
    saving = None
    share = None
    if shared:
        saving = sum((costs[flop]["clock"] + costs[flop]["leaf"]) * (1 - costs[flop]["share"]) for flop in shared)
        weight = sum(costs[flop]["clock"] + costs[flop]["leaf"] for flop in shared)
        share = 1 - saving / weight if weight else None
    return {"candidate": title, "flops": len(flops), "clock_mw": clock, "leaf_mw": leaf, "data_mw": data,
            "share": share, "saving_mw": saving, "unmatched": len(flops) - len(shared),
            "gated": sum(costs[flop]["gated"] for flop in flops)}


def rank(run, changes):
    costs = flop_costs(run, changes)

    def order(item):
        return -(item["saving_mw"] if item["saving_mw"] is not None else item["clock_mw"] + item["leaf_mw"])

    members = candidate_flops(costs)
    ranking = sorted((total(costs, flops, title) for title, flops in members.items()), key=order)

    # The other groups on the free clock, for what the plan does not name.
    taken = {flop for flops in members.values() for flop in flops}
    others = defaultdict(list)
    for flop, cost in costs.items():
        if flop not in taken and not cost["gated"] and cost["group"] != "spare flops":
            others[cost["group"]].append(flop)
    rest = sorted((total(costs, flops, group) for group, flops in others.items()), key=order)
    return ranking, rest


def mw(value):
    return f"{value:.3f}"


def signed(value):
    return f"{value:+.3f}"


def paragraph(text):
    return textwrap.fill(text, 100)


def table_block(caption, header, body):
    return [f".. table:: {caption}", "", simple_table(header, body)]


def class_totals(summary):
    totals = defaultdict(float)
    for row in summary["table_mw"].values():
        for key, value in row.items():
            totals[key] += value
    return totals


def unit_totals(summary):
    return {unit: sum(row.values()) for unit, row in summary["table_mw"].items()}


def clock_part(summary, unit):
    row = summary["table_mw"].get(unit, {})
    return sum(row.get(key, 0.0) for key in ("tree buffers", "clock gates", "flops' clock pins"))


def unit_table(summary):
    table = summary["table_mw"]
    body = []
    totals = defaultdict(float)
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        body.append([unit] + [mw(row.get(key, 0.0)) for key in CLASSES] + [mw(sum(row.values()))])
        for key in CLASSES:
            totals[key] += row.get(key, 0.0)
    body.append(["total"] + [mw(totals[key]) for key in CLASSES] + [mw(sum(totals.values()))])
    return ["unit"] + CLASSES + ["total"], body, totals


def compare_classes(before, after):
    first, second = class_totals(before), class_totals(after)
    body = [[key, mw(first[key]), mw(second[key]), signed(second[key] - first[key])] for key in CLASSES]
    body.append(["total", mw(before["total_mw"]), mw(after["total_mw"]),
                 signed(after["total_mw"] - before["total_mw"])])
    return body


def compare_units(before, after, least=0.0):
    first, second = unit_totals(before), unit_totals(after)
    units = sorted(set(first) | set(second), key=lambda unit: -first.get(unit, 0.0))
    body = []
    for unit in units:
        change = second.get(unit, 0.0) - first.get(unit, 0.0)
        if abs(change) < least and unit not in ("shared tree", "shared"):
            continue
        body.append([unit, mw(first.get(unit, 0.0)), mw(second.get(unit, 0.0)), signed(change),
                     signed(clock_part(after, unit) - clock_part(before, unit))])
    body.append(["total", mw(before["total_mw"]), mw(after["total_mw"]),
                 signed(after["total_mw"] - before["total_mw"]),
                 signed(sum(clock_part(after, unit) for unit in second)
                        - sum(clock_part(before, unit) for unit in first))])
    return body


def level_rows(before, after, clock):
    # Per level: buffers, their power, gates, their power, gated buffers and
    # sinks, as analyse writes them.
    first = {row[0]: row for row in before["clock_levels"].get(clock, [])}
    second = {row[0]: row for row in after["clock_levels"].get(clock, [])}
    body = []
    sums = [0.0] * 9
    for level in sorted(set(first) | set(second)):
        old = first.get(level, [level, 0, 0.0, 0, 0.0, 0, 0])
        new = second.get(level, [level, 0, 0.0, 0, 0.0, 0, 0])
        values = [old[1], old[3], old[6], old[2] + old[4], new[1], new[5], new[3], new[6], new[2] + new[4]]
        sums = [a + b for a, b in zip(sums, values)]
        body.append([str(level)] + [mw(value) if index in (3, 8) else str(value) for index, value in enumerate(values)])
    body.append(["all"] + [mw(value) if index in (3, 8) else str(int(value)) for index, value in enumerate(sums)])
    return body, sums


def inputs_of(summary):
    layout = summary.get("layout", {})
    here = str(Path.cwd()) + "/"

    def short(path):
        return path[len(here):] if path.startswith(here) else path

    spef = short(layout.get("spef", "")) or "estimated from the placement"
    return (f"{short(layout.get('def', ''))} ({layout.get('modified', '')} UTC, sha256 "
            f"{layout.get('sha256', '')[:12]})", spef, short(layout.get("activity", "")))


def document(args):
    runs = {}
    for role in ROLES:
        entry = getattr(args, role.replace("-", "_"))
        summary = json.loads((Path(entry) / "summary.json").read_text())
        if summary["failures"]:
            raise Fault(f"{entry} failed its checks: {summary['failures'][0]}")
        runs[role] = (Path(entry), summary)
    changes = read_changes(args.changes)
    goals = [goal for goal in tomllib.loads(Path(args.limits).read_text()).get("goal", [])
             if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        raise Fault(f"{args.limits} has {len(goals)} goals on power_mw")
    args.limit_mw = goals[0]["max"]
    before, after = runs["before"][1], runs["after"][1]
    before_idle, after_idle = runs["before-idle"][1], runs["after-idle"][1]
    netlist_before, netlist_after = runs["before-netlist"][1], runs["after-netlist"][1]
    trial, held_open, held_open_idle = runs["trial"][1], runs["open"][1], runs["open-idle"][1]
    open_report = {}
    for line in Path(args.open_gates).read_text().splitlines():
        key, _, value = line.rpartition(" ")
        if key in ("gates open", "new gates left", "gates of the reference"):
            open_report[key] = int(value)
    left = [line.split()[1] for line in Path(args.open_gates).read_text().splitlines() if line.startswith("left ")]

    text = [".. Generated by scripts/power_table.py from the power report runs (make power-table). Do not edit.",
            "", "Power by unit and class", "=======================", ""]
    text += [paragraph("We take the power of each run cell by cell at the typical corner (typ_1p20V_25C) from "
                       "a layout, its parasitics and the activity of one run. Every flop is split into its clock "
                       "pin, whose power is taken again with every other pin of the flop held at its duty, and "
                       "its data, the rest. Tree buffers are the buffers, inverters, delay cells and "
                       "multiplexers on the nets from the clock ports (clk, rx_clk, tck) to the clock pins, "
                       "through the clock gates. A tree buffer belongs to the unit of the flops and SRAMs below "
                       "it, or to the shared tree where these lie in several units, and a synthesized cell "
                       "without hierarchy in its name takes the unit of the cells that it drives."), ""]

    # RUNS
    text += ["Runs", "----", ""]
    text += [paragraph(f"A run with the sign-off's activity must come within 1% of the sign-off's power_mw, "
                       f"and every run leaves at most 1% of the signal pins, and none of the clock network, "
                       f"without an activity of its own. The specification's limit for humahuaca_lp is "
                       f"{args.limit_mw:.1f} mW."), ""]
    body = []
    for role in ROLES:
        summary = runs[role][1]
        figure = summary["reference_mw"] if summary["reference_mw"] is not None else summary["compared_mw"]
        body.append([role, summary["label"], mw(summary["total_mw"]), "" if figure is None else mw(figure),
                     "" if figure is None else f"{summary['total_mw'] / figure - 1:+.2%}",
                     "1%" if summary["reference_mw"] is not None else "",
                     f"{summary['unannotated']} of {summary['pins']}"])
    text += table_block("Power report runs, total in mW", ["run", "layout and activity", "total", "sign-off",
                                                           "difference", "check", "pins without activity"], body)
    body = [[role, *inputs_of(runs[role][1])] for role in ROLES]
    text += table_block("Inputs of each run", ["run", "layout", "parasitics", "activity"], body)

    # BEFORE AND AFTER
    saving = before["total_mw"] - after["total_mw"]
    text += ["At the virus", "------------", ""]
    text += [paragraph(f"The level's gates take the virus power from {before['total_mw']:.2f} mW ({before['label']}) "
                       f"to {after['total_mw']:.2f} mW ({after['label']}), {saving:.2f} mW or "
                       f"{saving / before['total_mw']:.1%} less, against the limit of {args.limit_mw:.1f} mW. The "
                       f"difference column of the units splits off the part of the clock network: tree buffers, "
                       f"clock gates and the flops' clock pins."), ""]
    text += table_block("Virus power by class in mW, revision 2 and humahuaca_lp with the sign-off's activity",
                        ["class", "revision 2", "humahuaca_lp", "difference"], compare_classes(before, after))
    text += table_block("Virus power by unit in mW, revision 2 and humahuaca_lp with the sign-off's activity",
                        ["unit", "revision 2", "humahuaca_lp", "difference", "of it clock"],
                        compare_units(before, after))

    text += ["At idle", "-------", ""]
    ratio = after_idle["total_mw"] / before_idle["total_mw"]
    text += [paragraph(f"At idle the chip is configured as for the workload, clk and rx_clk run, no frame "
                       f"arrives and tck stays low, over a window of 20 us. The idle power goes from "
                       f"{before_idle['total_mw']:.2f} mW to {after_idle['total_mw']:.2f} mW, {ratio:.0%} of "
                       f"revision 2's, {'within' if ratio <= 0.5 else 'above'} the specification's aim of half "
                       f"or less. The pads draw about {class_totals(after_idle)['pads']:.1f} mW of it whatever the "
                       f"gates do."), ""]
    text += table_block("Idle power by class in mW, our netlist runs at idle",
                        ["class", "revision 2", "humahuaca_lp", "difference"], compare_classes(before_idle, after_idle))
    text += table_block("Idle power by unit in mW, our netlist runs at idle",
                        ["unit", "revision 2", "humahuaca_lp", "difference", "of it clock"],
                        compare_units(before_idle, after_idle))

    # CLOCK TREE BY LEVEL
    text += ["Core clock tree by level", "------------------------", ""]
    text += [paragraph("A level counts the tree cells from the pad of clk, the cell itself included. The "
                       "power is that of the runs with the sign-off's activity, and a buffer is gated where a "
                       "clock gate lies above it. The sinks are the flops and SRAMs whose clock pin the level "
                       "drives."), ""]
    body, sums = level_rows(before, after, "clk")
    depth = [max((row[0] for row in summary["clock_levels"]["clk"] if row[1] or row[3]), default=0)
             for summary in (before, after)]
    text += [paragraph(f"Revision 2's core clock tree has {int(sums[0])} buffers over {depth[0]} levels and draws "
                       f"{sums[3]:.2f} mW with its {int(sums[1])} gates. The level's has {int(sums[4])} buffers over "
                       f"{depth[1]} levels, {int(sums[5])} of them behind a gate, and draws {sums[8]:.2f} mW with its "
                       f"{int(sums[6])} gates."), ""]
    text += table_block("Core clock tree (clk) by level at the virus, buffers and gates with their power in mW",
                        ["level", "rev. 2 buffers", "rev. 2 gates", "rev. 2 sinks", "rev. 2 mW", "lp buffers",
                         "lp gated", "lp gates", "lp sinks", "lp mW"], body)

    # CANDIDATES
    ranking, rest = rank(runs["before"][0], changes)
    measured = {}
    after_costs = flop_costs(runs["after"][0], None)
    for title, flops in candidate_flops(after_costs).items():
        measured[title] = total(after_costs, flops, title)
    text += ["Candidates", "----------", ""]
    text += [paragraph(f"Each candidate was ranked before any RTL was written on {before['label']}, with the "
                       f"share of clock cycles in which its registers change in the RTL run of the workload "
                       f"over the same pass window ({Path(args.changes).name}). Its estimated saving is the "
                       f"clock-pin power of its flops and their share of the leaf buffers, times the share of "
                       f"cycles without a change. The measured saving is the same clock-pin and leaf power of "
                       f"the candidate's flops in revision 2 less that in humahuaca_lp, both with the sign-off's "
                       f"activity, and the gated column counts the flops of humahuaca_lp behind a clock gate."),
             ""]
    body = []
    for item in ranking:
        done = measured[item["candidate"]]
        cost_before = item["clock_mw"] + item["leaf_mw"]
        cost_after = done["clock_mw"] + done["leaf_mw"]
        body.append([item["candidate"], str(item["flops"]), str(done["flops"]), str(done["gated"]),
                     f"{item['share']:.3f}" if item["share"] is not None else "", mw(item["saving_mw"]),
                     mw(cost_before), mw(cost_after), mw(cost_before - cost_after)])
    # Registers that the level gates beyond the ranked candidates, under the
    # same names in both runs.
    before_costs = flop_costs(runs["before"][0], None)
    ranked = {flop for flops in candidate_flops(after_costs).values() for flop in flops}
    gated_before = {cost["group"] for cost in before_costs.values() if cost["gated"]}
    extra_groups = {cost["group"] for flop, cost in after_costs.items()
                    if cost["gated"] and flop not in ranked and cost["group"] not in gated_before}
    extra_before = total(before_costs, [flop for flop, cost in before_costs.items() if cost["group"] in extra_groups],
                         "other registers behind the new gates")
    extra_after = total(after_costs, [flop for flop, cost in after_costs.items() if cost["group"] in extra_groups],
                        "other registers behind the new gates")
    extra_cost = (extra_before["clock_mw"] + extra_before["leaf_mw"], extra_after["clock_mw"] + extra_after["leaf_mw"])
    body.append([extra_before["candidate"], str(extra_before["flops"]), str(extra_after["flops"]),
                 str(extra_after["gated"]), "", "", mw(extra_cost[0]), mw(extra_cost[1]),
                 mw(extra_cost[0] - extra_cost[1])])
    estimated = sum(item["saving_mw"] for item in ranking)
    cost_before = sum(item["clock_mw"] + item["leaf_mw"] for item in ranking) + extra_cost[0]
    cost_after = sum(done["clock_mw"] + done["leaf_mw"] for done in measured.values()) + extra_cost[1]
    gained = cost_before - cost_after
    body.append(["total", str(sum(item["flops"] for item in ranking) + extra_before["flops"]),
                 str(sum(done["flops"] for done in measured.values()) + extra_after["flops"]),
                 str(sum(done["gated"] for done in measured.values()) + extra_after["gated"]), "", mw(estimated),
                 mw(cost_before), mw(cost_after), mw(gained)])
    text += table_block("Candidates by estimated saving, with the measured saving, in mW",
                        ["candidate", "flops rev. 2", "flops lp", "gated lp", "change share", "estimated",
                         "clock and leaf rev. 2", "clock and leaf lp", "measured"], body)
    gates = class_totals(after)["clock gates"] - class_totals(before)["clock gates"]
    text += [paragraph(f"The other registers behind the new gates are {', '.join(sorted(extra_groups))}. "
                       f"Together the gated flops save {gained:.2f} mW at their clock pins and leaf buffers, "
                       f"against the {estimated:.2f} mW estimated for the candidates, and the whole chip saves "
                       f"{saving:.2f} mW. The difference of {saving - gained:+.2f} mW is the tree above the leaves, "
                       f"the data and logic of the held registers, the new gates' own {gates:.2f} mW and the units "
                       f"that the new layout moved without a gate of their own."), ""]

    text += ["Candidates that the table did not support", "-----------------------------------------", ""]
    receive = [share for group, share in changes.items() if group.startswith("u_core.u_rx_port.")]
    sequencer = {group.rpartition(".")[2]: share for group, share in changes.items()
                 if group.startswith("u_core.u_sequencer.")}
    rx_before = clock_part(before, "u_core.u_rx_port")
    rx_after = clock_part(after, "u_core.u_rx_port")
    sram_before = class_totals(before)["SRAMs"]
    sram_after = class_totals(after)["SRAMs"]
    sequencer_clock = before["table_mw"].get("u_core.u_sequencer", {}).get("flops' clock pins", 0.0)
    bullets = [f"Receive side: no register of the receive port changes in the pass window (the highest share "
             f"of its {len(receive)} groups is {max(receive):.3f}), so a gate there saves only clock power. The "
             f"port's clock network draws {rx_before:.3f} mW in revision 2 and {rx_after:.3f} mW with the FIFO "
             f"storage gated.",
             f"SRAM enables: the wrappers raise the macros' enables only on an access, so the SRAMs' "
             f"{sram_before:.3f} mW in revision 2 ({sram_after:.3f} mW in humahuaca_lp) is access power that "
             f"no gate removes.",
             f"Sequencer counters: chan changes in a share {sequencer.get('chan', float('nan')):.3f} of the "
             f"pass cycles and bin in {sequencer.get('bin', float('nan')):.3f}, and the unit's flops draw "
             f"{sequencer_clock:.3f} mW at their clock pins, so they stay on the free clock."]
    for bullet in bullets:
        text += textwrap.wrap(bullet, 100, initial_indent="- ", subsequent_indent="  ")
    text += [""]
    text += [paragraph("The ungated register groups outside the candidates follow, highest first. Valid, last, "
                       "busy and done bits, request enables, counters that step every cycle and per-cell "
                       "accumulators stay on the free clock, whatever their figure."), ""]
    header = ["register group", "flops", "clock pins mW", "leaf share mW", "change share", "saving mW"]
    body = [[item["candidate"], str(item["flops"]), mw(item["clock_mw"]), mw(item["leaf_mw"]),
             "" if item["share"] is None else f"{item['share']:.3f}", mw(item["saving_mw"] or 0.0)]
            for item in rest[:args.others]]
    text += table_block("Other ungated register groups of revision 2", header, body)

    # GATES HELD OPEN
    text += ["New gates held open", "-------------------", ""]
    opened = open_report.get("gates open", 0)
    if left:
        tied = f"{opened} of the {opened + len(left)} clock gates"
    else:
        tied = f"all {opened} clock gates"
    text += [paragraph(f"A new gate's enable stuck at 1 should change no function, so only the power shows "
                       f"it. We tie the enable of {tied} that revision 2's final netlist lacks high in a copy of "
                       f"the level's final netlist, run the workload and the idle stimulus on it, and report it "
                       f"on the same layout and parasitics as the level's own netlist runs. The workload passes "
                       f"on the copy."), ""]
    if left:
        text += [paragraph(f"The copy leaves {len(left)} new gates as they are: {', '.join(sorted(left))}."), ""]
    body = []
    units = sorted(unit_totals(netlist_after), key=lambda unit: -unit_totals(netlist_before).get(unit, 0.0))
    sums = [0.0] * 6
    for unit in units:
        values = [unit_totals(netlist_before).get(unit, 0.0), unit_totals(netlist_after).get(unit, 0.0),
                  unit_totals(held_open).get(unit, 0.0), unit_totals(before_idle).get(unit, 0.0),
                  unit_totals(after_idle).get(unit, 0.0), unit_totals(held_open_idle).get(unit, 0.0)]
        if max(abs(values[2] - values[1]), abs(values[5] - values[4])) < args.least_mw:
            continue
        sums = [a + b for a, b in zip(sums, values)]
        body.append([unit] + [mw(value) for value in values])
    shown = [row[0] for row in body]
    extra_open = sum(unit_totals(held_open).get(unit, 0.0) - unit_totals(netlist_before).get(unit, 0.0)
                     for unit in shown)
    body.append(["total", mw(netlist_before["total_mw"]), mw(netlist_after["total_mw"]), mw(held_open["total_mw"]),
                 mw(before_idle["total_mw"]), mw(after_idle["total_mw"]), mw(held_open_idle["total_mw"])])
    buffers = [sum(row[1] for row in summary["clock_levels"]["clk"]) for summary in (before, after)]
    behind = [sum(row[5] for row in summary["clock_levels"]["clk"]) for summary in (before, after)]
    text += [paragraph(f"Held open, the units behind the new gates lose their saving at the virus and at idle, "
                       f"and together draw {abs(extra_open):.2f} mW {'more' if extra_open >= 0 else 'less'} than in "
                       f"revision 2 at the virus. The level's "
                       f"core clock tree has {buffers[1]} buffers, {behind[1]} of them below a gate, where "
                       f"revision 2's has {buffers[0]}, {behind[0]} below a gate, and with the gates open every "
                       f"one of them runs on every edge."), ""]
    text += table_block(f"Power by unit in mW with the new gates held open, our netlist runs (units that move by "
                        f"{args.least_mw} mW or more)",
                        ["unit", "virus rev. 2", "virus lp", "virus lp open", "idle rev. 2", "idle lp",
                         "idle lp open"], body)

    # TRIAL
    text += ["Trial on the placed layout", "--------------------------", ""]
    text += [paragraph(f"Before routing, the level's layout after the clock stage, with parasitics estimated "
                       f"from the placement and our netlist run of its workload, gave {trial['total_mw']:.3f} mW "
                       f"({trial['label']}), against {netlist_after['total_mw']:.3f} mW for our netlist run of "
                       f"the final layout with its extracted parasitics."), ""]
    text += table_block("Virus power by class in mW, trial and final layout of humahuaca_lp, our netlist runs",
                        ["class", "trial", "final", "difference"], compare_classes(trial, netlist_after))

    # DETAIL
    text += ["By unit and class", "-----------------", ""]
    for role in ("before", "after"):
        summary = runs[role][1]
        header, body, totals = unit_table(summary)
        text += table_block(f"Power in mW by unit and class, {summary['label']}", header, body)
        groups = summary.get("signoff_groups_mw")
        if groups and None not in groups.values():
            ours = {"clock": totals["tree buffers"] + totals["clock gates"],
                    "sequential": totals["flops' clock pins"] + totals["flops' data"],
                    "combinational": totals["logic"], "macro": totals["SRAMs"] + totals["monitor"],
                    "pad": totals["pads"]}
            body = [[key, mw(ours[key]), mw(groups[key])] for key in ours]
            text += table_block(f"The classes in the sign-off's groups in mW, {summary['label']}",
                                ["group", "this report", "sign-off"], body)
    Path(args.out).write_text("\n".join(text).rstrip("\n") + "\n")
    return True


ROLES = ["before", "after", "before-netlist", "after-netlist", "before-idle", "after-idle", "trial", "open",
         "open-idle"]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("analyse")
    check.add_argument("run", help="folder of the power report")
    check.add_argument("--label", required=True, help="layout and activity of the run")
    check.add_argument("--reference-mw", type=float)
    check.add_argument("--reference-report", help="sign-off report.json whose power_mw is the reference")
    check.add_argument("--compare-report", help="sign-off report.json whose power_mw is shown beside the total")
    check.add_argument("--tolerance", type=float, default=0.01)
    check.add_argument("--unannotated-max", type=float, default=0.01)
    write = commands.add_parser("document")
    for role in ROLES:
        write.add_argument(f"--{role}", required=True, help=f"analysed run of the role {role}")
    write.add_argument("--changes", required=True, help="change shares by register group")
    write.add_argument("--open-gates", required=True, help="report of the copy with the new gates open")
    write.add_argument("--limits", required=True, help="the level's limits, with the goal on power_mw")
    write.add_argument("--least-mw", type=float, default=0.01)
    write.add_argument("--others", type=int, default=10)
    write.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        passed = analyse(args) if args.command == "analyse" else document(args)
    except (Fault, OSError, KeyError, ValueError) as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
