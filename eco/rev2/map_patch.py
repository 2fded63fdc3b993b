#!/usr/bin/env python3
"""Map the revision's patch onto release 1.1's spare cells and check it.

Reads the final netlist and DEF of release 1.1, the patch and the netlist
synthesized from the patched RTL. Writes the edit script for the layout, the
plan (spares used, distances, nets to route again) and the check report: the
registers whose cones differ between the two netlists, the search for
merged registers, and the comparison of the patched netlist with the new one.
"""
import argparse
import copy
import math
import re
import sys

import cones

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
KINDS = {"inv": "sg13g2_inv_2", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2", "nand3": "sg13g2_nand3_1",
         "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
         "buf": "sg13g2_buf_4", "dff": "sg13g2_dfrbp_1"}
OUTPUTS = {"sg13g2_inv_2": "Y", "sg13g2_nand2_2": "Y", "sg13g2_nor2_2": "Y", "sg13g2_nand3_1": "Y",
           "sg13g2_a21oi_1": "Y", "sg13g2_o21ai_1": "Y", "sg13g2_mux2_1": "X", "sg13g2_xor2_1": "X",
           "sg13g2_buf_4": "X", "sg13g2_dfrbp_1": "Q"}
NET_PREFIX = "eco_rev2_"


def read_def(path):
    places, units = {}, 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_patch(path):
    gates, loads = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 5:
            inputs = dict(word.split("=", 1) for word in words[4:])
            gates.append({"name": words[1], "kind": words[2], "group": int(words[3]), "inputs": inputs})
        elif words[0] == "load" and len(words) == 3:
            instance, pin = words[1].rsplit("/", 1)
            loads.append({"instance": instance, "pin": pin, "source": words[2]})
        else:
            sys.exit(f"map_patch: {path}:{number}: cannot read '{line.strip()}'")
    return gates, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of release 1.1")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of release 1.1")
    parser.add_argument("--synth-old", required=True, help="synthesized netlist of release 1.1")
    parser.add_argument("--synth-new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--changed", required=True, help="registers whose cones must differ")
    parser.add_argument("--merge-watch", required=True, help="register prefixes searched for merged copies")
    parser.add_argument("--edits", required=True, help="edit script for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, failed = [], False
    cells = cones.read_liberty(args.lib)
    parsed = cones.read_netlist(args.netlist)
    final = cones.Design(None, cells, parsed)
    synth_old = cones.Design(args.synth_old, cells)
    synth_new = cones.Design(args.synth_new, cells)
    places = read_def(args.def_path)
    expected = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]

    # CHANGED CONES
    # The two synthesized netlists differ in exactly the registers listed, and
    # so do release 1.1's final netlist and the new one.
    for title, old in (("synthesized", synth_old), ("final", final)):
        result, bad = cones.compare(old, synth_new, ["spare_"], expected)
        lines += [f"cones {title}: {line}" for line in result]
        failed |= bad

    # MERGED REGISTERS
    # Every register of the new netlist on the watched cones has one
    # counterpart of its name in release 1.1, and no other register of
    # release 1.1 has the same next state, which a merge would leave.
    watch = [line.strip() for line in open(args.merge_watch) if line.strip() and not line.startswith("#")]
    watched = sorted(key for key in synth_new.registers if any(key.startswith(prefix) for prefix in watch))
    signature = {}
    for key in final.registers:
        if key.startswith("spare_"):
            continue
        signature.setdefault(final.point_value(f"register {key}", cache=final.values), []).append(key)
    merged = 0
    for key in watched:
        if key not in final.registers:
            lines.append(f"merged {key}: no register of this name in release 1.1")
            merged += 1
            continue
        twins = [other for other in signature[final.point_value(f"register {key}", cache=final.values)]
                 if other != key]
        if twins:
            lines.append(f"twins {key}: same next state as {' '.join(twins)}")
            missing = [other for other in twins if other not in synth_new.registers]
            if missing:
                lines.append(f"merged {key}: its twins {' '.join(missing)} have no counterpart in the new netlist")
                merged += 1
    lines.append(f"merged registers: {merged} among {len(watched)} watched registers")
    failed |= merged > 0

    # SOURCES
    gates, loads = read_patch(args.patch)
    by_key = {}
    for cell, name, pins in final.instances:
        by_key[name] = (cell, pins)
        by_key.setdefault(cones.register_key(name), (cell, pins))
    instance_name = {cones.register_key(name): name for _, name, _ in final.instances}
    instance_name.update({name: name for _, name, _ in final.instances})

    def resolve(source):
        kind, _, value = source.partition(":")
        if kind == "pin":
            instance, pin = value.rsplit("/", 1)
            if instance not in by_key or pin not in by_key[instance][1]:
                sys.exit(f"map_patch: no pin {value} in release 1.1")
            return by_key[instance][1][pin]
        if kind == "net":
            if value not in final.driver:
                sys.exit(f"map_patch: no driven net {value} in release 1.1")
            return value
        if kind == "gate":
            return NET_PREFIX + value
        sys.exit(f"map_patch: cannot read source {source}")

    # SPARES
    used, plan, edits = set(), [], []
    instances = {name: (cell, pins) for cell, name, pins in final.instances}
    new_pins = {}
    for gate in gates:
        master = KINDS[gate["kind"]]
        choices = sorted(name for name in instances if SPARE.match(name)
                         and int(SPARE.match(name).group(1)) == gate["group"] and SPARE.match(name).group(2) ==
                         gate["kind"] and name not in used)
        if not choices:
            sys.exit(f"map_patch: group {gate['group']} has no free {gate['kind']}")
        spare = choices[0]
        used.add(spare)
        cell, pins = instances[spare]
        if cell != master or any(not net.startswith(f"spare_{gate['group']:02d}_tie_") for net in pins.values()):
            sys.exit(f"map_patch: {spare} is not a free {master}")
        gate["spare"] = spare
        connections = {}
        for pin, source in gate["inputs"].items():
            if pin not in cells[cell]["inputs"]:
                sys.exit(f"map_patch: {master} has no input {pin}")
            connections[pin] = pins[pin] if source == "tie" else resolve(source)
        if set(connections) != set(cells[cell]["inputs"]):
            sys.exit(f"map_patch: {gate['name']} leaves inputs of {master} unset")
        connections[OUTPUTS[cell]] = NET_PREFIX + gate["name"]
        new_pins[spare] = connections
    for load in loads:
        instance = instance_name.get(load["instance"])
        if instance is None:
            sys.exit(f"map_patch: no instance {load['instance']}")
        load["full"] = instance
        load["old"] = by_key[instance][1][load["pin"]]
        load["net"] = resolve(load["source"])

    # PATCHED NETLIST
    # The edits applied to the parsed netlist, which must then equal the new
    # synthesized netlist at every register, macro input and output.
    patched_instances = []
    for cell, name, pins in parsed[2]:
        pins = dict(pins)
        if name in new_pins:
            pins = dict(new_pins[name])
        for load in loads:
            if load["full"] == name:
                pins[load["pin"]] = load["net"]
        patched_instances.append((cell, name, pins))
    patched = cones.Design(None, cells, (parsed[0], [], patched_instances))
    result, bad = cones.compare(patched, synth_new, ["spare_"], [])
    lines += [f"patched: {line}" for line in result]
    failed |= bad

    # NETS TO ROUTE AGAIN
    def net_pins(instance_list):
        nets = {}
        for cell, name, pins in instance_list:
            for pin, net in pins.items():
                nets.setdefault(net, set()).add((name, pin))
        return nets

    before, after = net_pins(parsed[2]), net_pins(patched_instances)
    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    dead = []
    for net in changed:
        pins = after.get(net, set())
        sinks = [(name, pin) for name, pin in pins
                 if pin in cells[instances[name][0]]["inputs"]]
        if pins and not sinks:
            dead.append(net)
    for net in changed:
        state = "new" if net not in before else "removed" if net in dead else "changed"
        plan.append(f"net {state} {net} pins {len(before.get(net, ()))} -> {len(after.get(net, ())) - (net in dead)}")

    # DISTANCES
    for gate in gates:
        x, y = places[gate["spare"]]
        far = 0.0
        for pin, net in new_pins[gate["spare"]].items():
            for name, _ in after.get(net, ()):
                if name != gate["spare"] and name in places:
                    far = max(far, abs(places[name][0] - x) + abs(places[name][1] - y))
        plan.append(f"gate {gate['name']} {gate['spare']} at {x:.2f} {y:.2f} farthest pin {far:.0f} um")
    lines.append(f"spares used {len(gates)}; nets to route again {len(changed)}, of which new "
                 f"{sum(net not in before for net in changed)} and removed {len(dead)}")

    # EDIT SCRIPT
    edits.append("set block [ord::get_db_block]")
    edits.append("set eco_nets {}")
    for net in sorted(set(new_pins[spare][OUTPUTS[instances[spare][0]]] for spare in new_pins)):
        edits.append(f"odb::dbNet_create $block {{{net}}}")
    for spare, connections in sorted(new_pins.items()):
        for pin, net in sorted(connections.items()):
            edits.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")
    for load in loads:
        edits.append(f"eco_connect {{{load['full']}}} {load['pin']} {{{load['net']}}}")
    for net in dead:
        edits.append(f"eco_remove_net {{{net}}}")
    edits.append("set eco_changed_nets {" + " ".join(f"{{{net}}}" for net in changed if net not in dead) + "}")
    edits.append("set eco_removed_nets {" + " ".join(f"{{{net}}}" for net in dead) + "}")
    edits.append("set eco_spares {" + " ".join(sorted(new_pins)) + "}")
    open(args.edits, "w").write("\n".join(edits) + "\n")

    lines += plan
    lines.append("result FAIL" if failed else "result PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
