import argparse
import json
import os
import pathlib
import re
import sys

from pyosys import libyosys as ys

GATE_CELL = "sg13g2_slgcp_1"
GATE_PINS = ("CLK", "GATE", "SCE", "GCLK")
FLOP_TYPES = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
              "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$dffsre": "$dffsre"}


def fail(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(1)


def idstr(name):
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return None
    return (bit.wire.name.str(), bit.offset)


def sig_keys(sig):
    return [bit_key(bit) for bit in sig.to_sigbit_vector()]


# SOURCES
# Each unit's files are written again with their module names prefixed by
# rev2_ and level_, so that one elaboration holds both copies and the miter
# can name registers inside either. The frontend reads no concurrent
# assertion, and those of the RTL are the testbench's, so the copies go
# without them.
def without_assertions(text, dropped):
    pattern = re.compile(r"(\w+)\s*:\s*assert\s+property\s*\(")
    while True:
        match = pattern.search(text)
        if match is None:
            return text
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
        close = text.index(";", end)
        if depth != 0 or text[end + 1:close].strip():
            fail(f"assertion {match.group(1)} is not closed")
        dropped.append(match.group(1))
        text = text[:match.start()] + text[close + 1:]


def renamed_sources(files, source_dir, prefix, names, out_dir, dropped):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in files:
        text = without_assertions((source_dir / name).read_text(), dropped)
        target = out_dir / name
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), text))
        written.append(target)
    return written


def module_names(files, source_dir):
    names = set()
    for name in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", (source_dir / name).read_text(), re.M))
    return names


# CLOCK GATES AS ENABLES
# Every flop behind a gate takes the gate's own clock and an enable from
# the gate's GATE and SCE pins, so an open gate gives the flop's next state
# and a closed one holds it. Any other reader of a gated clock stops the run.
def gates_as_enables(module, report):
    serial = iter(range(1 << 30))
    gates = [cell for cell in list(module.cells_.values()) if cell.type.str() == "\\" + GATE_CELL]
    flops = [cell for cell in list(module.cells_.values()) if cell.type.str() in FLOP_TYPES]
    gated_clocks = {}
    for gate in gates:
        pins = {pin: gate.getPort(idstr("\\" + pin)) for pin in GATE_PINS}
        key = sig_keys(pins["GCLK"])[0]
        if key is None:
            fail(f"gate {gate.name.str()} drives a constant")
        gated_clocks[key] = (gate, pins)

    for gate, pins in gated_clocks.values():
        if sig_keys(pins["CLK"])[0] in gated_clocks:
            fail(f"gate {gate.name.str()} is clocked by another gate")

    # Every reader of a gated clock must be a flop's clock pin.
    for cell in list(module.cells_.values()):
        for port, sig in cell.connections().items():
            if cell.type.str() in FLOP_TYPES and port.str() == "\\CLK":
                continue
            if cell.output(port):
                continue
            for key in sig_keys(sig):
                if key in gated_clocks:
                    fail(f"gated clock {key[0]} reaches {cell.name.str()} port {port.str()}, not a flop's clock")
    for wire in list(module.wires_.values()):
        if wire.port_output:
            for offset in range(wire.width):
                if (wire.name.str(), offset) in gated_clocks:
                    fail(f"gated clock reaches the output {wire.name.str()}")

    counts = {}
    for flop in flops:
        key = sig_keys(flop.getPort(idstr("\\CLK")))[0]
        if key not in gated_clocks:
            continue
        gate, pins = gated_clocks[key]
        if not flop.getParam(idstr("\\CLK_POLARITY")).as_bool():
            fail(f"flop {flop.name.str()} takes the falling edge of a gated clock")
        opened = module.Or(ys.IdString(f"$gate_open${next(serial)}"), pins["GATE"], pins["SCE"])
        flop_type = flop.type.str()
        if flop_type == FLOP_TYPES[flop_type]:
            enable = flop.getPort(idstr("\\EN"))
            if not flop.getParam(idstr("\\EN_POLARITY")).as_bool():
                enable = module.Not(ys.IdString(f"$gate_enable${next(serial)}"), enable)
            opened = module.And(ys.IdString(f"$gate_enable${next(serial)}"), enable, opened)
        flop.type = idstr(FLOP_TYPES[flop_type])
        flop.setParam(idstr("\\EN_POLARITY"), ys.Const(1, 1))
        flop.setPort(idstr("\\CLK"), pins["CLK"])
        flop.setPort(idstr("\\EN"), opened)
        width = flop.getParam(idstr("\\WIDTH")).as_int()
        counts[gate.name.str()] = counts.get(gate.name.str(), 0) + width

    for gate, pins in gated_clocks.values():
        name = gate.name.str()
        report.append({"gate": name.lstrip("\\"), "flops": counts.get(name, 0)})
        if counts.get(name, 0) == 0:
            fail(f"gate {name} clocks no flop")
        module.remove(gate)


# SHARED MACROS
# Both copies drive one macro, so its contents are the same for both. The
# level's macro is taken out and its outputs come from its twin. Each pin of
# the level's macro must equal the twin's wherever the macro reads it, which
# the checks added here assert.
def pin(cell, name):
    return cell.getPort(idstr("\\" + name))


def add_pin_checks(module, name, level, twin, serial):
    def equal(pin_name):
        return module.Eq(idstr(f"$macro_eq${next(serial)}"), pin(level, pin_name), pin(twin, pin_name))

    def both(a, b):
        return module.And(idstr(f"$macro_and${next(serial)}"), a, b)

    def either(a, b):
        return module.Or(idstr(f"$macro_or${next(serial)}"), a, b)

    one = ys.SigSpec(ys.Const(1, 1))
    bist = pin(twin, "A_BIST_EN")
    functional = module.Not(idstr(f"$macro_not${next(serial)}"), bist)
    conditions = [("A_BIST_EN", one), ("A_DLY", one)]
    for mode, prefix in ((functional, "A_"), (bist, "A_BIST_")):
        enabled = both(mode, pin(twin, prefix + "MEN"))
        write = both(enabled, pin(twin, prefix + "WEN"))
        access = both(enabled, either(pin(twin, prefix + "WEN"), pin(twin, prefix + "REN")))
        conditions += [(prefix + "MEN", mode), (prefix + "WEN", enabled), (prefix + "REN", enabled),
                       (prefix + "ADDR", access), (prefix + "DIN", write), (prefix + "BM", write)]
    for pin_name, condition in conditions:
        module.addAssert(idstr(f"\\macro_pins.{name}.{pin_name}"), equal(pin_name), condition)
    return len(conditions)


def share_macros(module, macro_types, report):
    serial = iter(range(1 << 30))
    macros = {}
    for cell in list(module.cells_.values()):
        if cell.type.str().lstrip("\\") in macro_types:
            macros[cell.name.str()] = cell
    for name, cell in sorted(macros.items()):
        if not name.startswith("\\u_level."):
            continue
        twin_name = "\\u_rev2." + name[len("\\u_level."):]
        twin = macros.get(twin_name)
        if twin is None or twin.type.str() != cell.type.str():
            fail(f"macro {name} has no twin in revision 2's copy")
        for clock in ("A_CLK", "A_BIST_CLK"):
            if sig_keys(pin(cell, clock)) != sig_keys(pin(twin, clock)):
                fail(f"macro {name} takes another {clock} than its twin")
        short = name[len("\\u_level."):]
        checks = add_pin_checks(module, short, cell, twin, serial)
        outputs = [(port, sig) for port, sig in cell.connections().items() if cell.output(port)]
        module.remove(cell)
        for port, sig in outputs:
            module.connect(sig, twin.getPort(port))
        report.append({"macro": short, "pin_checks": checks})


# PROOF GROUPS
# The checks are proved group by group in the order of the unit's list. A
# group's proof takes the groups before it as assumptions, which holds
# because each of those is proved on its own without the later ones. A
# cover shows that the qualified outputs are reached. The bounded runs from
# the common reset (trace_GROUP) are there for the bad cases, which need a
# trace.
def matches(pattern, name):
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, name) is not None


def assign_groups(module, groups):
    counts = {group: 0 for group, _ in groups}
    for cell in list(module.cells_.values()):
        if cell.type.str() not in ("$check", "$assert"):
            continue
        if cell.type.str() == "$check" and cell.getParam(idstr("\\FLAVOR")).decode_string() != "assert":
            continue
        name = cell.name.str().lstrip("\\")
        owners = [group for group, patterns in groups if any(matches(pattern, name) for pattern in patterns)]
        if len(owners) != 1:
            fail(f"check {name} belongs to {len(owners)} groups")
        cell.set_string_attribute(idstr("\\equiv_group"), owners[0])
        counts[owners[0]] += 1
    for group, count in counts.items():
        if count == 0:
            fail(f"group {group} holds no check")
    return counts


def write_sby(path, top, groups, depth, bmc_depth, timeout, engines, multiclock):
    names = [group for group, _ in groups]
    traces = [f"trace_{name}" for name in names]
    lines = ["[tasks]", *names, "cover", *traces, "", "[options]"]
    lines += [f"{name}: mode prove" for name in names]
    lines += [f"{name}: depth {depth}" for name in names]
    lines += ["cover: mode cover", f"cover: depth {bmc_depth}"]
    lines += [f"{trace}: mode bmc" for trace in traces]
    lines += [f"{trace}: depth {bmc_depth}" for trace in traces]
    lines += [f"timeout {timeout}"]
    if multiclock:
        lines.append("multiclock on")
    lines.append("")
    lines += ["[engines]"]
    for name in names:
        engine = engines.get(name, "smtbmc yices")
        lines += [f"{name}: {engine}", f"trace_{name}: {engine}"]
    lines += ["cover: smtbmc yices", "", "[script]", "read_rtlil miter.il"]
    for index, name in enumerate(names):
        later = " ".join(f"a:equiv_group={group}" for group in names[index + 1:])
        earlier = " ".join(f"a:equiv_group={group}" for group in names[:index])
        for task in (name, f"trace_{name}"):
            lines.append(f"{task}: chformal -cover -remove")
            if later:
                lines.append(f"{task}: chformal -remove {later}")
            if earlier:
                lines.append(f"{task}: chformal -assert2assume {earlier}")
    lines += ["cover: chformal -assert -remove", f"prep -top {top}", "", "[files]", "miter.il", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--reference", required=True, help="revision 2's rtl folder")
    parser.add_argument("--level", required=True, help="the level's rtl folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])

    here = pathlib.Path(__file__).resolve().parent
    units = json.loads((here / "units.json").read_text())
    if args.unit not in units:
        fail(f"no unit {args.unit} in units.json")
    unit = units[args.unit]
    models_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [models_dir / name for name in unit.get("models", [])]
    macros = unit.get("macros", [])
    miter = here / f"{args.unit}_miter.sv"

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    reference = pathlib.Path(args.reference)
    level = pathlib.Path(args.level)
    package, unit_files = unit["files"][0], unit["files"][1:]

    names = module_names(unit_files, reference) | module_names(unit_files, level)
    dropped = []
    rev2_files = renamed_sources(unit_files, reference, "rev2_", names, out / "rev2", dropped)
    level_files = renamed_sources(unit_files, level, "level_", names, out / "level", dropped)

    # READ
    # The kit's macro models are cell definitions, which the frontend takes
    # as boxes. They are read again with their bodies once the level's
    # macros are out.
    sources = [reference / package, *rev2_files, *level_files, here / "cells.sv", *models, miter]
    defines = "-DFUNCTIONAL" if models else ""
    design = ys.Design()
    top = miter.stem
    ys.run_pass(f"read_slang {defines} --top {top} " + " ".join(str(path) for path in sources), design)
    ys.run_pass(f"hierarchy -check -top {top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)

    report = [{"dropped_assertions": sorted(set(dropped))}]
    module = design.top_module()
    gates_as_enables(module, report)
    share_macros(module, set(macros), report)

    # MACRO MODELS
    if macros:
        for macro in macros:
            if design.has(idstr("\\" + macro)):
                ys.run_pass(f"delete {macro}", design)
        ys.run_pass(f"read_verilog {defines} " + " ".join(str(path) for path in models), design)
        ys.run_pass(f"hierarchy -check -top {top}", design)
        ys.run_pass("proc", design)
        ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    ys.run_pass("check -assert", design)
    counts = assign_groups(design.top_module(), unit["groups"])
    assumptions = sorted(cell.name.str().lstrip("\\") for cell in design.top_module().cells_.values()
                         if cell.type.str() == "$check"
                         and cell.getParam(idstr("\\FLAVOR")).decode_string() == "assume")
    report.append({"assumptions": assumptions})
    ys.run_pass(f"write_rtlil {out / 'miter.il'}", design)
    write_sby(out / f"{args.unit}.sby", top, unit["groups"], unit["depth"], unit["bmc_depth"], args.timeout,
              unit.get("engines", {}), unit.get("multiclock", False))

    report.append({"checks": counts})
    (out / "miter.json").write_text(json.dumps(report, indent=1) + "\n")
    for line in report:
        print("compare:", json.dumps(line))


if __name__ == "__main__":
    main()
