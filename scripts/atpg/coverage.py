#!/usr/bin/env python3
"""Stuck-at coverage of one level by class and by unit, from the generator's fault list."""
import argparse
import re
from collections import Counter, defaultdict, deque

DETECTED = ("scan", "chain")
PROVEN = ("tied", "unused", "redundant")
CLASSES = ("scan", "chain", "tied", "unused", "redundant", "undetected")
CAUSES = ("tap_reset", "test_mux", "sram_input", "sram_output", "aborted", "unknown_unload", "other")

# Cells that the layout added outside the design's hierarchy, by name.
INSERTED = [
    (re.compile(r"^clkbuf_|^clkload|^clk_"), "clock trees"),
    (re.compile(r"^scan_en_"), "scan enable tree"),
    (re.compile(r"_reset_tree_"), "reset trees"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^g_pad_|^u_pad_"), "pads"),
]


def unit_of_name(name):
    for pattern, unit in INSERTED:
        if pattern.search(name):
            return unit
    if "." not in name:
        return None
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")]
    if parts[0] == "u_core" and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_model(path):
    """Instance -> output nets, net -> loading instances, from the capture model."""
    outputs = defaultdict(set)
    loads = defaultdict(set)
    flop_capture = {}
    with open(path) as model:
        for line in model:
            words = line.split()
            if not words:
                continue
            if words[0] == "gate":
                count = int(words[4])
                nets = [int(word) for word in words[5:5 + count]]
                out = int(words[3])
                labels = words[5 + count:]
                owners = {label.rsplit("/", 1)[0] for label in labels if label != "-"}
                if words[1] == "capture":
                    owners = set()
                for owner in owners:
                    outputs[owner].add(out)
                for net, label in zip(nets, labels):
                    if label != "-":
                        loads[net].add(label.rsplit("/", 1)[0])
            elif words[0] == "flop":
                flop_capture[words[1]] = int(words[2])
            elif words[0] == "observe":
                loads[int(words[1])].add(words[2])
    return outputs, loads


def assign_units(instances, outputs, loads):
    """Named cells keep their hierarchy; the others take the unit of the first named cell they drive."""
    unit = {}
    for name in instances:
        found = unit_of_name(name)
        if found:
            unit[name] = found
    for name in instances:
        if name in unit:
            continue
        seen = {name}
        queue = deque([name])
        found = None
        while queue and not found:
            current = queue.popleft()
            for net in sorted(outputs.get(current, ())):
                for load in sorted(loads.get(net, ())):
                    if load in seen:
                        continue
                    seen.add(load)
                    named = unit_of_name(load)
                    if named:
                        found = named
                        break
                    queue.append(load)
                if found:
                    break
            if len(seen) > 2000:
                break
        unit[name] = found or "unplaced"
    return unit


def outside_pins(path):
    """Connected pins of the SRAMs and the monitor, and the pads' pad-side pins, which the fault list leaves out."""
    counts = Counter()
    with open(path) as netlist:
        text = netlist.read()
    for cell, body in re.findall(r"^\s*(RM_IHPSG13\w+|process_monitor|sg13g2_IOPad\w+)\s+\S+\s+\((.*?)\);", text, re.S | re.M):
        pins = [(pin, len([bit for bit in nets.strip("{} ").split(",") if bit.strip()]))
                for pin, nets in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)]
        if cell.startswith("RM_"):
            counts["SRAM"] += sum(bits for _, bits in pins)
        elif cell == "process_monitor":
            counts["monitor"] += sum(bits for _, bits in pins)
        else:
            counts["pad side"] += sum(bits for pin, bits in pins if pin not in ("p2c", "c2p", "c2p_en"))
    return counts


def coverage(counts):
    total = sum(counts.values())
    hit = sum(counts[name] for name in DETECTED)
    proven = sum(counts[name] for name in PROVEN)
    fault = 100.0 * hit / total if total else 0.0
    test = 100.0 * hit / (total - proven) if total - proven else 100.0
    return total, hit, proven, fault, test


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults")
    parser.add_argument("model")
    parser.add_argument("summary")
    parser.add_argument("output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--examples", type=int, default=6)
    arguments = parser.parse_args()

    faults = []
    with open(arguments.faults) as listing:
        for line in listing:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6 or words[3] not in CLASSES:
                raise SystemExit(f"{arguments.faults}: unread line {line.strip()[:60]!r}")
            faults.append(words)
    summary = {}
    with open(arguments.summary) as listing:
        for line in listing:
            words = line.split()
            summary[words[0]] = words[1:]
    outputs, loads = read_model(arguments.model)
    outside = outside_pins(arguments.netlist)
    unit = assign_units(sorted({fault[0] for fault in faults}), outputs, loads)

    totals = Counter(fault[3] for fault in faults)
    causes = Counter(fault[4] for fault in faults if fault[3] == "undetected")
    by_unit = defaultdict(Counter)
    undetected_by_unit = defaultdict(list)
    for fault in faults:
        by_unit[unit[fault[0]]][fault[3]] += 1
        if fault[3] == "undetected":
            undetected_by_unit[unit[fault[0]]].append(fault)

    total, hit, proven, fault_coverage, test_coverage = coverage(totals)
    lines = [f"level {arguments.level}", f"faults {total}"]
    for name in CLASSES:
        lines.append(f"class {name} {totals[name]} ({100.0 * totals[name] / total:.2f}%)")
    program = sum(1 for fault in faults if fault[3] == "scan" and fault[4] == "program")
    lines.append(f"scan from the program's start {program} ({100.0 * program / total:.2f}%)")
    for name in CAUSES:
        lines.append(f"undetected {name} {causes[name]} ({100.0 * causes[name] / total:.2f}%)")
    lines.append(f"fault coverage {fault_coverage:.2f}%")
    lines.append(f"test coverage {test_coverage:.2f}%")
    lines.append(f"aim 95% {'met' if test_coverage >= 95.0 else 'missed'}")
    patterns = int(summary["patterns"][0])
    lines.append(f"patterns {patterns}")
    lines.append("outside the fault list: " + ", ".join(f"{kind} pins {count}" for kind, count in sorted(outside.items())))
    lines.append("")
    lines.append(f"{'unit':32} {'faults':>8} {'detected':>9} {'proven':>7} {'undet.':>7} {'fault %':>8} {'test %':>7}")
    rows = []
    for name, counts in by_unit.items():
        unit_total, unit_hit, unit_proven, unit_fault, unit_test = coverage(counts)
        rows.append((unit_test, name, unit_total, unit_hit, unit_proven, counts["undetected"], unit_fault))
    for unit_test, name, unit_total, unit_hit, unit_proven, undetected, unit_fault in sorted(rows, key=lambda r: r[1]):
        lines.append(f"{name:32} {unit_total:8} {unit_hit:9} {unit_proven:7} {undetected:7} {unit_fault:8.2f} "
                     f"{unit_test:7.2f}")
    lines.append("")
    worst = sorted((row for row in rows if row[2] - row[4] >= 500), key=lambda r: (r[0], r[1]))[:arguments.worst]
    lines.append(f"worst {len(worst)} units by test coverage (500 or more faults not proven untestable)")
    for unit_test, name, unit_total, unit_hit, unit_proven, undetected, unit_fault in worst:
        unit_causes = Counter(fault[4] for fault in undetected_by_unit[name])
        lines.append(f"unit {name}: test coverage {unit_test:.2f}%, {undetected} undetected: "
                     + ", ".join(f"{cause} {unit_causes[cause]}" for cause in CAUSES if unit_causes[cause]))
        pins = Counter((fault[4], fault[0].rsplit(".", 1)[0] if "." in fault[0] else fault[0], fault[1])
                       for fault in undetected_by_unit[name])
        for (cause, where, pin), count in pins.most_common(arguments.examples):
            lines.append(f"  {cause:12} {count:5} x {where} {pin}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(CLASSES) + len(CAUSES) + 6]))


if __name__ == "__main__":
    main()
