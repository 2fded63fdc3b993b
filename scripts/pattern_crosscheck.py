#!/usr/bin/env python3
"""Replay a STIL program in slices on the final netlist, and check the generator's fault classes on pin-tied copies."""
import argparse
import collections
import concurrent.futures
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import stil_vectors  # noqa: E402
from gate_netlist import Library, Netlist  # noqa: E402

CLASSES = ("scan", "chain", "tied", "unused", "redundant", "undetected")
NOT_DETECTED = ("undetected", "redundant", "unused", "tied")
CAUSES = ("tap_reset", "test_mux", "sram_input", "sram_output", "aborted", "unknown_unload", "other")
SLOWEST_RATE = 300.0                        # vectors per second below which a run counts as hung
START_SECONDS = 120.0


class CheckError(Exception):
    pass


# FAULT LIST
Fault = collections.namedtuple("Fault", "instance pin value kind cause pattern line")


def read_faults(path):
    faults = []
    with open(path) as fault_file:
        for number, line in enumerate(fault_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: six fields expected: {line.rstrip()}")
            instance, pin, value, kind, cause, pattern = fields
            if value not in ("0", "1") or kind not in CLASSES:
                raise CheckError(f"{path}:{number}: value or class not read: {line.rstrip()}")
            # class scan with cause program: detected by its pattern in the
            # program run from its start (setup, chain test, patterns 0 to N)
            if (kind == "undetected") != (cause in CAUSES) or \
                    (kind != "undetected" and cause not in ("-", "program")) or (kind != "scan" and cause == "program"):
                raise CheckError(f"{path}:{number}: cause {cause} does not fit class {kind}")
            if (kind == "scan") != (pattern != "-") or (pattern != "-" and not pattern.isdigit()):
                raise CheckError(f"{path}:{number}: pattern {pattern} does not fit class {kind}")
            faults.append(Fault(instance, pin, int(value), kind, cause, int(pattern) if pattern != "-" else None,
                                number))
    if not faults:
        raise CheckError(f"{path}: no fault")
    return faults


def fault_name(fault):
    return f"{fault.instance}/{fault.pin} stuck-at-{fault.value}"


# NETLIST COPIES
# An input pin is connected to the constant. An output pin is left open
# and its net is driven by the constant, so that every load of the net
# sees the fault, as the driver's own stuck output would.
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)


class Copies:
    def __init__(self, path, library):
        self.path = path
        self.text = Path(path).read_text()
        self.netlist = Netlist(path, library)
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2)
            name = name[1:] if name.startswith("\\") else name
            if match.group(1) != "module":
                self.spans[name] = match.span(3)
        self.end = self.text.rindex("endmodule")

    def direction(self, fault):
        instance = self.netlist.instances.get(fault.instance)
        if instance is None:
            raise CheckError(f"{fault_name(fault)}: no instance {fault.instance} in {self.path}")
        cell = self.netlist.cell(instance)
        if cell.kind == "macro" or "[" in fault.pin:
            raise CheckError(f"{fault_name(fault)}: {instance.cell} pin {fault.pin} is a macro or bus pin, which "
                             "the copies do not tie")
        direction = cell.direction(fault.pin)
        if direction not in ("input", "output"):
            raise CheckError(f"{fault_name(fault)}: pin {fault.pin} of {instance.cell} is {direction or 'unknown'}")
        return direction

    def text_with(self, fault, whole_net=False):
        """The netlist text with the fault tied: its pin, or for an output the whole net it drives."""
        direction = self.direction(fault)
        start, end = self.spans[fault.instance]
        body = self.text[start:end]
        constant = f"1'b{fault.value}"
        pin = re.compile(r"\.\s*" + re.escape(fault.pin) + r"\s*\(([^()]*)\)")
        found = pin.findall(body)
        if len(found) > 1:
            raise CheckError(f"{fault_name(fault)}: pin {fault.pin} connected {len(found)} times")
        net = found[0].strip() if found else ""
        tail = ""
        if direction == "input":
            if whole_net:
                raise CheckError(f"{fault_name(fault)}: a whole net is tied at its driver's output")
            replacement = f".{fault.pin}({constant})"
        else:
            replacement = f".{fault.pin}()"
            if net:
                if net.startswith("1'b") or "{" in net:
                    raise CheckError(f"{fault_name(fault)}: output on {net!r} can't be tied")
                tail = f" assign {net} = {constant};\n"
        if found:
            body = pin.sub(lambda _: replacement, body)
        elif body.strip():
            body = body.rstrip() + f",\n    {replacement}"
        else:
            # an instance without connections, a spare tie cell's open output
            body = replacement
        return self.text[:start] + body + self.text[end:self.end] + tail + self.text[self.end:], net

    def write(self, fault, output, whole_net=False):
        text, net = self.text_with(fault, whole_net)
        Path(output).write_text(text)
        return net


# VECTOR SETS
class VectorSets:
    def __init__(self, stil_path, directory):
        self.stil_path = stil_path
        self.directory = Path(directory)
        self.directory.mkdir(parents=True, exist_ok=True)
        self.stil = stil_vectors.Stil(stil_path)
        self.program = stil_vectors.Program(self.stil)
        self.program.structure()
        self.model = stil_vectors.ChainModel(self.program)
        self.patterns = len(self.program.loads)
        self.total_strobes = sum(self.program.strobes(vector) for vector in range(len(self.program.vectors)))
        self.sets = {}

    def write(self, name, ranges):
        if name not in self.sets:
            item = stil_vectors.write_files(self.program, self.model, name, ranges, self.directory, self.stil_path)
            item["path"] = self.directory / f"{name}.vec"
            self.sets[name] = item
        return self.sets[name]

    def chain_test(self):
        return self.write("chain_test", self.program.chain_test_ranges())

    def slice(self, first, last):
        return self.write(f"slice_{first}_{last}", self.program.slice_ranges(first, last))

    def prefix(self, last):
        return self.write(f"program_0_{last + 1}", self.program.prefix_ranges(last))

    def split(self, size):
        if self.patterns == 0:
            return []
        return [self.slice(first, min(first + size, self.patterns)) for first in range(0, self.patterns, size)]

    def whole_program(self, size):
        return [self.chain_test()] + self.split(size)


# SIMULATOR RUNS
Result = collections.namedtuple("Result", "state mismatches strobes vectors seconds message")


class Simulator:
    def __init__(self, command, models, bench):
        if "{files}" not in command or "{vectors}" not in command:
            raise CheckError("the simulator command must hold {files} and {vectors}")
        self.command = command
        self.models = Path(models).read_text()
        self.bench = bench

    def file_list(self, netlist, path):
        Path(path).write_text(self.models.rstrip("\n") + f"\n{netlist}\n{self.bench}\n")
        return path

    def run(self, files, vectors, log, expected_vectors, extra=()):
        command = shlex.split(self.command.format(files=files, vectors=vectors)) + list(extra)
        limit = START_SECONDS + expected_vectors / SLOWEST_RATE
        start = time.monotonic()
        with open(log, "w") as log_file:
            try:
                status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                seconds = time.monotonic() - start
                return Result("error", 0, 0, 0, seconds, f"no end within {limit:.0f} s")
        seconds = time.monotonic() - start
        text = Path(log).read_text(errors="replace")
        passed = re.search(r"^REPLAY PASS: (\d+) vectors, (\d+) strobes compared$", text, re.M)
        failed = re.search(r"^REPLAY FAIL: (\d+) mismatches in (\d+) strobes compared$", text, re.M)
        header = re.search(r"^REPLAY HEADER: ", text, re.M)
        if status == 0 and passed and not failed:
            return Result("pass", 0, int(passed.group(2)), int(passed.group(1)), seconds, "")
        if status != 0 and failed and not passed:
            unknown = re.search(r"^REPLAY UNKNOWN: (\d+) of the mismatches saw an unknown value$", text, re.M)
            if not unknown:
                return Result("error", 0, 0, 0, seconds, "a failed run without its count of unknown mismatches")
            return Result("fail", int(failed.group(1)), int(failed.group(2)), expected_vectors, seconds,
                          f"unknown {unknown.group(1)}")
        if status == 0 and header and "+header_only" in extra:
            return Result("header", 0, 0, 0, seconds, "")
        last = [line for line in text.splitlines() if line.strip()][-3:]
        return Result("error", 0, 0, 0, seconds, f"exit {status}: " + " | ".join(last))


def run_all(jobs, count):
    """Run callables on COUNT workers, in order of submission."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=count) as pool:
        futures = [pool.submit(job) for job in jobs]
        return [future.result() for future in futures]


# REPLAY
def replay(arguments):
    start = time.monotonic()
    sets = VectorSets(arguments.stil, Path(arguments.directory) / "vectors")
    parse_seconds = time.monotonic() - start
    vector_sets = sets.whole_program(arguments.slice_patterns)
    simulator = Simulator(arguments.simulator, arguments.models, arguments.bench)
    logs = Path(arguments.directory) / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    files = simulator.file_list(Path(arguments.netlist).resolve(), Path(arguments.directory) / "replay.f")

    def job(item):
        return lambda: simulator.run(files, item["path"], logs / f"{item['name']}.log", item["vectors"])

    run_start = time.monotonic()
    results = run_all([job(item) for item in vector_sets], arguments.jobs)
    wall = time.monotonic() - start

    failures = []
    rows = []
    for item, result in zip(vector_sets, results):
        if result.state != "pass":
            failures.append(f"{item['name']}: {result.state} {result.message}".rstrip())
        elif result.strobes != item["strobes"] or result.vectors != item["vectors"]:
            failures.append(f"{item['name']}: the testbench compared {result.strobes} strobes in {result.vectors} "
                            f"vectors, the file holds {item['strobes']} in {item['vectors']}")
        rows.append(f"{item['name']:<20} {item['vectors']:>9} {result.strobes:>10} {result.mismatches:>10} "
                    f"{result.state:>6} {result.seconds:>8.1f}")
    compared = sum(result.strobes for result in results)
    if compared != sets.total_strobes:
        failures.append(f"the slices compared {compared} strobes, the program holds {sets.total_strobes}")
    # Each program vector with a strobe must be compared by one vector set.
    times = [0] * len(sets.program.vectors)
    for item in vector_sets:
        for first, last, masked in item["ranges"]:
            if not masked:
                for vector in range(first, last):
                    times[vector] += 1
    wrong = [vector for vector, count in enumerate(times) if count != 1 and sets.program.strobes(vector)]
    if wrong:
        failures.append(f"{len(wrong)} program vectors with strobes are compared in no set or in two, the first "
                        f"{wrong[0]}")
    vectors = sum(item["vectors"] for item in vector_sets)
    run_seconds = sum(result.seconds for result in results)

    lines = [
        f"Replay of {arguments.stil}",
        f"netlist {arguments.netlist}",
        f"program: {len(sets.program.vectors)} vectors, {sets.patterns} patterns, {sets.total_strobes} strobes "
        "compared",
        f"slices of {arguments.slice_patterns} patterns, each from its own load, and the chain test, "
        f"{len(vector_sets)} runs at {arguments.jobs} jobs",
        "",
        f"{'vector set':<20} {'vectors':>9} {'strobes':>10} {'mismatches':>10} {'result':>6} {'seconds':>8}",
        *rows,
        "",
        f"strobes compared by the slices: {compared} of the program's {sets.total_strobes}",
        f"vectors replayed: {vectors} ({vectors - len(sets.program.vectors)} more than the program, for the "
        "slices' own loads and setup vectors)",
        f"expansion of the STIL file: {parse_seconds:.1f} s; simulator runs: {run_seconds:.1f} s in all, "
        f"{vectors / run_seconds if run_seconds else 0:.0f} vectors/s a run",
        f"wall time: {wall:.1f} s (runs {time.monotonic() - run_start:.1f} s)",
    ]
    lines += [f"ERROR {failure}" for failure in failures]
    lines.append("REPLAY PASS" if not failures else f"REPLAY FAIL: {len(failures)} errors")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(failures) + 4):]))
    return 0 if not failures else 1


# CROSS-CHECK
# Every sampled fault is tied in its own copy of the netlist, which is
# written before its first run and removed after its last unless the
# fault disagrees with its class.
class FaultJob:
    def __init__(self, fault, kind, runs, whole_net=False):
        self.fault = fault
        self.kind = kind                    # the class checked: scan, chain or not detected
        self.runs = runs                    # vector sets
        self.whole_net = whole_net
        self.results = {}
        self.logs = {}
        self.maps = {item["name"]: item["path"].with_suffix(".map") for item in runs}
        self.copy = None
        self.files = None
        self.net = None
        self.lock = threading.Lock()
        self.left = len(runs)
        self.failed = threading.Event()

    def expectation(self):
        if self.kind == "not detected":
            return "unknown" if self.fault.cause == "unknown_unload" else "pass"
        if self.fault.cause == "program":
            return "known"
        return "fail"


class Runner:
    def __init__(self, arguments, copies, simulator, directory):
        self.arguments = arguments
        self.copies = copies
        self.simulator = simulator
        self.directory = Path(directory)
        (self.directory / "copies").mkdir(parents=True, exist_ok=True)
        (self.directory / "logs").mkdir(parents=True, exist_ok=True)

    def prepare(self, job, index):
        with job.lock:
            if job.copy is None:
                job.copy = self.directory / "copies" / f"fault_{index}.v"
                job.net = self.copies.write(job.fault, job.copy, job.whole_net)
                job.files = self.simulator.file_list(job.copy.resolve(), self.directory / "copies" / f"fault_{index}.f")

    def finish(self, job):
        with job.lock:
            job.left -= 1
            if job.left == 0 and self.agrees(job) and not self.arguments.keep_copies:
                job.copy.unlink(missing_ok=True)
                job.files.unlink(missing_ok=True)

    @staticmethod
    def agrees(job):
        states = [result.state for result in job.results.values()]
        if any(state == "error" for state in states):
            return False
        if job.expectation() == "pass":
            return all(state == "pass" for state in states) and len(states) == len(job.runs)
        if job.expectation() == "unknown":
            failed = [result for result in job.results.values() if result.state == "fail"]
            return bool(failed) and len(states) == len(job.runs) and \
                all(result.message == f"unknown {result.mismatches}" for result in failed)
        if job.expectation() == "known":
            return any(result.state == "fail" and result.message != f"unknown {result.mismatches}"
                       for result in job.results.values())
        return any(state == "fail" for state in states)

    def task(self, job, index, item):
        def run():
            # A fault that must pass and has failed a slice needs no more runs.
            if job.expectation() == "pass" and job.failed.is_set():
                self.finish(job)
                return
            try:
                self.prepare(job, index)
                log = self.directory / "logs" / f"fault_{index}_{item['name']}.log"
                job.logs[item["name"]] = log
                result = self.simulator.run(job.files, item["path"], log, item["vectors"])
            except (CheckError, OSError) as error:
                result = Result("error", 0, 0, 0, 0.0, str(error))
            if result.state == "pass" and result.strobes != item["strobes"]:
                result = result._replace(state="error", message=f"{result.strobes} strobes compared, the file "
                                                                f"holds {item['strobes']}")
            job.results[item["name"]] = result
            if result.state != "pass":
                job.failed.set()
            self.finish(job)
        return run

    def tasks(self, jobs):
        return [self.task(job, index, item) for index, job in enumerate(jobs) for item in job.runs]


def sample(faults, arguments):
    generator = random.Random(arguments.seed)
    by_class = {kind: [fault for fault in faults if fault.kind == kind] for kind in CLASSES}
    for kind, size in (("scan", arguments.scan), ("chain", arguments.chain)):
        if len(by_class[kind]) < size:
            raise CheckError(f"{len(by_class[kind])} faults of class {kind}, the sample needs {size}")
    scan = generator.sample(by_class["scan"], arguments.scan)
    chain = generator.sample(by_class["chain"], arguments.chain)
    # Each class not detected gets a share first, then the rest of the
    # sample is drawn from all four together.
    other = []
    for kind in NOT_DETECTED:
        other += generator.sample(by_class[kind], min(arguments.each_class, len(by_class[kind])))
    drawn = set(other)
    pool = [fault for kind in NOT_DETECTED for fault in by_class[kind] if fault not in drawn]
    if len(other) + len(pool) < arguments.other:
        raise CheckError(f"{len(other) + len(pool)} faults not detected, the sample needs {arguments.other}")
    other += generator.sample(pool, max(0, arguments.other - len(other)))
    # Faults that the program from its start detects, drawn apart so that
    # the sample holds some of them.
    drawn = set(scan)
    program = [fault for fault in by_class["scan"] if fault.cause == "program" and fault not in drawn]
    scan += generator.sample(program, min(arguments.program, len(program)))
    return scan, chain, other, by_class


def measure(simulator, copies, item, directory):
    """Compile time of one netlist copy (a header-only run) and the replay rate on one vector set."""
    probe = Path(directory) / "copies" / "probe.v"
    probe.write_text("// netlist copy for the compile measurement\n" + copies.text)
    files = simulator.file_list(probe.resolve(), Path(directory) / "copies" / "probe.f")
    header = simulator.run(files, item["path"], Path(directory) / "logs" / "probe_header.log", 0,
                           extra=["+header_only"])
    full = simulator.run(files, item["path"], Path(directory) / "logs" / f"probe_{item['name']}.log", item["vectors"])
    probe.unlink()
    files.unlink()
    if header.state != "header" or full.state != "pass":
        raise CheckError(f"the measurement runs on the unfaulted copy did not complete: {header.state} "
                         f"{header.message}, {full.state} {full.message}")
    rate = item["vectors"] / max(full.seconds - header.seconds, 0.01)
    return header.seconds, rate


def first_mismatch(job, name):
    log = job.logs[name]
    for match in stil_vectors.mismatches(log):
        vector, signal = int(match.group(1)), match.group(3)
        strobe_map = stil_vectors.StrobeMap(Path(job.maps[name]))
        return f"vector {vector} {signal} ({strobe_map.name(vector, signal)})"
    return "not named"


def crosscheck(arguments):
    start = time.monotonic()
    directory = Path(arguments.directory)
    faults = read_faults(arguments.faults)
    scan, chain, other, by_class = sample(faults, arguments)
    copies = Copies(arguments.netlist, Library(arguments.liberty))
    for fault in scan + chain + other:
        copies.direction(fault)
    sets = VectorSets(arguments.stil, directory / "vectors")
    for fault in scan:
        if fault.pattern >= sets.patterns:
            raise CheckError(f"{fault_name(fault)}: pattern {fault.pattern}, the program has {sets.patterns}")
    simulator = Simulator(arguments.simulator, arguments.models, arguments.bench)
    runner = Runner(arguments, copies, simulator, directory)
    prepared = time.monotonic() - start

    whole = sets.whole_program(arguments.slice_patterns)
    longest = max(whole, key=lambda item: item["vectors"])
    compile_seconds, rate = measure(simulator, copies, longest, directory)
    jobs = [FaultJob(fault, "not detected", whole) for fault in other]
    jobs += [FaultJob(fault, "scan", [sets.prefix(fault.pattern) if fault.cause == "program"
                                      else sets.slice(fault.pattern, fault.pattern + 1)]) for fault in scan]
    jobs += [FaultJob(fault, "chain", [sets.chain_test()]) for fault in chain]
    planned = sum(compile_seconds + item["vectors"] / rate for job in jobs for item in job.runs)
    planned_wall = planned / arguments.jobs + prepared
    budget = arguments.budget_minutes * 60
    plan = [
        f"compile of one netlist copy: {compile_seconds:.2f} s (header-only run of an unfaulted copy)",
        f"replay rate: {rate:.0f} vectors/s on one thread ({longest['name']}, {longest['vectors']} vectors, on that "
        "copy, less the compile)",
        f"plan: {sum(len(job.runs) for job in jobs)} runs, {planned:.0f} s of runs, {planned_wall:.0f} s wall at "
        f"{arguments.jobs} jobs with {prepared:.0f} s of preparation; budget {budget:.0f} s",
    ]
    print("\n".join(plan), flush=True)
    if planned_wall > budget:
        raise CheckError(f"the sample does not fit the budget: {planned_wall:.0f} s planned, {budget:.0f} s allowed")

    run_all(runner.tasks(jobs), arguments.jobs)
    wall = time.monotonic() - start

    # REPORT
    lines = [
        f"Cross-check of the fault classes of {arguments.faults}",
        f"patterns {arguments.stil} ({sets.patterns} patterns, {len(sets.program.vectors)} vectors)",
        f"netlist {arguments.netlist}, one pin tied in a copy per fault",
        f"seed {arguments.seed}, {arguments.jobs} jobs, slices of {arguments.slice_patterns} patterns",
        "",
        "Faults in the list by class: " + ", ".join(f"{kind} {len(by_class[kind])}" for kind in CLASSES),
        *plan,
        "",
        f"{'fault':<70} {'class':<10} {'claim':<26} {'slices run':<18} {'seconds':>8}  {'result'}",
    ]
    table = collections.OrderedDict((kind, [0, 0, 0, 0]) for kind in (CLASSES[0], "scan, program") + CLASSES[1:])
    disagreements = []
    errors = []
    for job in jobs:
        fault = job.fault
        claim = {"scan": f"detected by pattern {fault.pattern}" + (" from the start" if fault.cause == "program"
                                                                   else ""),
                 "chain": "detected by the chain test"}.get(
            job.kind, f"{fault.kind}" + (f" ({fault.cause})" if fault.cause != "-" else ""))
        row = "scan, program" if fault.kind == "scan" and fault.cause == "program" else fault.kind
        run = [name for name in (item["name"] for item in job.runs) if name in job.results]
        failed = {name: result for name, result in job.results.items() if result.state == "fail"}
        broken = {name: result for name, result in job.results.items() if result.state == "error"}
        if broken:
            outcome = "could not run: " + "; ".join(f"{name} {result.message}" for name, result in broken.items())
            errors.append(f"{fault_name(fault)}: {outcome}")
            table[row][3] += 1
        elif job.kind == "not detected" and fault.cause == "unknown_unload":
            # the generator finds only unknown bits where the good machine's are known: every
            # mismatch of the replay must be an unknown value, and at least one slice must show one
            definite = {name: result for name, result in failed.items()
                        if result.message != f"unknown {result.mismatches}"}
            if definite or not failed:
                outcome = "DISAGREES: " + ("passes every slice" if not failed else "a known wrong bit in " +
                                           ", ".join(f"{name} ({result.mismatches} mismatches, {result.message})"
                                                     for name, result in definite.items()))
                disagreements.append(f"{fault_name(fault)} ({claim}): {outcome}")
                table[row][2] += 1
            else:
                outcome = "unknown bits only, in " + ", ".join(f"{name} ({result.mismatches})"
                                                               for name, result in failed.items()) + " (agrees)"
                table[row][1] += 1
        elif job.kind == "not detected":
            if failed:
                outcome = "DISAGREES: fails " + ", ".join(f"{name} ({result.mismatches} mismatches)"
                                                          for name, result in failed.items())
                disagreements.append(f"{fault_name(fault)} ({claim}): {outcome}")
                table[row][2] += 1
            else:
                outcome = f"passes all {len(run)} slices (agrees)"
                table[row][1] += 1
        elif job.expectation() == "known":
            # the program from its start: the generator finds a known wrong bit by its pattern
            definite = {name: result for name, result in failed.items()
                        if result.message != f"unknown {result.mismatches}"}
            if definite:
                name, result = next(iter(definite.items()))
                outcome = f"fails {result.mismatches} of {result.strobes} strobes, {result.message}, first " \
                          f"{first_mismatch(job, name)} (agrees)"
                table[row][1] += 1
            else:
                outcome = "DISAGREES: " + ("passes" if not failed else "unknown bits only")
                disagreements.append(f"{fault_name(fault)} ({claim}): {outcome}")
                table[row][2] += 1
        else:
            if failed:
                name, result = next(iter(failed.items()))
                outcome = f"fails {result.mismatches} of {result.strobes} strobes, first {first_mismatch(job, name)} " \
                          "(agrees)"
                table[row][1] += 1
            else:
                outcome = "DISAGREES: passes"
                disagreements.append(f"{fault_name(fault)} ({claim}): {outcome}")
                table[row][2] += 1
        table[row][0] += 1
        slices = run[0] if len(run) == 1 else f"{len(run)} of {len(job.runs)} sets"
        seconds = sum(result.seconds for result in job.results.values())
        lines.append(f"{fault_name(fault):<70} {fault.kind:<10} {claim:<26} {slices:<18} {seconds:>8.1f}  {outcome}")
    lines += ["", f"{'class':<14} {'sampled':>8} {'agree':>8} {'disagree':>9} {'not run':>8}"]
    for kind, (sampled, agree, disagree, broken) in table.items():
        present = by_class[kind] if kind in by_class else \
            [fault for fault in by_class["scan"] if fault.cause == "program"]
        note = "" if present else "  (no fault of this class in the list)"
        lines.append(f"{kind:<14} {sampled:>8} {agree:>8} {disagree:>9} {broken:>8}{note}")
    lines += ["", "Disagreements:"] + ([f"  {item}" for item in disagreements] or ["  none"])
    lines += ["Runs that could not complete:"] + ([f"  {item}" for item in errors] or ["  none"])
    total_runs = sum(len(job.results) for job in jobs)
    run_seconds = sum(result.seconds for job in jobs for result in job.results.values())
    lines += ["", f"runs: {total_runs}, {run_seconds:.0f} s in all",
              f"wall time: {wall:.0f} s of a {budget:.0f} s budget"]
    verdict_ok = not disagreements and not errors and wall <= budget
    if wall > budget:
        lines.append(f"ERROR the cross-check took {wall:.0f} s, over its budget of {budget:.0f} s")
    lines.append("CROSSCHECK PASS" if verdict_ok else
                 f"CROSSCHECK FAIL: {len(disagreements)} disagreements, {len(errors)} runs not completed")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-(len(table) + 10):]))
    return 0 if verdict_ok else 1


# PIN AGAINST NET
# The first fault of the list, in its order, that is undetected or
# redundant on an input pin of a net with two or more loads, whose driver
# is a cell output with a scan-class fault of the same value. The pin-tied
# copy must pass every slice, the copy with the driver's output tied must
# fail the slice of that fault's pattern.
def pick_net_case(faults, copies):
    scan = {(fault.instance, fault.pin, fault.value): fault for fault in faults
            if fault.kind == "scan" and fault.cause == "-"}
    netlist = copies.netlist
    for fault in faults:
        if fault.kind not in ("undetected", "redundant") or fault.cause == "unknown_unload" or \
                copies.direction(fault) != "input":
            continue
        instance = netlist.instances[fault.instance]
        net = instance.pins.get(fault.pin)
        if net is None or net.startswith("1'b") or len(netlist.loads.get(net, [])) < 2:
            continue
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        stem = scan.get((driver[0], driver[1], fault.value))
        if stem is not None:
            return fault, stem, net, len(netlist.loads[net])
    raise CheckError("no fault undetected or redundant on an input pin of a net with several loads whose driver's "
                     "fault of the same value is class scan")


def net_case(arguments):
    start = time.monotonic()
    directory = Path(arguments.directory)
    faults = read_faults(arguments.faults)
    copies = Copies(arguments.netlist, Library(arguments.liberty))
    pin_fault, stem, net, loads = pick_net_case(faults, copies)
    sets = VectorSets(arguments.stil, directory / "vectors")
    simulator = Simulator(arguments.simulator, arguments.models, arguments.bench)
    runner = Runner(arguments, copies, simulator, directory)
    pin_job = FaultJob(pin_fault, "not detected", sets.whole_program(arguments.slice_patterns))
    net_job = FaultJob(stem, "scan", [sets.slice(stem.pattern, stem.pattern + 1)], whole_net=True)
    print(f"pin fault {fault_name(pin_fault)} ({pin_fault.kind}, {pin_fault.cause}) on net {net} with {loads} loads; "
          f"its driver's fault {fault_name(stem)} is detected by pattern {stem.pattern}", flush=True)
    # Both copies stay until the report is written.
    arguments.keep_copies = True
    run_all([runner.task(pin_job, 0, item) for item in pin_job.runs] +
            [runner.task(net_job, 1, item) for item in net_job.runs], arguments.jobs)

    pin_results = pin_job.results
    net_result = net_job.results[net_job.runs[0]["name"]]
    lines = [
        f"Pin fault against net fault on {arguments.netlist}",
        f"pin fault: {fault_name(pin_fault)}, {pin_fault.kind} ({pin_fault.cause}) in {arguments.faults} line "
        f"{pin_fault.line}",
        f"net: {net}, {loads} loads, driven by {stem.instance}/{stem.pin}",
        f"net fault: {fault_name(stem)}, scan class, pattern {stem.pattern} (line {stem.line})",
        "",
        "pin-tied copy, every slice:",
    ]
    lines += [f"  {item['name']:<20} {pin_results[item['name']].state:<6} {pin_results[item['name']].mismatches} "
              f"mismatches in {pin_results[item['name']].strobes} strobes, {pin_results[item['name']].seconds:.1f} s "
              f"{pin_results[item['name']].message}".rstrip()
              for item in pin_job.runs if item["name"] in pin_results]
    lines += ["net-tied copy, the pattern's slice:",
              f"  {net_job.runs[0]['name']:<20} {net_result.state:<6} {net_result.mismatches} mismatches in "
              f"{net_result.strobes} strobes, {net_result.seconds:.1f} s {net_result.message}".rstrip()]
    problems = []
    if len(pin_results) != len(pin_job.runs) or any(result.state != "pass" for result in pin_results.values()):
        problems.append("the pin-tied copy does not pass every slice")
    if net_result.state != "fail":
        problems.append(f"the net-tied copy does not fail the slice of pattern {stem.pattern}")
    lines.append(f"wall time: {time.monotonic() - start:.0f} s")
    lines += [f"ERROR {problem}" for problem in problems]
    lines.append("NET CASE PASS" if not problems else "NET CASE FAIL")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for job in (pin_job, net_job):
        if job.copy is not None and not problems:
            job.copy.unlink(missing_ok=True)
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--stil", required=True)
    common.add_argument("--netlist", required=True)
    common.add_argument("--models", required=True, help="simulator file list of the cell and memory models")
    common.add_argument("--bench", required=True)
    common.add_argument("--simulator", required=True, help="command with {files} and {vectors}")
    common.add_argument("--jobs", type=int, default=8)
    common.add_argument("--slice-patterns", type=int, default=50)
    common.add_argument("--directory", required=True)
    common.add_argument("--report", required=True)
    commands.add_parser("replay", parents=[common], help="the whole program in slices on the netlist")
    faults = argparse.ArgumentParser(add_help=False)
    faults.add_argument("--faults", required=True)
    faults.add_argument("--liberty", action="append", required=True)
    faults.add_argument("--keep-copies", action="store_true")
    check = commands.add_parser("crosscheck", parents=[common, faults], help="samples of each class on tied copies")
    check.add_argument("--seed", type=int, default=16)
    check.add_argument("--scan", type=int, default=200)
    check.add_argument("--chain", type=int, default=50)
    check.add_argument("--other", type=int, default=50, help="undetected, redundant, unused and tied together")
    check.add_argument("--each-class", type=int, default=5, help="drawn first from each class not detected")
    check.add_argument("--program", type=int, default=10,
                       help="drawn apart from the scan faults that the program from its start detects")
    check.add_argument("--budget-minutes", type=float, default=30.0)
    commands.add_parser("net-case", parents=[common, faults], help="a pin fault not detected on a detected net")
    arguments = parser.parse_args()
    try:
        status = {"replay": replay, "crosscheck": crosscheck, "net-case": net_case}[arguments.command](arguments)
    except (CheckError, stil_vectors.StilError) as error:
        sys.exit(f"error: {error}")
    sys.exit(status)


if __name__ == "__main__":
    main()
