#!/usr/bin/env python3
"""Pick the flop whose scan enable the capture bench's bad input ties: clocked at the capture edge, with D and scan input apart under the bench's pattern."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from chains_to_capture import read_names  # noqa: E402
from chains_to_sv import read_chains, read_falling  # noqa: E402
from gate_netlist import Library, Netlist  # noqa: E402

MASK = 0xFFFF_FFFF


def xorshift(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state & MASK


# PATTERN
# The bench's own: one xorshift stream a chain, bit 0 of each step, and the
# bit that each position holds at the end of the load.
def loaded_bits(lengths, falling, seed):
    delays = [length - (1 if count else 0) for length, count in zip(lengths, falling)]
    load = max(delays) + 1
    cycles = load + max(lengths)
    bits = []
    for chain, length in enumerate(lengths):
        stream = xorshift((seed + 0x9E37_79B9 * chain) & MASK)
        applied = []
        for _ in range(cycles):
            stream = xorshift(stream)
            applied.append(stream & 1)
        lag = delays[chain] - (length - 1)
        bits.append([applied[load - 1 - position - lag] for position in range(length)])
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("stitch_report")
    parser.add_argument("chain", type=int)
    parser.add_argument("start", type=int, help="first position to try")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", action="append", default=[], help="NAME=VALUE held by the bench at capture")
    parser.add_argument("--seed", type=lambda text: int(text, 16), default=0x4856_0001)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, Library(arguments.liberty))
    lengths = read_chains(arguments.chains)
    falling = [count for _, count in read_falling(arguments.stitch_report)]
    names = read_names(arguments.chains)
    bits = loaded_bits(lengths, falling, arguments.seed)
    state = {name: bits[chain][position] for chain, flops in enumerate(names) for position, name in enumerate(flops)}
    ports = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.port}

    order = names[arguments.chain]
    cache = {}
    for position in range(arguments.start, len(order)):
        instance = netlist.instances[order[position]]
        cell = netlist.cell(instance)
        if any(netlist.clock_trace(instance.pins.get(pin))[0] for pin in cell.clock_pins):
            continue
        if position < falling[arguments.chain]:
            continue
        d = netlist.net_value(instance.pins.get("D"), state, ports, cache)
        scan = netlist.net_value(instance.pins.get("SCD"), state, ports, cache)
        if d is not None and scan is not None and d != scan:
            print(position)
            return
    sys.exit(f"chain {arguments.chain}: no flop from position {arguments.start} is clocked at the capture edge with "
             "D and scan input apart")


if __name__ == "__main__":
    main()
