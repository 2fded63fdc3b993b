#!/usr/bin/env python3
"""Check that no synchronizer flop, and no flop that feeds a synchronizer's first stage, is clocked through a clock gate."""
import argparse
import collections
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

from gate_netlist import Library, Netlist

SYNCHRONIZERS = ("sync_2ff", "reset_sync", "gray_counter_sync")
FIRST_STAGE = ("sync_2ff", "reset_sync")
BIST_CONTROLLER = "mbist"
BIST_REGISTERS = ("start_last", "abort_last", "status_tgl")
CROSSING_SCHEMES = ("synchroniser", "reset")


# RTL HIERARCHY
# The simulator front end elaborates the RTL and writes its tree, from which
# every instance's path and module are read.
def hierarchy(design, models, top):
    with open(design) as design_file:
        files = [name for name in json.load(design_file)["files"] if not name.endswith("process_monitor.sv")]
    with tempfile.TemporaryDirectory() as folder:
        command = ["verilator", "--json-only", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "--Mdir", folder]
        for model in models:
            command += ["-v", model]
        result = subprocess.run(command + files, capture_output=True, text=True)
        tree_file = Path(folder) / f"V{top}.tree.json"
        if result.returncode != 0 or not tree_file.exists():
            sys.exit(f"elaboration failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(tree_file) as tree_json:
            tree = json.load(tree_json)
    modules = {module["addr"]: module for module in tree["modulesp"]}
    by_name = {module["name"]: module for module in tree["modulesp"]}
    if top not in by_name:
        sys.exit(f"elaboration has no module {top}")

    def cells(node, prefix, found):
        if isinstance(node, list):
            for item in node:
                cells(item, prefix, found)
        elif isinstance(node, dict):
            if node.get("type") == "CELL":
                found.append((prefix + node["name"], node["modp"]))
                return
            if node.get("type") in ("BEGIN", "GENBLOCK", "GENFOR") and node.get("name"):
                prefix = prefix + node["name"] + "."
            for value in node.values():
                if isinstance(value, (list, dict)):
                    cells(value, prefix, found)

    paths = []

    def expand(module, path):
        found = []
        cells(module.get("stmtsp", []), "", found)
        for name, address in found:
            child = modules.get(address)
            if child is None:
                continue
            paths.append((path + name, child["origName"]))
            expand(child, path + name + ".")

    expand(by_name[top], "")
    return paths


# A flop of the netlist is named after its register bit, with the cell's
# kind after a dollar sign (u_core.u_resets.fifo_flag$_DFF_PN0_).
def register_name(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist as the layout writes it")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the netlist's cells")
    parser.add_argument("--design", required=True, help="design JSON whose RTL names the synchronizers")
    parser.add_argument("--model", action="append", default=[], help="cell model for the RTL's elaboration")
    parser.add_argument("--config", required=True, help="sign-off configuration with the crossings")
    parser.add_argument("--top", default="humahuaca")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, Library(arguments.liberty))
    flops = {instance.name: instance for instance in netlist.of_kind("flop")}
    gates = netlist.of_kind("gate")
    lines = [f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(flops)} flops, "
             f"{len(gates)} clock gates"]
    errors = []

    # SYNCHRONIZER FLOPS
    # Each flop's classes, by the RTL instance that holds it or the crossing
    # pattern that names it.
    classes = collections.defaultdict(set)
    first_stages = set()
    instances = hierarchy(arguments.design, arguments.model, arguments.top)
    by_prefix = collections.defaultdict(list)
    for name in flops:
        parts = name.split(".")
        for depth in range(1, len(parts)):
            by_prefix[".".join(parts[:depth])].append(name)
    counted = collections.Counter()
    for path, module in instances:
        if module in SYNCHRONIZERS:
            members = by_prefix.get(path, [])
            counted[module] += 1
            if not members:
                errors.append(f"{module} {path}: no flop in the netlist")
            for name in members:
                classes[name].add(module)
                if module in FIRST_STAGE and re.match(re.escape(path) + r"\.stage1(\$|\[|$)", name):
                    first_stages.add(name)
        elif module == BIST_CONTROLLER:
            counted[module] += 1
            for register in BIST_REGISTERS:
                members = [name for name in by_prefix.get(path, [])
                           if re.match(re.escape(path) + r"\." + register + r"(\$|\[|$)", name)]
                if not members:
                    errors.append(f"{module} {path}: no flop of {register} in the netlist")
                for name in members:
                    classes[name].add(f"{module}.{register}")
    for module in SYNCHRONIZERS + (BIST_CONTROLLER,):
        if counted[module] == 0:
            errors.append(f"the RTL holds no instance of {module}")
    lines.append("RTL instances: " + ", ".join(f"{module} {counted[module]}"
                                                for module in SYNCHRONIZERS + (BIST_CONTROLLER,)))

    with open(arguments.config, "rb") as config_file:
        config = tomllib.load(config_file)
    patterns = 0
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") not in CROSSING_SCHEMES:
            continue
        for pattern in crossing.get("from", []):
            patterns += 1
            regex = pattern_regex(pattern)
            members = [name for name in flops if regex.match(name) or regex.match(register_name(name))]
            for name in members:
                classes[name].add(f"crossing {pattern}")
            if members:
                lines.append(f"crossing {pattern}: {len(members)} flops")
                continue
            if "/" in pattern:
                instance, pin = pattern.rsplit("/", 1)
                if instance in netlist.instances and pin in netlist.instances[instance].pins:
                    lines.append(f"crossing {pattern}: a pin, no flop")
                    continue
            if any(regex.match(port) for port in netlist.ports):
                lines.append(f"crossing {pattern}: a port, no flop")
                continue
            errors.append(f"crossing {pattern}: matches no flop, port or pin")
    if patterns == 0:
        errors.append(f"{arguments.config}: no crossing of the schemes {', '.join(CROSSING_SCHEMES)}")

    # FEEDERS
    # The flops whose outputs reach a first stage's data or reset pins
    # through combinational cells.
    if not first_stages:
        errors.append("no first stage of a synchronizer found")
    feeders = collections.defaultdict(set)
    for name in sorted(first_stages):
        instance = flops[name]
        cell = netlist.cell(instance)
        for pin in cell.data_pins + cell.reset_pins:
            for source, source_pin in netlist.cone(instance.pins.get(pin)):
                if source in flops:
                    feeders[source].add(name)
    for name in feeders:
        classes[name].add("feeds a first stage")

    # CLOCKS
    by_class = collections.Counter()
    roots = collections.Counter()
    checked = 0
    for name in sorted(classes):
        instance = flops[name]
        cell = netlist.cell(instance)
        for pin in cell.clock_pins:
            gated, sources = netlist.clock_trace(instance.pins.get(pin))
            checked += 1
            for source in sources:
                roots[source] += 1
            if gated:
                errors.append(f"{name} ({', '.join(sorted(classes[name]))}): clock {pin} passes {', '.join(gated)}")
            other = [source for source in sources if not source.startswith("port ")]
            if other:
                errors.append(f"{name}: clock {pin} reaches {', '.join(sorted(other))}, not a port")
        for label in classes[name]:
            by_class[label.split(" ")[0] if label.startswith("crossing") else label] += 1
    lines.append(f"synchronizer flops: {len([name for name in classes if classes[name] - {'feeds a first stage'}])}, "
                 f"first stages {len(first_stages)}, feeders {len(feeders)}, "
                 f"feeders that are no synchronizer flop {len([name for name in feeders if classes[name] == {'feeds a first stage'}])}")
    for label, count in sorted(by_class.items()):
        lines.append(f"  {label}: {count}")
    for name in sorted(feeders):
        if classes[name] == {"feeds a first stage"}:
            lines.append(f"  feeder {name} -> {', '.join(sorted(feeders[name]))}")
    lines.append(f"clock pins traced: {checked}")
    for root, count in sorted(roots.items()):
        lines.append(f"  {root}: {count}")
    gated_flops = sum(1 for instance in flops.values() if any(
        netlist.clock_trace(instance.pins.get(pin))[0] for pin in netlist.cell(instance).clock_pins))
    lines.append(f"flops behind a clock gate: {gated_flops} of {len(flops)}")
    for error in errors:
        lines.append(f"ERROR {error}")
    lines.append("SYNC GATES FAIL" if errors else "SYNC GATES PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if len(lines) > 40:
        print(f"... {len(lines) - 40} more lines in {arguments.report}")
        print(lines[-1])
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
