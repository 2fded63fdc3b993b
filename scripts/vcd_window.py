#!/usr/bin/env python3
import argparse
import os
import sys

TAIL_BYTES = 256 << 20


class Failure(Exception):
    pass


def first_time(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                return int(line[1:])
    raise Failure(f"{path} has no timestamp")


def cut_at_dumpoff(path):
    """Drop the $dumpoff block and what follows; return the last timestamp."""
    size = os.path.getsize(path)
    with open(path, "rb") as stream:
        stream.seek(max(0, size - TAIL_BYTES))
        tail = stream.read()
    base = max(0, size - TAIL_BYTES)
    mark = tail.rfind(b"\n$dumpoff")
    if mark < 0:
        # A file cut before ends with its last timestamp.
        last_line = tail.rstrip(b"\n").rsplit(b"\n", 1)[-1]
        if tail.endswith(b"\n") and last_line.startswith(b"#"):
            return int(last_line[1:])
        raise Failure(f"{path} has no $dumpoff in its last {TAIL_BYTES >> 20} MB")
    stamp_at = tail.rfind(b"\n#", 0, mark + 1)
    if stamp_at < 0 or tail[stamp_at + 1:mark].count(b"\n") > 0:
        raise Failure(f"{path}: the $dumpoff has no timestamp of its own")
    os.truncate(path, base + mark + 1)
    return int(tail[stamp_at + 2:mark])


def signal_changes(path, names):
    """Transitions of the named variables after their initial values."""
    codes = {}
    scope = []
    counts = {name: 0 for name in names}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope + [words[4]])
                if full in counts:
                    codes.setdefault(words[3], []).append(full)
            elif words[0] == "$enddefinitions":
                break
        missing = [name for name in names if not any(name in found for found in codes.values())]
        if missing:
            raise Failure(f"the VCD has no variable {missing[0]}")
        last = {}
        for line in stream:
            first = line[0] if line else ""
            if first in "bB":
                value, code = line[1:].split()
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code in codes:
                if code in last and last[code] != value:
                    for name in codes[code]:
                        counts[name] += 1
                last[code] = value
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cut a VCD at its $dumpoff, so that it ends with the window, "
                                     "and check the window's bounds and the pins that stay flat or toggle.")
    parser.add_argument("vcd")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--flat", action="append", default=[], help="variable that must not change")
    parser.add_argument("--running", action="append", default=[], help="variable that must toggle")
    args = parser.parse_args()
    try:
        start = first_time(args.vcd)
        stop = cut_at_dumpoff(args.vcd)
        if start != round(args.from_ns * 1000) or stop != round(args.to_ns * 1000):
            raise Failure(f"the VCD spans {start / 1000:.3f} to {stop / 1000:.3f} ns, "
                          f"not the window {args.from_ns} to {args.to_ns} ns")
        counts = signal_changes(args.vcd, args.flat + args.running) if args.flat or args.running else {}
        for name in args.flat:
            if counts[name]:
                raise Failure(f"{name} changes {counts[name]} times in the window")
        for name in args.running:
            if not counts[name]:
                raise Failure(f"{name} does not toggle in the window")
    except Failure as failure:
        print(f"vcd_window: FAIL {failure}", file=sys.stderr)
        return 1
    size = os.path.getsize(args.vcd)
    details = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"vcd_window: {args.vcd} spans {start / 1000:.1f} to {stop / 1000:.1f} ns, {size / 1e6:.1f} MB"
          + (f", transitions: {details}" if details else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
