#!/usr/bin/env python3
"""Expand a STIL pattern file into flat vector files for the replay testbench, with slices and strobe maps."""
import argparse
import collections
import re
import sys
from pathlib import Path

FORMAT = "stil-vectors 1"


class StilError(Exception):
    pass


# TOKENS
# Annotations, quoted names, single-quoted expressions, punctuation and
# words. Data strings are words and may run over several lines.
TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*)|(?P<ann>\{\*.*?\*\})|"(?P<name>[^"\n]*)"|'(?P<expr>[^'\n]*)'|(?P<sym>[{};=:!])|(?P<word>[^\s{};=:!"']+)""", re.S)

Token = collections.namedtuple("Token", "kind text line offset")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            tokens.append(Token(kind, value, line, match.start(kind)))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def line(self):
        token = self.peek()
        return token.line if token else (self.tokens[-1].line if self.tokens else 1)

    def fail(self, message, token=None):
        line = token.line if token else self.line()
        raise StilError(f"{self.path}:{line}: {message}")

    def take(self):
        token = self.peek()
        if token is None:
            raise StilError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def symbol(self, text):
        token = self.take()
        if token.kind != "sym" or token.text != text:
            self.fail(f"'{text}' expected, found {token.text!r}", token)
        return token

    def keyword(self, *words):
        token = self.take()
        if token.kind != "word" or token.text not in words:
            self.fail(f"{' or '.join(words)} expected, found {token.text!r}", token)
        return token.text

    def name(self):
        token = self.take()
        if token.kind == "name" or (token.kind == "word" and re.fullmatch(r"[A-Za-z_]\w*", token.text)):
            return token.text
        self.fail(f"a name expected, found {token.text!r}", token)

    def at_symbol(self, text):
        token = self.peek()
        return token is not None and token.kind == "sym" and token.text == text

    def at_word(self, *words):
        token = self.peek()
        return token is not None and token.kind == "word" and token.text in words

    def expression(self):
        token = self.take()
        if token.kind != "expr":
            self.fail(f"a quoted expression expected, found {token.text!r}", token)
        return token

    def integer(self):
        token = self.take()
        if token.kind != "word" or not token.text.isdigit():
            self.fail(f"a whole number expected, found {token.text!r}", token)
        return int(token.text)

    def data(self):
        """The characters of one assignment up to its ';', with their file offsets."""
        chars = []
        offsets = []
        while not self.at_symbol(";"):
            token = self.take()
            if token.kind != "word":
                self.fail(f"data characters expected, found {token.text!r}", token)
            if not re.fullmatch(r"[A-Za-z0-9#]+", token.text):
                self.fail(f"data {token.text!r} is not read (only waveform characters and '#')", token)
            chars.append(token.text)
            offsets.extend(range(token.offset, token.offset + len(token.text)))
        self.symbol(";")
        return "".join(chars), offsets


# TIMES
UNITS = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1_000_000, "ms": 1_000_000_000, "s": 1_000_000_000_000}


def time_ps(token, reader):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(fs|ps|ns|us|ms|s)?\s*", token.text)
    if not match:
        reader.fail(f"time '{token.text}' is not read (a number with a unit expected)", token)
    value = float(match.group(1)) * UNITS[match.group(2) or "ns"]
    if abs(value - round(value)) > 1e-6:
        reader.fail(f"time '{token.text}' is not a whole number of picoseconds", token)
    return int(round(value))


# PROGRAM
class Statement:
    def __init__(self, kind, line, **fields):
        self.kind = kind
        self.line = line
        self.__dict__.update(fields)


class Stil:
    def __init__(self, path):
        self.path = path
        self.signals = {}                   # name -> In or Out, in file order
        self.groups = {}                    # name -> [signal]
        self.chains = {}                    # name -> dict
        self.tables = {}                    # name -> (period, {signal: {wfc: [(time, event)]}}, line)
        self.bursts = {}
        self.executed = None
        self.procedures = {}                # name -> [Statement]
        self.patterns = {}                  # name -> [Statement]
        text = Path(path).read_text()
        self.reader = Reader(tokenize(text, path), path)
        self.parse()

    def fail(self, message, line=None):
        raise StilError(f"{self.path}:{line if line is not None else self.reader.line()}: {message}")

    def parse(self):
        reader = self.reader
        first = reader.peek()
        if first is None or first.kind != "word" or first.text != "STIL":
            self.fail("the file must begin with 'STIL 1.0;'", first.line if first else 1)
        reader.take()
        version = reader.take()
        if version.text != "1.0":
            self.fail(f"STIL version {version.text} is not read (1.0 expected)", version.line)
        reader.symbol(";")
        while reader.peek() is not None:
            token = reader.take()
            if token.kind == "word" and token.text in BLOCKS:
                BLOCKS[token.text](self, token)
            elif token.kind == "word" and token.text == "Ann":
                self.annotation()
            else:
                self.fail(f"block {token.text!r} is not read", token.line)

    def annotation(self):
        token = self.reader.take()
        if token.kind != "ann":
            self.fail("Ann must be followed by {* ... *}", token.line)

    def header(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            token = reader.take()
            if token.kind == "word" and token.text == "Title":
                title = reader.take()
                if title.kind != "name":
                    self.fail("Title takes a quoted string", title.line)
                reader.symbol(";")
            elif token.kind == "word" and token.text == "Ann":
                self.annotation()
            else:
                self.fail(f"Header statement {token.text!r} is not read", token.line)
        reader.symbol("}")

    def signal_block(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            line = reader.line()
            name = reader.name()
            direction = reader.keyword("In", "Out")
            if name in self.signals:
                self.fail(f"signal {name} declared twice", line)
            self.signals[name] = direction
            if not reader.at_symbol(";"):
                self.fail(f"signal {name}: only 'In;' or 'Out;' is read", line)
            reader.symbol(";")
        reader.symbol("}")

    def signal_expression(self, token):
        names = [part.strip() for part in token.text.split("+")]
        signals = []
        for part in names:
            match = re.fullmatch(r'"([^"]+)"|([A-Za-z_]\w*)', part)
            if not match:
                self.fail(f"signal expression '{token.text}' is not read (quoted names joined by '+')", token.line)
            name = match.group(1) or match.group(2)
            if name in self.signals:
                signals.append(name)
            elif name in self.groups:
                signals.extend(self.groups[name])
            else:
                self.fail(f"{name} is neither a signal nor a group", token.line)
        if len(set(signals)) != len(signals):
            self.fail(f"signal expression '{token.text}' names a signal twice", token.line)
        return signals

    def group_block(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            line = reader.line()
            name = reader.name()
            reader.symbol("=")
            signals = self.signal_expression(reader.expression())
            if name in self.groups or name in self.signals:
                self.fail(f"group {name} declared twice or named as a signal", line)
            self.groups[name] = signals
            if reader.at_symbol("{"):
                reader.take()
                while not reader.at_symbol("}"):
                    attribute = reader.keyword("ScanIn", "ScanOut")
                    reader.integer()
                    reader.symbol(";")
                    if len(signals) != 1:
                        self.fail(f"group {name} has {attribute} but {len(signals)} signals", line)
                reader.symbol("}")
            else:
                reader.symbol(";")
        reader.symbol("}")

    def scan_block(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            reader.keyword("ScanChain")
            line = reader.line()
            name = reader.name()
            chain = {"line": line}
            reader.symbol("{")
            while not reader.at_symbol("}"):
                token = reader.take()
                if token.kind != "word":
                    self.fail(f"ScanChain {name}: {token.text!r} is not read", token.line)
                if token.text == "ScanLength":
                    chain["length"] = reader.integer()
                    reader.symbol(";")
                elif token.text in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
                    chain[token.text] = reader.name()
                    reader.symbol(";")
                elif token.text == "ScanCells":
                    cells = []
                    inverted = False
                    while not reader.at_symbol(";"):
                        cell = reader.take()
                        if cell.kind == "sym" and cell.text == "!":
                            inverted = not inverted
                        elif cell.kind == "name":
                            cells.append((cell.text, inverted))
                            inverted = False
                        else:
                            self.fail(f"ScanChain {name}: ScanCells entry {cell.text!r} is not read", cell.line)
                    reader.symbol(";")
                    chain["cells"] = cells
                else:
                    self.fail(f"ScanChain {name}: {token.text} is not read", token.line)
            reader.symbol("}")
            for key in ("length", "ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock", "cells"):
                if key not in chain:
                    self.fail(f"ScanChain {name} has no {key}", line)
            if chain["length"] != len(chain["cells"]):
                self.fail(f"ScanChain {name}: ScanLength {chain['length']}, {len(chain['cells'])} ScanCells", line)
            if name in self.chains:
                self.fail(f"ScanChain {name} declared twice", line)
            self.chains[name] = chain
        reader.symbol("}")

    def timing_block(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            reader.keyword("WaveformTable")
            line = reader.line()
            name = reader.name()
            period = None
            waveforms = {}
            reader.symbol("{")
            while not reader.at_symbol("}"):
                token = reader.take()
                if token.kind == "word" and token.text == "Period":
                    period = time_ps(reader.expression(), reader)
                    reader.symbol(";")
                elif token.kind == "word" and token.text == "Waveforms":
                    self.waveforms(waveforms)
                else:
                    self.fail(f"WaveformTable {name}: {token.text!r} is not read", token.line)
            reader.symbol("}")
            if period is None:
                self.fail(f"WaveformTable {name} has no Period", line)
            if name in self.tables:
                self.fail(f"WaveformTable {name} declared twice", line)
            self.tables[name] = (period, waveforms, line)
        reader.symbol("}")

    def waveforms(self, waveforms):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            line = reader.line()
            reference = reader.name()
            signals = self.reference(reference, line)
            reader.symbol("{")
            while not reader.at_symbol("}"):
                wfc_token = reader.take()
                if wfc_token.kind != "word" or not re.fullmatch(r"[A-Za-z0-9]+", wfc_token.text):
                    self.fail(f"waveform characters expected, found {wfc_token.text!r}", wfc_token.line)
                characters = wfc_token.text
                if len(set(characters)) != len(characters):
                    self.fail(f"waveform characters {characters} repeat a character", wfc_token.line)
                events = {character: [] for character in characters}
                reader.symbol("{")
                while not reader.at_symbol("}"):
                    when = time_ps(reader.expression(), reader)
                    event_token = reader.take()
                    if event_token.kind != "word":
                        self.fail(f"events expected, found {event_token.text!r}", event_token.line)
                    parts = event_token.text.split("/")
                    if len(parts) == 1:
                        parts = parts * len(characters)
                    if len(parts) != len(characters) or not all(re.fullmatch(r"[DUNZLHXT]", part) for part in parts):
                        self.fail(f"events {event_token.text} are not read for characters {characters} "
                                  "(one of D U N Z L H X T each, joined by '/')", event_token.line)
                    for character, event in zip(characters, parts):
                        events[character].append((when, event))
                    reader.symbol(";")
                reader.symbol("}")
                for signal in signals:
                    table = waveforms.setdefault(signal, {})
                    for character, sequence in events.items():
                        if character in table:
                            self.fail(f"waveform character {character} of {signal} defined twice", wfc_token.line)
                        table[character] = (sorted(sequence), wfc_token.line)
            reader.symbol("}")
        reader.symbol("}")

    def reference(self, name, line):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        self.fail(f"{name} is neither a signal nor a group", line)

    def burst_block(self, _):
        reader = self.reader
        name = reader.name()
        reader.symbol("{")
        reader.keyword("PatList")
        reader.symbol("{")
        patterns = []
        while not reader.at_symbol("}"):
            patterns.append(reader.name())
            reader.symbol(";")
        reader.symbol("}")
        reader.symbol("}")
        self.bursts[name] = patterns

    def exec_block(self, token):
        reader = self.reader
        reader.symbol("{")
        reader.keyword("PatternBurst")
        burst = reader.name()
        reader.symbol(";")
        reader.symbol("}")
        if self.executed is not None:
            self.fail("a second PatternExec is not read", token.line)
        self.executed = (burst, token.line)

    def procedure_block(self, _):
        reader = self.reader
        reader.symbol("{")
        while not reader.at_symbol("}"):
            line = reader.line()
            name = reader.name()
            if name in self.procedures:
                self.fail(f"procedure {name} declared twice", line)
            reader.symbol("{")
            self.procedures[name] = self.statements(in_procedure=True)
            reader.symbol("}")
        reader.symbol("}")

    def pattern_block(self, token):
        reader = self.reader
        name = reader.name()
        if name in self.patterns:
            self.fail(f"Pattern {name} declared twice", token.line)
        reader.symbol("{")
        self.patterns[name] = self.statements(in_procedure=False)
        reader.symbol("}")

    def statements(self, in_procedure, in_shift=False):
        reader = self.reader
        result = []
        label = None
        while not reader.at_symbol("}"):
            token = reader.peek()
            if token.kind == "name" and reader.peek(1) is not None and reader.peek(1).kind == "sym" \
                    and reader.peek(1).text == ":":
                if in_procedure:
                    self.fail(f"label {token.text!r} inside a procedure is not read", token.line)
                if label is not None:
                    self.fail(f"two labels on one statement ({label!r}, {token.text!r})", token.line)
                reader.take()
                reader.take()
                label = token.text
                continue
            token = reader.take()
            if token.kind == "word" and token.text in ("W", "WaveformTable"):
                table = reader.name()
                reader.symbol(";")
                result.append(Statement("table", token.line, table=table, label=label))
            elif token.kind == "word" and token.text in ("V", "Vector"):
                reader.symbol("{")
                result.append(Statement("vector", token.line, assignments=self.assignments(), label=label))
                reader.symbol("}")
            elif token.kind == "word" and token.text == "Call":
                name = reader.name()
                parameters = {}
                if reader.at_symbol("{"):
                    reader.take()
                    for reference, data, offsets, line in self.assignments():
                        if reference in parameters:
                            self.fail(f"parameter {reference} given twice", line)
                        if "#" in data:
                            self.fail(f"parameter {reference} holds '#'", line)
                        parameters[reference] = (data, offsets, line)
                    reader.symbol("}")
                else:
                    reader.symbol(";")
                if in_procedure:
                    self.fail("Call inside a procedure is not read", token.line)
                result.append(Statement("call", token.line, procedure=name, parameters=parameters, label=label))
            elif token.kind == "word" and token.text == "Shift" and in_procedure and not in_shift:
                reader.symbol("{")
                body = self.statements(in_procedure, in_shift=True)
                reader.symbol("}")
                if not body or any(item.kind != "vector" for item in body):
                    self.fail("a Shift block must hold vectors only", token.line)
                result.append(Statement("shift", token.line, body=body, label=label))
            elif token.kind == "word" and token.text == "Ann":
                self.annotation()
                continue
            else:
                self.fail(f"statement {token.text!r} is not read here", token.line)
            label = None
        if label is not None:
            self.fail(f"label {label!r} is on no statement")
        return result

    def assignments(self):
        reader = self.reader
        result = []
        while not reader.at_symbol("}"):
            line = reader.line()
            reference = reader.name()
            reader.symbol("=")
            data, offsets = reader.data()
            result.append((reference, data, offsets, line))
        return result


BLOCKS = {
    "Header": Stil.header,
    "Signals": Stil.signal_block,
    "SignalGroups": Stil.group_block,
    "ScanStructures": Stil.scan_block,
    "Timing": Stil.timing_block,
    "PatternBurst": Stil.burst_block,
    "PatternExec": Stil.exec_block,
    "Procedures": Stil.procedure_block,
    "Pattern": Stil.pattern_block,
}


# PORT ORDER
# Inputs and outputs sorted by name and bit, so that the testbench can list
# its pins in the same order without reading the file.
def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# WAVEFORMS
# Each waveform character of each signal is reduced to one code of the
# vector file: 0, 1, X or Z applied at the input time (a clock's 0 at its
# rise time), P for a pulse from the rise to the fall time, and L, H or X
# for an output compared at the strobe time or not at all.
class Timing:
    def __init__(self, stil, table_name):
        period, waveforms, line = stil.tables[table_name]
        self.period = period
        self.input_time = None
        self.rise = None
        self.fall = None
        self.strobe = None
        self.clocks = set()
        self.codes = {}                     # signal -> {wfc: code}
        self.stil = stil
        for signal, direction in stil.signals.items():
            if signal not in waveforms:
                continue
            table = {}
            pulses = {wfc for wfc, (events, _) in waveforms[signal].items()
                      if direction == "In" and self.is_pulse(events)}
            if pulses:
                self.clocks.add(signal)
            for wfc, (events, wfc_line) in waveforms[signal].items():
                table[wfc] = self.code(signal, direction, events, wfc_line, signal in self.clocks)
            self.codes[signal] = table
        for name, value in (("input", self.input_time), ("strobe", self.strobe)):
            if value is None:
                stil.fail(f"WaveformTable {table_name} gives no {name} time", line)
        if self.clocks and self.rise is None:
            stil.fail(f"WaveformTable {table_name} gives no clock pulse", line)
        for name, value in (("input", self.input_time), ("rise", self.rise), ("fall", self.fall),
                            ("strobe", self.strobe)):
            if value is not None and not 0 <= value < period:
                stil.fail(f"{name} time {value} ps is outside the period of {period} ps", line)

    @staticmethod
    def drives(events):
        return [(time, {"D": "0", "U": "1", "N": "X", "Z": "Z"}.get(event)) for time, event in events]

    def is_pulse(self, events):
        values = [value for _, value in self.drives(events)]
        return None not in values and values[-2:] == ["1", "0"] and values.count("1") == 1

    def same(self, attribute, value, line, what):
        current = getattr(self, attribute)
        if current is None:
            setattr(self, attribute, value)
        elif current != value:
            self.stil.fail(f"{what} at {value} ps, but another at {current} ps (one time is read)", line)

    def code(self, signal, direction, events, line, clock):
        if not events:
            self.stil.fail(f"{signal}: a waveform character without events", line)
        if direction == "In":
            drives = self.drives(events)
            if any(value is None for _, value in drives):
                self.stil.fail(f"{signal}: an input waveform with compare events", line)
            values = [value for _, value in drives]
            if clock and self.is_pulse(events):
                rise = drives[values.index("1")][0]
                fall = drives[-1][0]
                if values[:-2] not in ([], ["0"]) or (values[:-2] and drives[0][0] > rise):
                    self.stil.fail(f"{signal}: pulse waveform not read (optional D, then U, then D)", line)
                self.same("rise", rise, line, f"{signal}: clock rise")
                self.same("fall", fall, line, f"{signal}: clock fall")
                return "P"
            if len(set(values)) != 1:
                self.stil.fail(f"{signal}: an input waveform with more than one value is read only as a "
                               "positive pulse", line)
            if clock:
                if values[0] != "0":
                    self.stil.fail(f"{signal}: a clock is read held at 0 only", line)
                return "0"
            if len(drives) != 1:
                self.stil.fail(f"{signal}: a data waveform with more than one event", line)
            self.same("input_time", drives[0][0], line, f"{signal}: input event")
            return values[0]
        compares = [(time, event) for time, event in events if event in "LHXT"]
        if len(compares) != len(events):
            self.stil.fail(f"{signal}: an output waveform with drive events", line)
        strobes = [(time, event) for time, event in compares if event != "X"]
        if not strobes:
            return "X"
        if len(strobes) != 1 or strobes[0][1] == "T" or compares[-1] != strobes[0]:
            self.stil.fail(f"{signal}: an output waveform is read as X windows and one last L or H strobe", line)
        self.same("strobe", strobes[0][0], line, f"{signal}: strobe")
        return strobes[0][1]


# EXPANSION
Block = collections.namedtuple("Block", "kind label first last procedure statement")


class Program:
    """Every vector of the executed patterns: input codes, output codes and the label index."""

    def __init__(self, stil):
        self.stil = stil
        if stil.executed is None:
            stil.fail("no PatternExec", 1)
        burst, line = stil.executed
        if burst not in stil.bursts:
            stil.fail(f"PatternExec names PatternBurst {burst}, which is not declared", line)
        if len(stil.tables) != 1:
            stil.fail(f"{len(stil.tables)} WaveformTables, one is read", line)
        self.table = next(iter(stil.tables))
        self.timing = Timing(stil, self.table)
        self.inputs = sorted((name for name, direction in stil.signals.items() if direction == "In"), key=port_key)
        self.outputs = sorted((name for name, direction in stil.signals.items() if direction == "Out"), key=port_key)
        self.order = self.inputs + self.outputs
        self.index = {name: position for position, name in enumerate(self.order)}
        self.state = [None] * len(self.inputs) + ["X"] * len(self.outputs)
        self.unassigned = set(range(len(self.inputs)))
        self.columns = {}                   # reference -> [(column, signal, codes)]
        self.vectors = []                   # strings of codes, inputs then outputs
        self.vector_labels = []
        self.labels = []
        self.label_ids = {}
        self.blocks = []
        self.current_label = None
        self.active_table = None
        self.shift_procedures = {name for name, body in stil.procedures.items()
                                 if any(item.kind == "shift" for item in body)}
        for pattern in stil.bursts[burst]:
            if pattern not in stil.patterns:
                stil.fail(f"PatternBurst {burst} names Pattern {pattern}, which is not declared", line)
            self.run_pattern(stil.patterns[pattern])

    def code(self, signal, wfc, line):
        table = self.timing.codes.get(signal)
        if table is None or wfc not in table:
            self.stil.fail(f"{signal} has no waveform character {wfc!r} in WaveformTable {self.table}", line)
        return table[wfc]

    def set_label(self, label):
        if label not in self.label_ids:
            self.label_ids[label] = len(self.labels)
            self.labels.append(label)
        self.current_label = label

    def emit(self, line):
        if self.unassigned:
            names = ", ".join(self.order[position] for position in sorted(self.unassigned))
            self.stil.fail(f"inputs {names} have no value in vector {len(self.vectors)}", line)
        if self.current_label is None:
            self.stil.fail("a vector before the first label", line)
        self.vectors.append("".join(self.state))
        self.vector_labels.append(self.label_ids[self.current_label])

    def select_table(self, statement):
        if statement.table not in self.stil.tables:
            self.stil.fail(f"WaveformTable {statement.table} is not declared", statement.line)
        self.active_table = statement.table

    def reference_columns(self, reference, line):
        if reference not in self.columns:
            self.columns[reference] = [(self.index[signal], signal, self.timing.codes.get(signal, {}))
                                       for signal in self.stil.reference(reference, line)]
        return self.columns[reference]

    def apply(self, assignments, parameters, used):
        for reference, data, _, line in assignments:
            columns = self.reference_columns(reference, line)
            if len(data) != len(columns):
                self.stil.fail(f"{reference} has {len(columns)} signals, {len(data)} characters given", line)
            for (column, signal, codes), character in zip(columns, data):
                if character == "#":
                    if reference not in parameters:
                        self.stil.fail(f"'#' for {reference}, which the Call does not give", line)
                    text = parameters[reference][0]
                    position = used[reference]
                    if position >= len(text):
                        self.stil.fail(f"'#' for {reference} after its {len(text)} characters are used up "
                                       f"(Call at line {parameters[reference][2]})", line)
                    character = text[position]
                    used[reference] = position + 1
                code = codes.get(character)
                if code is None:
                    self.code(signal, character, line)
                self.state[column] = code
                self.unassigned.discard(column)

    def vector(self, statement, parameters, used):
        if self.active_table is None:
            self.stil.fail("a vector before any W statement", statement.line)
        self.apply(statement.assignments, parameters, used)
        self.emit(statement.line)

    def run_pattern(self, statements):
        for statement in statements:
            if statement.label is not None:
                self.set_label(statement.label)
            first = len(self.vectors)
            if statement.kind == "table":
                self.select_table(statement)
                continue
            if statement.kind == "vector":
                self.vector(statement, {}, {})
                self.blocks.append(Block("vector", self.current_label, first, len(self.vectors), None, statement))
            elif statement.kind == "call":
                self.call(statement)
                self.blocks.append(Block("call", self.current_label, first, len(self.vectors), statement.procedure,
                                         statement))

    def call(self, statement):
        if statement.procedure not in self.stil.procedures:
            self.stil.fail(f"procedure {statement.procedure} is not declared", statement.line)
        parameters = statement.parameters
        used = {name: 0 for name in parameters}
        outer_table = self.active_table
        for item in self.stil.procedures[statement.procedure]:
            if item.kind == "table":
                self.select_table(item)
            elif item.kind == "vector":
                self.vector(item, parameters, used)
            else:
                self.shift(item, parameters, used, statement)
        for name, (text, _, line) in parameters.items():
            if used[name] != len(text):
                self.stil.fail(f"Call {statement.procedure}: parameter {name} has {len(text)} characters, "
                               f"{used[name]} used", line)
        self.active_table = outer_table

    def shift(self, item, parameters, used, call):
        per_pass = collections.Counter()
        for vector in item.body:
            for reference, data, _, line in vector.assignments:
                if "#" in data:
                    if reference not in parameters:
                        self.stil.fail(f"'#' for {reference}, which the Call at line {call.line} does not give", line)
                    per_pass[reference] += data.count("#")
        if not per_pass:
            self.stil.fail("a Shift whose vectors take no parameter", item.line)
        passes = set()
        for name, count in per_pass.items():
            left = len(parameters[name][0]) - used[name]
            if left % count:
                self.stil.fail(f"Call {call.procedure}: parameter {name} leaves {left} characters for a Shift that "
                               f"takes {count} a pass", parameters[name][2])
            passes.add(left // count)
        if len(passes) != 1:
            lengths = ", ".join(f"{name} {len(parameters[name][0])}" for name in sorted(per_pass))
            self.stil.fail(f"Call {call.procedure}: shift parameters of different lengths ({lengths})", call.line)
        for _ in range(passes.pop()):
            for vector in item.body:
                self.vector(vector, parameters, used)

    # BLOCKS
    # setup, reset, chain_test, "pattern N" and unload are labels of the
    # program. The setup vector and the reset vectors after it open every
    # vector set.
    # Each pattern starts with its load, a call of a procedure with a Shift.
    # The load after the last capture is the final unload, under its own
    # label or under the last pattern's.
    def structure(self):
        setup = [block for block in self.blocks if block.label in ("setup", "reset")]
        chain_test = [block for block in self.blocks if block.label == "chain_test"]
        if not setup or setup[0].first != 0 or setup[0].label != "setup":
            self.stil.fail("the program must start with the vector labelled setup", 1)
        if not chain_test:
            self.stil.fail("the program has no chain_test", 1)
        unload = [block for block in self.blocks if block.label == "unload"]
        if unload and (len(unload) != 1 or unload[0] is not self.blocks[-1]):
            self.stil.fail("the unload label must mark the last call alone", unload[0].statement.line)
        patterns = []
        for block in self.blocks:
            if block.label in ("setup", "reset", "chain_test", "unload"):
                continue
            match = re.fullmatch(r"pattern (\d+)", block.label)
            if not match:
                self.stil.fail(f"label {block.label!r} is not read (setup, reset, chain_test, 'pattern N' or unload)",
                               block.statement.line)
            number = int(match.group(1))
            if not patterns or patterns[-1][0] != number:
                if number != len(patterns):
                    self.stil.fail(f"pattern {number} follows pattern {len(patterns) - 1}", block.statement.line)
                patterns.append((number, []))
            patterns[-1][1].append(block)
        order = [block.label for block in self.blocks]
        if order.index("chain_test") != len(setup) or "reset" in order[:order.count("setup")]:
            self.stil.fail("setup, then reset, must be followed by chain_test", 1)
        for name, blocks in (("setup and reset", setup), ("chain_test", chain_test)):
            if any(later.first != earlier.last for earlier, later in zip(blocks, blocks[1:])):
                self.stil.fail(f"label {name} is used twice", blocks[-1].statement.line)
        self.setup = (0, setup[-1].last)
        self.chain_test = (chain_test[0].first, chain_test[-1].last)
        if patterns and chain_test[-1].last != patterns[0][1][0].first:
            self.stil.fail("vectors between the chain test and pattern 0", chain_test[-1].statement.line)
        self.loads = []
        self.bodies = []
        final = unload[0] if unload else None
        if final is not None and (final.kind != "call" or final.procedure not in self.shift_procedures):
            self.stil.fail("the unload label is not on a load", final.statement.line)
        for number, blocks in patterns:
            load = blocks[0]
            if load.kind != "call" or load.procedure not in self.shift_procedures:
                self.stil.fail(f"pattern {number} does not start with a load", load.statement.line)
            rest = blocks[1:]
            later_loads = [index for index, block in enumerate(rest)
                           if block.kind == "call" and block.procedure in self.shift_procedures]
            if later_loads:
                if number != len(patterns) - 1 or later_loads != [len(rest) - 1] or unload:
                    self.stil.fail(f"pattern {number} holds a second load", rest[later_loads[0]].statement.line)
                final = rest[-1]
                rest = rest[:-1]
            if not rest:
                self.stil.fail(f"pattern {number} has no capture", load.statement.line)
            self.loads.append((load.first, load.last))
            self.bodies.append((rest[0].first, rest[-1].last))
        if patterns and final is None:
            self.stil.fail("the program does not end with the unload of the last pattern",
                           self.blocks[-1].statement.line)
        if final is not None and final.last != len(self.vectors):
            self.stil.fail("vectors after the final unload", final.statement.line)
        self.final = (final.first, final.last) if final else None

    def next_load(self, pattern):
        """The load after pattern N (the chain test for N = -1), with the unload of N."""
        if pattern + 1 < len(self.loads):
            return self.loads[pattern + 1]
        return self.final

    # SLICES
    # A list of (first, last, masked) vector ranges.
    def slice_ranges(self, first, last):
        ranges = [(self.setup[0], self.setup[1], True), (self.loads[first][0], self.loads[first][1], True)]
        for pattern in range(first, last):
            ranges.append((self.bodies[pattern][0], self.bodies[pattern][1], False))
            load = self.next_load(pattern)
            ranges.append((load[0], load[1], False))
        return ranges

    def prefix_ranges(self, last):
        """The program from its start through the unload of pattern LAST, every strobe compared."""
        return [(0, self.next_load(last)[1], False)]

    def chain_test_ranges(self):
        ranges = [(self.setup[0], self.setup[1], False), (self.chain_test[0], self.chain_test[1], False)]
        load = self.loads[0] if self.loads else None
        if load:
            ranges.append((load[0], load[1], False))
        return ranges

    def full_ranges(self):
        return [(0, len(self.vectors), False)]

    def strobes(self, vector):
        return sum(1 for code in self.vectors[vector][len(self.inputs):] if code in "LH")


# CHAIN MAP
# Each clock pulse with scan enable high at the rising edge moves every
# chain by one cell, and one with it low captures every cell. The strobe on
# a chain's scan-out reads its last cell after the vector's clock events
# when the strobe comes later than the fall. Falling-edge heads shift and
# capture in the same vector as the rising-edge cells, so one step a pulse
# holds for them too.
class ChainModel:
    def __init__(self, program):
        stil = program.stil
        self.program = program
        self.chains = []
        for name, chain in stil.chains.items():
            scan_in = stil.reference(chain["ScanIn"], chain["line"])
            scan_out = stil.reference(chain["ScanOut"], chain["line"])
            enable = stil.reference(chain["ScanEnable"], chain["line"])
            clock = stil.reference(chain["ScanMasterClock"], chain["line"])
            for signals, what, direction in ((scan_in, "ScanIn", "In"), (scan_out, "ScanOut", "Out"),
                                             (enable, "ScanEnable", "In"), (clock, "ScanMasterClock", "In")):
                if len(signals) != 1 or stil.signals[signals[0]] != direction:
                    stil.fail(f"ScanChain {name}: {what} must be one {direction} signal", chain["line"])
            if clock[0] not in program.timing.clocks:
                stil.fail(f"ScanChain {name}: ScanMasterClock {clock[0]} has no pulse waveform", chain["line"])
            self.chains.append({"name": name, "cells": chain["cells"], "scan_in": scan_in[0],
                                "scan_out": scan_out[0], "enable": enable[0], "clock": clock[0]})
        timing = program.timing
        self.after_pulse = timing.rise is not None and timing.strobe > (timing.fall or timing.rise)
        self.enable_before_rise = timing.rise is not None and timing.rise < timing.input_time

    def runs(self, vectors, labels, masked):
        """Runs of compared scan-out strobes on consecutive vectors, as [first, last, signal, chain, kind,
        label, first value, last value]: a capture reads positions down by one a vector, a scan-in reads
        the data of vectors up by one."""
        program = self.program
        result = []
        steps = {"capture": -1, "scan-in": 1, "unknown": 0}
        for number, chain in enumerate(self.chains):
            length = len(chain["cells"])
            clock = program.index[chain["clock"]]
            enable = program.index[chain["enable"]]
            out = program.index[chain["scan_out"]]
            cells = collections.deque([("unknown", None, None)] * length, maxlen=length)
            previous_enable = None
            run = None
            for local, vector in enumerate(vectors):
                codes = program.vectors[vector]
                enable_now = codes[enable]
                enable_at_rise = previous_enable if self.enable_before_rise else enable_now
                previous_enable = enable_now
                pulse = codes[clock] == "P"
                token = cells[-1]
                if pulse:
                    if enable_at_rise == "1":
                        cells.appendleft(("scan-in", None, local))
                    elif enable_at_rise == "0":
                        label = program.labels[labels[local]]
                        cells = collections.deque((("capture", label, position) for position in range(length)),
                                                  maxlen=length)
                    else:
                        cells = collections.deque([("unknown", None, None)] * length, maxlen=length)
                    if self.after_pulse:
                        token = cells[-1]
                if masked[local] or codes[out] not in "LH":
                    continue
                kind, label, value = token
                if (run and run[4] == kind and run[5] == label and run[1] == local - 1
                        and (kind == "unknown" or value == run[7] + steps[kind])):
                    run[1] = local
                    run[7] = value
                    continue
                if run:
                    result.append(run)
                run = [local, local, chain["scan_out"], number, kind, label, value, value]
            if run:
                result.append(run)
        return sorted(result, key=lambda run: (run[0], run[3]))


# OUTPUT
def write_files(program, model, name, ranges, directory, source):
    vectors = []
    masked = []
    for first, last, mask in ranges:
        vectors.extend(range(first, last))
        masked.extend([mask] * (last - first))
    labels = [program.vector_labels[vector] for vector in vectors]
    timing = program.timing
    strobes = 0
    vector_path = directory / f"{name}.vec"
    with open(vector_path, "w") as output:
        output.write(f"{FORMAT}\n")
        output.write(f"source {source}\n")
        output.write(f"vector_set {name}\n")
        output.write(f"timing period {timing.period} input {timing.input_time} rise {timing.rise or 0} "
                     f"fall {timing.fall or 0} strobe {timing.strobe}\n")
        output.write(f"clocks {len(timing.clocks)} {' '.join(sorted(timing.clocks, key=port_key))}\n")
        output.write(f"inputs {len(program.inputs)} {' '.join(program.inputs)}\n")
        output.write(f"outputs {len(program.outputs)} {' '.join(program.outputs)}\n")
        used = sorted(set(labels))
        local_ids = {label: position for position, label in enumerate(used)}
        output.write(f"labels {len(used)}\n")
        for label in used:
            output.write(f"label {local_ids[label]} {program.labels[label]}\n")
        output.write(f"vectors {len(vectors)}\n")
        split = len(program.inputs)
        lines = []
        for vector, label, mask in zip(vectors, labels, masked):
            codes = program.vectors[vector]
            outputs = codes[split:]
            if mask:
                outputs = "X" * len(outputs)
            else:
                strobes += sum(1 for code in outputs if code in "LH")
            lines.append(f"{local_ids[label]} {codes[:split]} {outputs}\n")
        output.writelines(lines)
        output.write("end\n")
    map_path = directory / f"{name}.map"
    with open(map_path, "w") as output:
        output.write(f"{FORMAT} map\n")
        output.write(f"source {source}\n")
        for number, chain in enumerate(model.chains):
            output.write(f"chain {number} {chain['name']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                         f"cells {len(chain['cells'])}\n")
            for position, (cell, inverted) in enumerate(chain["cells"]):
                output.write(f"cell {number} {position} {cell}{' inverted' if inverted else ''}\n")
        for first, last, signal, number, kind, label, value_first, value_last in model.runs(vectors, labels, masked):
            values = "" if kind == "unknown" else f" {value_first} {value_last}"
            output.write(f"strobes {first} {last} {signal} {number} {kind}{values}{' ' + label if label else ''}\n")
    merged = []
    for first, last, mask in ranges:
        if merged and merged[-1][1] == first and merged[-1][2] == mask:
            merged[-1][1] = last
        elif last > first:
            merged.append([first, last, mask])
    program_vectors = ",".join(f"{first}-{last - 1}{'(masked)' if mask else ''}" for first, last, mask in merged)
    return {"name": name, "vectors": len(vectors), "strobes": strobes, "program": program_vectors or "none",
            "ranges": merged}


# FLIPPED STROBE
# The unload of pattern N is the next load's scan-out data. The flipped bit
# is the middle compared character of the first scan-out parameter that has
# one, so the file's own choice is repeatable.
def flip(stil, program, pattern, output_path):
    if not 0 <= pattern < len(program.loads):
        raise StilError(f"pattern {pattern} is not in the program ({len(program.loads)} patterns)")
    first, last = program.next_load(pattern)
    statement = next(block.statement for block in program.blocks if block.first == first and block.kind == "call")
    outputs = {chain["ScanOut"] for chain in stil.chains.values()}
    vectors = list(range(first, last))
    for name in sorted(outputs, key=port_key):
        if name not in statement.parameters:
            continue
        text, offsets, line = statement.parameters[name]
        signal = stil.reference(name, line)[0]
        compared = [index for index, character in enumerate(text)
                    if program.code(signal, character, line) in "LH"]
        if not compared:
            continue
        index = compared[len(compared) // 2]
        # The vector that strobes this character: the index-th strobe of the
        # signal's parameter within the load, counted over its vectors.
        column = program.index[signal]
        strobing = [vector for vector in vectors if program.vectors[vector][column] in "LH"]
        if len(strobing) != len(compared):
            raise StilError(f"{name}: {len(compared)} compared characters, {len(strobing)} strobes in the load")
        vector = strobing[compared.index(index)]
        source = Path(stil.path).read_text()
        offset = offsets[index]
        old = source[offset]
        new = {"L": "H", "H": "L"}.get(program.code(signal, old, line))
        replacement = next((wfc for wfc, code in program.timing.codes[signal].items() if code == new), None)
        if replacement is None:
            raise StilError(f"{signal} has no waveform character for {new}")
        Path(output_path).write_text(source[:offset] + replacement + source[offset + 1:])
        return {"pattern": pattern, "parameter": name, "signal": signal, "character": index, "old": old,
                "new": replacement, "expected": new, "vector": vector, "line": source.count("\n", 0, offset) + 1,
                "slice_vector": slice_position(program, pattern, vector)}
    raise StilError(f"the unload of pattern {pattern} compares no scan-out character")


def slice_position(program, pattern, vector):
    """The vector's index in the slice of pattern N alone."""
    position = 0
    for first, last, _ in program.slice_ranges(pattern, pattern + 1):
        if first <= vector < last:
            return position + vector - first
        position += last - first
    return None


# LOCATE
# Name the chain cell of each mismatch that a replay log reports.
MISMATCH = re.compile(r"^mismatch vector (\d+)(?: \((.*)\))? (\S+)(?: expected (\S) seen (\S))?$")


class StrobeMap:
    def __init__(self, path):
        self.cells = {}
        self.runs = []
        with open(path) as map_file:
            for line in map_file:
                fields = line.split()
                if fields[0] == "cell":
                    self.cells[(int(fields[1]), int(fields[2]))] = " ".join(fields[3:])
                elif fields[0] == "strobes":
                    first, last, signal, chain, kind = (int(fields[1]), int(fields[2]), fields[3], int(fields[4]),
                                                        fields[5])
                    value = int(fields[6]) if kind != "unknown" else None
                    self.runs.append((first, last, signal, chain, kind, value, " ".join(fields[8:])))

    def name(self, vector, signal):
        for first, last, run_signal, chain, kind, value, label in self.runs:
            if run_signal != signal or not first <= vector <= last:
                continue
            if kind == "capture":
                position = value - (vector - first)
                return f"chain {chain} position {position} {self.cells[(chain, position)]}, captured in {label}"
            if kind == "scan-in":
                return f"chain {chain}, scan-in data of vector {value + vector - first}"
            return f"chain {chain}, a cell of unknown content"
        return "no chain cell (not a scan-out strobe)"


def mismatches(log_path):
    with open(log_path, errors="replace") as log:
        for line in log:
            match = MISMATCH.match(line.rstrip())
            if match:
                yield match


def locate(map_path, log_path):
    strobe_map = StrobeMap(map_path)
    found = 0
    for match in mismatches(log_path):
        found += 1
        vector, signal = int(match.group(1)), match.group(3)
        detail = f" ({match.group(2)})" if match.group(2) is not None else ""
        values = f" expected {match.group(4)} seen {match.group(5)}" if match.group(4) else ""
        print(f"vector {vector}{detail} {signal}{values}: {strobe_map.name(vector, signal)}")
    print(f"{found} mismatches located")


def parse_slice(text):
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match or int(match.group(1)) >= int(match.group(2)):
        raise argparse.ArgumentTypeError(f"slice {text!r} is not A:B with A < B")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    expand = commands.add_parser("expand", help="write vector files and strobe maps")
    expand.add_argument("stil")
    expand.add_argument("directory")
    expand.add_argument("--slice", type=parse_slice, action="append", default=[],
                        help="A:B, from the load of pattern A to the unload of pattern B-1")
    expand.add_argument("--split", type=int, help="slices of this many patterns over the whole program")
    expand.add_argument("--chain-test", action="store_true", help="the setup vector and the chain test")
    expand.add_argument("--full", action="store_true", help="the whole program")
    expand.add_argument("--index", help="index of the files written, with the whole program's strobe count")
    flipped = commands.add_parser("flip", help="copy the file with one unload strobe of pattern N flipped")
    flipped.add_argument("stil")
    flipped.add_argument("pattern", help="a pattern number, or 'middle'")
    flipped.add_argument("output")
    located = commands.add_parser("locate", help="name the chain cell of each mismatch in a replay log")
    located.add_argument("map")
    located.add_argument("log")
    arguments = parser.parse_args()

    if arguments.command == "locate":
        locate(arguments.map, arguments.log)
        return

    try:
        stil = Stil(arguments.stil)
        program = Program(stil)
        program.structure()
        if arguments.command == "flip":
            pattern = len(program.loads) // 2 if arguments.pattern == "middle" else int(arguments.pattern)
            result = flip(stil, program, pattern, arguments.output)
            print(" ".join(f"{key}={value}" for key, value in result.items()))
            return
        directory = Path(arguments.directory)
        directory.mkdir(parents=True, exist_ok=True)
        model = ChainModel(program)
        patterns = len(program.loads)
        slices = list(arguments.slice)
        if arguments.split:
            slices.extend((first, min(first + arguments.split, patterns))
                          for first in range(0, patterns, arguments.split))
        jobs = []
        if arguments.chain_test:
            jobs.append(("chain_test", program.chain_test_ranges()))
        for first, last in slices:
            if last > patterns:
                raise StilError(f"slice {first}:{last} goes past the {patterns} patterns of {arguments.stil}")
            jobs.append((f"slice_{first}_{last}", program.slice_ranges(first, last)))
        if arguments.full:
            jobs.append(("full", program.full_ranges()))
        written = [write_files(program, model, name, ranges, directory, arguments.stil) for name, ranges in jobs]
    except StilError as error:
        sys.exit(f"error: {error}")

    total = sum(program.strobes(vector) for vector in range(len(program.vectors)))
    lines = [f"program {arguments.stil}: {len(program.vectors)} vectors, {patterns} patterns, "
             f"{total} strobes compared"]
    lines += [f"file {item['name']} vectors {item['vectors']} strobes {item['strobes']} program {item['program']}"
              for item in written]
    print("\n".join(lines))
    if arguments.index:
        Path(arguments.index).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
