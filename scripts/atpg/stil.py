#!/usr/bin/env python3
"""Write the generated scan patterns of one level as a STIL program."""
import argparse

SHIFT_PERIOD_NS = 50
INPUT_TIME_NS = 10
CLOCK_FALL_NS = 25
STROBE_NS = 40
SETUP = {"clk": 0, "test_mode": 1, "trst_n": 0, "rst_n": 1, "scan_en": 1}


def read_model(path):
    inputs, outputs, chains, flop_names, parity = [], [], {}, [], {}
    with open(path) as model:
        for line in model:
            words = line.split()
            if not words:
                continue
            if words[0] == "source":
                kind, name = words[2], words[3].replace("~", " ")
                if kind == "output":
                    outputs.append(name)
                elif not name.startswith("<") and not name.startswith("1'b") and " " not in name:
                    inputs.append(name)
            elif words[0] == "flop":
                flop_names.append(words[1])
            elif words[0] == "spath":
                flop, chain, position, cumulative = (int(word) for word in words[1:5])
                parity[(chain, position)] = cumulative
                chains.setdefault(chain, {}).setdefault("flops", {})[position] = flop_names[flop]
            elif words[0] == "chain":
                index = int(words[1])
                entry = chains.setdefault(index, {})
                entry.update(length=int(words[2]), scan_in=words[5], scan_out=words[6], parity=int(words[7]))
    for index, chain in chains.items():
        chain["cells"] = [chain["flops"][position] for position in range(chain["length"])]
        chain["parity_in"] = [parity[(index, position)] for position in range(chain["length"])]
    return inputs, outputs, [chains[index] for index in sorted(chains)]


def read_patterns(path):
    patterns = []
    with open(path) as listing:
        header = listing.readline().split()
        free = listing.readline().split()[1:]
        outputs = listing.readline().split()[1:]
        scanned = [tuple(int(part) for part in word.split(":")) for word in listing.readline().split()[1:]]
        for line in listing:
            words = line.split()
            if words[0] != "pattern":
                raise SystemExit(f"{path}: unread line {line[:40]!r}")
            patterns.append({"mode": words[2], "free": words[3], "load": words[4], "capture": words[5],
                             "strobe": words[6]})
    if int(header[1]) != len(patterns):
        raise SystemExit(f"{path}: {len(patterns)} patterns, header says {header[1]}")
    return free, outputs, scanned, patterns


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def expect(bit):
    return {"0": "L", "1": "H", "X": "X"}[bit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("patterns")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    inputs, outputs, chains = read_model(arguments.model)
    free, pattern_outputs, scanned, patterns = read_patterns(arguments.patterns)
    if pattern_outputs != outputs:
        raise SystemExit("patterns and model list different outputs")
    length = max(chain["length"] for chain in chains)
    scan_ins = [chain["scan_in"] for chain in chains]
    scan_outs = [chain["scan_out"] for chain in chains]
    hold = [name for name in free if name not in scan_ins]
    other_outputs = [name for name in outputs if name not in scan_outs]
    position_index = {key: index for index, key in enumerate(scanned)}
    driven = [name for name in inputs if name != "clk"]

    def load_strings(values_of):
        """Scan-in data of every chain for one load: a bit applied in shift k ends at position L - k."""
        strings = []
        for c, chain in enumerate(chains):
            data = []
            for shift in range(1, length + 1):
                position = length - shift
                if position >= chain["length"]:
                    data.append("0")
                else:
                    data.append(str(int(values_of(c, position)) ^ chain["parity_in"][position]))
            strings.append("".join(data))
        return strings

    def unload_strings(bits_of):
        """Scan-out strobes of every chain after the capture: shift k shows position Lc - 1 - k."""
        strings = []
        for c, chain in enumerate(chains):
            data = []
            for shift in range(1, length + 1):
                position = chain["length"] - 1 - shift
                if position < 0:
                    data.append("X")
                    continue
                bit = bits_of(c, position)
                if bit != "X":
                    bit = str(int(bit) ^ chain["parity"] ^ chain["parity_in"][position])
                data.append(expect(bit))
            strings.append("".join(data))
        return strings

    def tail_strobes(bits_of):
        out = []
        for c, chain in enumerate(chains):
            position = chain["length"] - 1
            bit = bits_of(c, position)
            if bit != "X":
                bit = str(int(bit) ^ chain["parity"] ^ chain["parity_in"][position])
            out.append(expect(bit))
        return "".join(out)

    lines = []
    emit = lines.append
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit(f'  Title "{arguments.title}";')
    emit("  Ann {* single stuck-at scan patterns: chain test, then one load, capture and unload per pattern *}")
    if arguments.summary:
        with open(arguments.summary) as summary:
            for line in summary:
                emit(f"  Ann {{* {line.strip()} *}}")
    emit("}")
    emit("")
    emit("Signals {")
    for name in inputs:
        emit(f'  "{name}" In;')
    for name in outputs:
        emit(f'  "{name}" Out;')
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit(f"  \"_pi\" = '{quoted(inputs)}';")
    emit(f"  \"_in\" = '{quoted(driven)}';")
    emit(f"  \"_po\" = '{quoted(outputs)}';")
    emit(f"  \"_free\" = '{quoted(free)}';")
    emit(f"  \"_hold\" = '{quoted(hold)}';")
    emit(f"  \"_pox\" = '{quoted(other_outputs)}';")
    emit(f"  \"_so\" = '{quoted(scan_outs)}';")
    for c, chain in enumerate(chains):
        emit(f"  \"si{c}\" = '\"{chain['scan_in']}\"' {{ ScanIn {chain['length']}; }}")
        emit(f"  \"so{c}\" = '\"{chain['scan_out']}\"' {{ ScanOut {chain['length']}; }}")
    emit("}")
    emit("")
    emit("ScanStructures {")
    for c, chain in enumerate(chains):
        emit(f'  ScanChain "chain{c}" {{')
        emit(f"    ScanLength {chain['length']};")
        emit(f'    ScanIn "si{c}";')
        emit(f'    ScanOut "so{c}";')
        emit('    ScanEnable "scan_en";')
        emit('    ScanMasterClock "clk";')
        cells = []
        for position, name in enumerate(chain["cells"]):
            mark = "! " if chain["parity_in"][position] else ""
            cells.append(f'{mark}"{name}"')
        emit("    ScanCells " + " ".join(cells) + ";")
        emit("  }")
    emit("}")
    emit("")
    emit("Timing {")
    emit('  WaveformTable "scan" {')
    emit(f"    Period '{SHIFT_PERIOD_NS}ns';")
    emit("    Waveforms {")
    emit(f"      \"clk\" {{ 0P {{ '0ns' D/U; '{CLOCK_FALL_NS}ns' D/D; }} }}")
    emit(f"      \"_in\" {{ 01 {{ '{INPUT_TIME_NS}ns' D/U; }} }}")
    emit(f"      \"_po\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
    emit("    }")
    emit("  }")
    emit("}")
    emit("")
    emit('PatternBurst "burst" { PatList { "scan"; } }')
    emit('PatternExec { PatternBurst "burst"; }')
    emit("")
    free_marks = "#" * len(free)
    output_marks = "#" * len(outputs)
    emit("Procedures {")
    emit('  "load_unload" {')
    emit('    W "scan";')
    shift = ['"clk"=P;', '"scan_en"=1;', '"rst_n"=1;', f'"_hold"={"0" * len(hold)};',
             f'"_pox"={"X" * len(other_outputs)};']
    shift += [f'"si{c}"=#;' for c in range(len(chains))] + [f'"so{c}"=#;' for c in range(len(chains))]
    emit("    Shift { V { " + " ".join(shift) + " } }")
    emit("  }")
    emit('  "capture" {')
    emit('    W "scan";')
    emit(f'    V {{ "clk"=0; "scan_en"=0; "_free"={free_marks}; "_po"={output_marks}; }}')
    emit(f'    V {{ "clk"=P; "_po"={"X" * len(outputs)}; }}')
    emit(f'    V {{ "clk"=0; "scan_en"=1; "_pox"={"X" * len(other_outputs)}; "_so"={"#" * len(chains)}; }}')
    emit("  }")
    emit('  "reset_capture" {')
    emit('    W "scan";')
    emit(f'    V {{ "clk"=0; "scan_en"=0; "_free"={free_marks}; "_po"={"X" * len(outputs)}; }}')
    emit(f'    V {{ "rst_n"=0; "_po"={"X" * len(outputs)}; }}')
    emit(f'    V {{ "rst_n"=1; "scan_en"=1; "_pox"={"X" * len(other_outputs)}; "_so"={"#" * len(chains)}; }}')
    emit("  }")
    emit("}")
    emit("")
    emit('Pattern "scan" {')
    emit('  W "scan";')
    setup = "".join(str(SETUP.get(name, 0)) for name in inputs)
    emit(f'  "setup": V {{ "_pi"={setup}; "_po"={"X" * len(outputs)}; }}')
    emit('  "reset": V { "rst_n"=0; }')
    emit('  V { "rst_n"=1; }')

    def call_load(label, si, so):
        parameters = [f'"si{c}"={data};' for c, data in enumerate(si)]
        parameters += [f'"so{c}"={data};' for c, data in enumerate(so)]
        prefix = f'"{label}": ' if label else ""
        emit(f'  {prefix}Call "load_unload" {{ ' + " ".join(parameters) + " }")

    # chain test: bit of shift t (from 1) is 0011... on every chain
    def stream(t):
        return ((t - 1) % 4) >= 2

    vectors = 3
    for load in range(3):
        si, so = [], []
        for c, chain in enumerate(chains):
            si.append("".join(str(int(stream(load * length + k))) for k in range(1, length + 1)))
            if load == 0:
                so.append("X" * length)
            else:
                data = []
                for k in range(1, length + 1):
                    t = load * length + k
                    data.append(expect(str(int(stream(t - (chain["length"] - 1))) ^ chain["parity"])))
                so.append("".join(data))
        call_load("chain_test" if load == 0 else None, si, so)
        vectors += length

    previous = None
    for index, pattern in enumerate(patterns):
        load = pattern["load"]
        si = load_strings(lambda c, position: load[position_index[(c, position)]])
        if previous is None:
            so = ["X" * length for _ in chains]
        else:
            so = unload_strings(lambda c, position: previous["capture"][position_index[(c, position)]])
        call_load(f"pattern {index}", si, so)
        tails = tail_strobes(lambda c, position: pattern["capture"][position_index[(c, position)]])
        if pattern["mode"] == "clock":
            strobes = "".join(expect(bit) for bit in pattern["strobe"])
            emit(f'  Call "capture" {{ "_free"={pattern["free"]}; "_po"={strobes}; "_so"={tails}; }}')
        else:
            emit(f'  Call "reset_capture" {{ "_free"={pattern["free"]}; "_so"={tails}; }}')
        vectors += length + 3
        previous = pattern
    if previous is not None:
        so = unload_strings(lambda c, position: previous["capture"][position_index[(c, position)]])
        call_load("unload", ["0" * length for _ in chains], so)
        vectors += length
    emit("}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"stil: {len(patterns)} patterns, {vectors} vectors, {vectors * SHIFT_PERIOD_NS / 1e6:.3f} ms at "
          f"{1000 // SHIFT_PERIOD_NS} MHz")


if __name__ == "__main__":
    main()
