#!/usr/bin/env python3
"""Read a STIL pattern file (IEEE 1450) and expand it into tester cycles for the serial bench."""

import argparse
import bisect
import collections
import re
import sys
from fractions import Fraction


class StilError(Exception):
    pass


# Tokens
TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<ann>Ann\s*\{\*.*?\*\})
      | (?P<string>"[^"\n]*")
      | (?P<expr>'[^']*')
      | (?P<word>[A-Za-z0-9_.#%\\\[\]]+)
      | (?P<punct>[{};:=,+\-()/!@])""",
    re.S | re.X,
)


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end

    @property
    def name(self):
        return self.text[1:-1] if self.kind in ("string", "expr") else self.text


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise StilError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "ann"):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


# Times
TIME_TOKEN = re.compile(r"\s*(?:(\d+(?:\.\d*)?(?:[eE][+-]?\d+)?)\s*(fs|ps|ns|us|ms|s)?|([-+*/()]))")
UNIT_PS = {"fs": Fraction(1, 1000), "ps": Fraction(1), "ns": Fraction(1000), "us": Fraction(10**6),
           "ms": Fraction(10**9), "s": Fraction(10**12)}


def time_ps(expression, where):
    """A time expression in whole picoseconds. Names and spec variables are not taken."""
    items = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TIME_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise StilError(f"{where}: time expression '{expression}' is not understood")
        if match.group(1) is not None:
            unit = match.group(2)
            value = Fraction(match.group(1))
            if unit is None and value != 0:
                raise StilError(f"{where}: time '{expression}' has no unit")
            items.append(value * UNIT_PS[unit or "s"])
        else:
            items.append(match.group(3))
        position = match.end()

    def expression_value(index):
        value, index = term(index)
        while index < len(items) and items[index] in ("+", "-"):
            operator = items[index]
            right, index = term(index + 1)
            value = value + right if operator == "+" else value - right
        return value, index

    def term(index):
        value, index = factor(index)
        while index < len(items) and items[index] in ("*", "/"):
            operator = items[index]
            right, index = factor(index + 1)
            value = value * right if operator == "*" else value / right
        return value, index

    def factor(index):
        if index >= len(items):
            raise StilError(f"{where}: time expression '{expression}' ends early")
        item = items[index]
        if item == "(":
            value, index = expression_value(index + 1)
            if index >= len(items) or items[index] != ")":
                raise StilError(f"{where}: unbalanced parentheses in '{expression}'")
            return value, index + 1
        if item == "-":
            value, index = factor(index + 1)
            return -value, index
        if isinstance(item, str):
            raise StilError(f"{where}: time expression '{expression}' is not understood")
        return item, index + 1

    value, index = expression_value(0)
    if index != len(items):
        raise StilError(f"{where}: time expression '{expression}' is not understood")
    if value.denominator != 1:
        raise StilError(f"{where}: time '{expression}' is not a whole number of picoseconds")
    return int(value)


# Events
# A drive event gives the pin's value, and None keeps the prior one. A compare event gives the
# expected value at that instant, and None ends comparing.
DRIVE_EVENTS = {"D": "0", "ForceDown": "0", "U": "1", "ForceUp": "1", "N": "x", "ForceUnknown": "x",
                "P": None, "ForcePrior": None}
COMPARE_EVENTS = {"L": "0", "CompareLow": "0", "H": "1", "CompareHigh": "1", "X": None, "CompareUnknown": None}

BUS_RANGE = re.compile(r"^(.*)\[(\d+)\.\.(\d+)\]$")
REPEAT = re.compile(r"^\\r(\d+)$")


def expand_bus(name):
    match = BUS_RANGE.match(name)
    if match is None:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


class Assign:
    __slots__ = ("ref", "members", "data", "line")

    def __init__(self, ref, members, data, line):
        self.ref = ref
        self.members = members
        self.data = data
        self.line = line


class Statement:
    __slots__ = ("kind", "name", "assigns", "body", "count", "label", "line")

    def __init__(self, kind, line, name=None, assigns=None, body=None, count=0, label=None):
        self.kind = kind
        self.name = name
        self.assigns = assigns
        self.body = body
        self.count = count
        self.label = label
        self.line = line


class Waveform:
    """One waveform character of one signal in one table."""
    __slots__ = ("drives", "strobes", "dynamic")

    def __init__(self, drives, strobes):
        self.drives = drives
        self.strobes = strobes
        values = {value for _, value in drives}
        self.dynamic = len(values) > 1


class WaveformTable:
    def __init__(self, name, period):
        self.name = name
        self.period = period
        self.waves = {}


class ScanChain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = 0
        self.cells = []
        self.clocks = []


class Stil:
    """The file's blocks, parsed."""

    def __init__(self, path):
        self.path = path
        self.signals = []
        self.index = {}
        self.direction = []
        self.groups = {}
        self.chains = []
        self.timings = {}
        self.tables = {}
        self.block_names = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execs = []
        self.pattern_order = []
        self.inputs = []
        self.outputs = []

    def members(self, ref, where):
        if ref in self.groups:
            return self.groups[ref]
        if ref in self.index:
            return [self.index[ref]]
        if ref.startswith("'") or "+" in ref or "-" in ref:
            return self.expression(ref.strip("'"), where)
        raise StilError(f"{where}: '{ref}' is neither a signal nor a signal group")

    def expression(self, text, where):
        names = re.findall(r'"[^"]*"|[A-Za-z_][A-Za-z0-9_\[\]\.]*|[+\-()]', text)
        if "".join(names).replace('"', "") != re.sub(r'[\s"]', "", text):
            raise StilError(f"{where}: signal expression '{text}' is not understood")
        result = []
        operator = "+"
        for item in names:
            if item in ("+", "-"):
                operator = item
                continue
            if item in ("(", ")"):
                raise StilError(f"{where}: parentheses in signal expression '{text}' are not taken")
            name = item.strip('"')
            members = []
            if name in self.groups:
                members = self.groups[name]
            else:
                for part in expand_bus(name):
                    if part not in self.index:
                        raise StilError(f"{where}: '{part}' in '{text}' is not a signal")
                    members.append(self.index[part])
            if operator == "+":
                result.extend(members)
            else:
                removed = set(members)
                result = [member for member in result if member not in removed]
        if len(set(result)) != len(result):
            raise StilError(f"{where}: signal expression '{text}' names a signal twice")
        return result


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.position = 0
        self.stil = Stil(path)

    # Token access
    def line(self, token=None):
        if token is None:
            token = self.tokens[min(self.position, len(self.tokens) - 1)] if self.tokens else None
        if token is None:
            return f"{self.path}:1"
        return f"{self.path}:{bisect.bisect_right(self.newlines, token.start) + 1}"

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise StilError(f"{self.path}: the file ends inside a block")
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token.text != text:
            raise StilError(f"{self.line(token)}: expected '{text}', found '{token.text}'")
        return token

    def name(self):
        token = self.take()
        if token.kind not in ("string", "word"):
            raise StilError(f"{self.line(token)}: expected a name, found '{token.text}'")
        return token.name

    def at(self, text):
        token = self.peek()
        return token is not None and token.text == text

    def skip_block(self):
        self.expect("{")
        depth = 1
        while depth:
            token = self.take()
            if token.text == "{":
                depth += 1
            elif token.text == "}":
                depth -= 1

    def optional_name(self):
        token = self.peek()
        if token is not None and token.kind in ("string", "word") and not self.at("{"):
            return self.name()
        return ""

    # File
    def parse(self):
        token = self.take()
        if token.text != "STIL":
            raise StilError(f"{self.line(token)}: the file does not begin with 'STIL'")
        version = self.take()
        if version.text not in ("1.0",):
            raise StilError(f"{self.line(version)}: STIL version {version.text} is not taken")
        if self.at("{"):
            raise StilError(f"{self.line()}: STIL extensions are not taken")
        self.expect(";")
        handlers = {
            "Header": self.header,
            "Signals": self.signals,
            "SignalGroups": self.signal_groups,
            "ScanStructures": self.scan_structures,
            "Timing": self.timing,
            "Procedures": lambda: self.definitions(self.stil.procedures, "Procedures"),
            "MacroDefs": lambda: self.definitions(self.stil.macros, "MacroDefs"),
            "PatternBurst": self.pattern_burst,
            "PatternExec": self.pattern_exec,
            "Pattern": self.pattern,
        }
        while self.peek() is not None:
            token = self.take()
            handler = handlers.get(token.text)
            if handler is None:
                raise StilError(f"{self.line(token)}: block '{token.text}' is not understood")
            handler()
        return self.finish()

    def header(self):
        self.skip_block()

    def signals(self):
        stil = self.stil
        self.expect("{")
        while not self.at("}"):
            token = self.peek()
            names = expand_bus(self.name())
            kind = self.take()
            if kind.text not in ("In", "Out"):
                raise StilError(f"{self.line(kind)}: signal type '{kind.text}' is not taken (In and Out are)")
            if self.at("{"):
                self.take()
                while not self.at("}"):
                    word = self.take()
                    if word.text not in ("ScanIn", "ScanOut"):
                        raise StilError(f"{self.line(word)}: signal attribute '{word.text}' is not understood")
                    if self.peek().kind == "word" and not self.at(";"):
                        self.take()
                    self.expect(";")
                self.take()
            else:
                self.expect(";")
            for name in names:
                if name in stil.index:
                    raise StilError(f"{self.line(token)}: signal '{name}' is declared twice")
                stil.index[name] = len(stil.signals)
                stil.signals.append(name)
                stil.direction.append(kind.text)
        self.take()

    def single_block(self, kind):
        name = self.optional_name()
        if kind in self.stil.block_names:
            raise StilError(f"{self.line()}: a second {kind} block is not taken")
        self.stil.block_names[kind] = name
        self.expect("{")

    def signal_groups(self):
        self.single_block("SignalGroups")
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            self.expect("=")
            value = self.take()
            if value.kind not in ("expr", "string", "word"):
                raise StilError(f"{self.line(value)}: signal group '{name}' has no expression")
            members = self.stil.expression(value.name, self.line(value))
            if self.at("{"):
                self.take()
                while not self.at("}"):
                    word = self.take()
                    if word.text not in ("ScanIn", "ScanOut"):
                        raise StilError(f"{self.line(word)}: group attribute '{word.text}' is not understood")
                    if self.peek().kind == "word" and not self.at(";"):
                        self.take()
                    self.expect(";")
                self.take()
                if self.at(";"):
                    self.take()
            else:
                self.expect(";")
            if name in self.stil.groups or name in self.stil.index:
                raise StilError(f"{self.line(token)}: '{name}' is defined twice")
            self.stil.groups[name] = members
        self.take()

    def scan_structures(self):
        self.single_block("ScanStructures")
        while not self.at("}"):
            word = self.take()
            if word.text != "ScanChain":
                raise StilError(f"{self.line(word)}: '{word.text}' in ScanStructures is not understood")
            chain = ScanChain(self.name())
            self.expect("{")
            while not self.at("}"):
                key = self.take()
                if key.text == "ScanLength":
                    chain.length = int(self.take().text)
                    self.expect(";")
                elif key.text in ("ScanIn", "ScanOut"):
                    signal = self.name()
                    if signal not in self.stil.index:
                        raise StilError(f"{self.line(key)}: {key.text} '{signal}' is not a signal")
                    setattr(chain, "scan_in" if key.text == "ScanIn" else "scan_out", signal)
                    self.expect(";")
                elif key.text == "ScanInversion":
                    chain.inversion = int(self.take().text)
                    if chain.inversion != 0:
                        raise StilError(f"{self.line(key)}: chain '{chain.name}' inverts, which is not taken")
                    self.expect(";")
                elif key.text == "ScanCells":
                    while not self.at(";"):
                        cell = self.take()
                        if cell.kind not in ("string", "word"):
                            raise StilError(f"{self.line(cell)}: scan cell '{cell.text}' is not understood "
                                            "(inversions are not taken)")
                        chain.cells.append(cell.name)
                    self.take()
                elif key.text == "ScanMasterClock":
                    while not self.at(";"):
                        clock = self.name()
                        if clock not in self.stil.index:
                            raise StilError(f"{self.line(key)}: clock '{clock}' is not a signal")
                        chain.clocks.append(clock)
                    self.take()
                else:
                    raise StilError(f"{self.line(key)}: '{key.text}' in ScanChain is not understood")
            self.take()
            if chain.length is None or chain.scan_in is None or chain.scan_out is None or not chain.clocks:
                raise StilError(f"{self.line(word)}: chain '{chain.name}' lacks its length, ports or clock")
            if len(chain.cells) != chain.length:
                raise StilError(f"{self.line(word)}: chain '{chain.name}' lists {len(chain.cells)} cells "
                                f"against a ScanLength of {chain.length}")
            self.stil.chains.append(chain)
        self.take()

    def timing(self):
        block = self.optional_name()
        if block in self.stil.timings:
            raise StilError(f"{self.line()}: Timing block '{block}' is defined twice")
        self.stil.timings[block] = {}
        self.expect("{")
        while not self.at("}"):
            word = self.take()
            if word.text != "WaveformTable":
                raise StilError(f"{self.line(word)}: '{word.text}' in Timing is not understood")
            name = self.name()
            if name in self.stil.timings[block]:
                raise StilError(f"{self.line(word)}: waveform table '{name}' is defined twice")
            self.expect("{")
            period = None
            waves = {}
            while not self.at("}"):
                key = self.take()
                if key.text == "Period":
                    value = self.take()
                    if value.kind != "expr":
                        raise StilError(f"{self.line(value)}: Period needs a quoted time")
                    period = time_ps(value.name, self.line(value))
                    self.expect(";")
                elif key.text == "Waveforms":
                    self.waveforms(name, waves)
                else:
                    raise StilError(f"{self.line(key)}: '{key.text}' in WaveformTable is not understood")
            self.take()
            if period is None or period <= 0:
                raise StilError(f"{self.line(word)}: waveform table '{name}' has no period")
            table = WaveformTable(name, period)
            for (signal, character), events in waves.items():
                where = f"{self.line(word)}: table '{name}', {self.stil.signals[signal]} '{character}'"
                table.waves[(signal, character)] = self.waveform(signal, events, period, where)
            self.stil.timings[block][name] = table
        self.take()

    def waveforms(self, table, waves):
        self.expect("{")
        while not self.at("}"):
            token = self.take()
            if token.kind not in ("string", "word", "expr"):
                raise StilError(f"{self.line(token)}: expected a signal in Waveforms, found '{token.text}'")
            members = self.stil.members(token.name if token.kind != "expr" else token.text, self.line(token))
            self.expect("{")
            while not self.at("}"):
                characters = self.take()
                if characters.kind != "word" or not re.fullmatch(r"[A-Za-z0-9]+", characters.text):
                    raise StilError(f"{self.line(characters)}: '{characters.text}' is not a list of "
                                    "waveform characters")
                chars = characters.text
                events = [[] for _ in chars]
                self.expect("{")
                while not self.at("}"):
                    when = self.take()
                    if when.kind != "expr":
                        raise StilError(f"{self.line(when)}: expected an event time, found '{when.text}'")
                    at = time_ps(when.name, self.line(when))
                    alternatives = [self.take().text]
                    while self.at("/"):
                        self.take()
                        alternatives.append(self.take().text)
                    self.expect(";")
                    if len(alternatives) == 1:
                        alternatives = alternatives * len(chars)
                    if len(alternatives) != len(chars):
                        raise StilError(f"{self.line(when)}: {len(alternatives)} events for the "
                                        f"{len(chars)} characters '{chars}'")
                    for position, event in enumerate(alternatives):
                        events[position].append((at, event))
                self.take()
                for position, character in enumerate(chars):
                    for member in members:
                        key = (member, character)
                        if key in waves and waves[key] != events[position]:
                            raise StilError(f"{self.line(characters)}: table '{table}' defines "
                                            f"'{character}' of {self.stil.signals[member]} twice")
                        waves[key] = events[position]
            self.take()
        self.take()

    def waveform(self, signal, events, period, where):
        direction = self.stil.direction[signal]
        drives = []
        strobes = []
        last = -1
        for at, event in events:
            if at < 0 or at >= period:
                raise StilError(f"{where}: event at {at} ps lies outside the {period} ps period")
            if at < last:
                raise StilError(f"{where}: events are not in time order")
            last = at
            if direction == "In":
                if event not in DRIVE_EVENTS:
                    raise StilError(f"{where}: event '{event}' on an input is not understood")
                if DRIVE_EVENTS[event] is not None:
                    drives.append((at, DRIVE_EVENTS[event]))
            else:
                if event not in COMPARE_EVENTS:
                    raise StilError(f"{where}: event '{event}' on an output is not understood")
                if COMPARE_EVENTS[event] is not None:
                    strobes.append((at, COMPARE_EVENTS[event]))
        return Waveform(tuple(drives), tuple(strobes))

    def definitions(self, store, kind):
        self.single_block(kind)
        while not self.at("}"):
            token = self.peek()
            name = self.name()
            if name in store:
                raise StilError(f"{self.line(token)}: {kind} '{name}' is defined twice")
            self.expect("{")
            store[name] = self.statements()
        self.take()

    def pattern_burst(self):
        name = self.name()
        self.expect("{")
        patterns = []
        while not self.at("}"):
            word = self.take()
            if word.text in ("SignalGroups", "ScanStructures", "Procedures", "MacroDefs"):
                domain = self.name()
                if self.stil.block_names.get(word.text) != domain:
                    raise StilError(f"{self.line(word)}: the burst names {word.text} '{domain}', "
                                    "which is not the file's block")
                self.expect(";")
                continue
            if word.text != "PatList":
                raise StilError(f"{self.line(word)}: '{word.text}' in PatternBurst is not understood")
            self.expect("{")
            while not self.at("}"):
                patterns.append(self.name())
                if self.at("{"):
                    raise StilError(f"{self.line()}: PatList options are not taken")
                self.expect(";")
            self.take()
        self.take()
        self.stil.bursts[name] = patterns

    def pattern_exec(self):
        self.optional_name()
        self.expect("{")
        entry = {}
        while not self.at("}"):
            word = self.take()
            if word.text not in ("Timing", "PatternBurst"):
                raise StilError(f"{self.line(word)}: '{word.text}' in PatternExec is not understood")
            entry[word.text] = self.optional_name()
            self.expect(";")
        self.take()
        if "PatternBurst" not in entry:
            raise StilError(f"{self.line()}: PatternExec names no PatternBurst")
        self.stil.execs.append(entry)

    def pattern(self):
        token = self.peek()
        name = self.name()
        if name in self.stil.patterns:
            raise StilError(f"{self.line(token)}: pattern '{name}' is defined twice")
        self.expect("{")
        self.stil.patterns[name] = self.statements()

    # Statements of procedures, macros and patterns
    def statements(self):
        body = []
        label = None
        while True:
            token = self.take()
            where = self.line(token)
            if token.text == "}":
                if label is not None:
                    raise StilError(f"{where}: label '{label}' stands before no statement")
                return body
            following = self.peek()
            if token.kind in ("string", "word") and following is not None and following.text == ":":
                self.take()
                if label is not None:
                    raise StilError(f"{where}: two labels on one statement")
                label = token.name
                continue
            word = token.text
            if word in ("W", "WaveformTable"):
                statement = Statement("W", where, name=self.name())
                self.expect(";")
            elif word in ("V", "Vector", "C", "Condition", "F", "Fixed"):
                statement = Statement(word[0], where, assigns=self.assigns())
            elif word in ("Call", "Macro"):
                name = self.name()
                assigns = []
                if self.at("{"):
                    assigns = self.assigns()
                else:
                    self.expect(";")
                statement = Statement(word, where, name=name, assigns=assigns)
            elif word == "Shift":
                self.expect("{")
                statement = Statement("Shift", where, body=self.statements())
            elif word == "Loop":
                count = self.take()
                if not count.text.isdigit():
                    raise StilError(f"{where}: Loop count '{count.text}' is not a number")
                self.expect("{")
                statement = Statement("Loop", where, body=self.statements(), count=int(count.text))
            else:
                raise StilError(f"{where}: statement '{word}' is not understood")
            statement.label = label
            label = None
            body.append(statement)

    def assigns(self):
        self.expect("{")
        result = []
        while True:
            token = self.take()
            if token.text == "}":
                return result
            where = self.line(token)
            if token.kind not in ("string", "word", "expr"):
                raise StilError(f"{where}: expected a signal, found '{token.text}'")
            ref = token.name if token.kind != "expr" else token.text
            self.expect("=")
            pieces = []
            repeat = None
            while not self.at(";"):
                piece = self.take()
                if piece.kind != "word":
                    raise StilError(f"{self.line(piece)}: '{piece.text}' in the data of '{ref}' is not understood")
                text = piece.text
                match = REPEAT.match(text)
                if match:
                    repeat = int(match.group(1))
                    continue
                if "\\" in text or not re.fullmatch(r"[A-Za-z0-9#%]+", text):
                    raise StilError(f"{self.line(piece)}: data '{text}' of '{ref}' is not understood")
                if repeat is not None:
                    text = text * repeat
                    repeat = None
                pieces.append(text)
            self.take()
            if repeat is not None:
                raise StilError(f"{where}: a repeat in the data of '{ref}' has nothing to repeat")
            data = "".join(pieces)
            if "%" in data:
                raise StilError(f"{where}: '%' parameters are not taken")
            result.append(Assign(ref, None, data, where))

    # Names and the burst
    def finish(self):
        stil = self.stil
        stil.inputs = [index for index, kind in enumerate(stil.direction) if kind == "In"]
        stil.outputs = [index for index, kind in enumerate(stil.direction) if kind == "Out"]
        if len(stil.execs) > 1:
            raise StilError(f"{stil.path}: more than one PatternExec")
        timing = stil.execs[0].get("Timing") if stil.execs else None
        if timing is None and len(stil.timings) == 1:
            timing = next(iter(stil.timings))
        if timing is None:
            timing = ""
        if timing not in stil.timings:
            raise StilError(f"{stil.path}: no Timing block '{timing}' to run the patterns with")
        stil.tables = stil.timings[timing]
        for body in list(stil.procedures.values()) + list(stil.macros.values()) + list(stil.patterns.values()):
            self.resolve(body)
        if stil.execs:
            entry = stil.execs[0]
            burst = entry["PatternBurst"]
            if burst not in stil.bursts:
                raise StilError(f"{stil.path}: PatternExec names burst '{burst}', which is not defined")
            order = stil.bursts[burst]
        elif len(stil.bursts) == 1:
            order = next(iter(stil.bursts.values()))
        else:
            order = list(stil.patterns)
        for name in order:
            if name not in stil.patterns:
                raise StilError(f"{stil.path}: the burst names pattern '{name}', which is not defined")
        if not order:
            raise StilError(f"{stil.path}: no pattern to run")
        stil.pattern_order = order
        return stil

    def resolve(self, body):
        for statement in body:
            if statement.assigns:
                for assign in statement.assigns:
                    if statement.kind in ("Call", "Macro"):
                        assign.members = None
                    else:
                        assign.members = self.stil.members(assign.ref, assign.line)
                        if len(assign.data) != len(assign.members):
                            raise StilError(f"{assign.line}: '{assign.ref}' has {len(assign.members)} signals "
                                            f"and {len(assign.data)} characters of data")
            if statement.kind == "W" and statement.name not in self.stil.tables:
                raise StilError(f"{statement.line}: waveform table '{statement.name}' is not defined")
            if statement.kind == "Call" and statement.name not in self.stil.procedures:
                raise StilError(f"{statement.line}: procedure '{statement.name}' is not defined")
            if statement.kind == "Macro" and statement.name not in self.stil.macros:
                raise StilError(f"{statement.line}: macro '{statement.name}' is not defined")
            if statement.body is not None:
                self.resolve(statement.body)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise StilError(f"cannot read {path}: {error.strerror}")
    return Parser(text, path).parse()


# Expansion
SCAN_PROCEDURE = "load_unload"


class Frame(dict):
    """The data passed to one call, by signal or group name."""

    def __init__(self):
        super().__init__()
        self.plans = {}


class Parameter:
    __slots__ = ("name", "data", "position", "signals")

    def __init__(self, name, data):
        self.name = name
        self.data = data
        self.position = 0
        self.signals = set()


class Expander:
    """Runs the pattern statements and hands every vector, as a tester cycle, to a sink.

    Procedures take none of the caller's signal states or waveform table, and the caller's
    come back after the call; macros run in the caller's context. Every input needs a
    waveform character in every cycle.
    """

    def __init__(self, stil, sink, selected=None):
        self.stil = stil
        self.sink = sink
        count = len(stil.signals)
        self.wfcs = [None] * count
        self.table = None
        self.fixed = {}
        self.unset = len(stil.inputs)
        self.dirty = set()
        self.refresh = True
        self.valid = set()
        self.emit = True
        self.compare = True
        self.call = -1
        self.pattern = -1
        self.in_scan = False
        self.in_shift = False
        self.procedure = None
        self.labels = {}
        self.calls = self.scan_calls()
        self.patterns = max(len(self.calls) - 1, 0)
        self.selected = set(range(self.patterns)) if selected is None else set(selected)
        self.checked_calls = {}
        self.cycles = 0

    def scan_calls(self):
        stil = self.stil
        if SCAN_PROCEDURE not in stil.procedures:
            raise StilError(f"{stil.path}: no '{SCAN_PROCEDURE}' procedure")
        if not self.has_shift(stil.procedures[SCAN_PROCEDURE]):
            raise StilError(f"{stil.path}: procedure '{SCAN_PROCEDURE}' has no Shift block")
        calls = []
        for name in stil.pattern_order:
            for statement in stil.patterns[name]:
                if statement.kind == "Call" and statement.name == SCAN_PROCEDURE:
                    calls.append(statement)
                    continue
                if self.nested_scan_call(statement):
                    raise StilError(f"{statement.line}: '{SCAN_PROCEDURE}' is called below the pattern's "
                                    "own level, which is not taken")
        for name, body in list(stil.procedures.items()) + list(stil.macros.items()):
            if any(self.nested_scan_call(statement, True) for statement in body):
                raise StilError(f"{stil.path}: '{name}' calls '{SCAN_PROCEDURE}', which is not taken")
        if len(calls) < 2:
            raise StilError(f"{stil.path}: {len(calls)} calls of '{SCAN_PROCEDURE}', so no complete pattern")
        for index, statement in enumerate(calls):
            if statement.label is not None:
                self.labels[statement.label] = index
        return calls

    def has_shift(self, body):
        return any(statement.kind == "Shift" or (statement.body and self.has_shift(statement.body))
                   for statement in body)

    def nested_scan_call(self, statement, top=False):
        if statement.kind == "Call" and statement.name == SCAN_PROCEDURE:
            return top
        if statement.kind == "Macro":
            return any(self.nested_scan_call(inner, True) for inner in self.stil.macros[statement.name])
        if statement.body:
            return any(self.nested_scan_call(inner, True) for inner in statement.body)
        return False

    # Pattern level
    def run(self):
        stil = self.stil
        call = -1
        for name in stil.pattern_order:
            self.wfcs = [None] * len(stil.signals)
            self.unset = len(stil.inputs)
            self.fixed = {}
            self.table = None
            self.refresh = True
            for statement in stil.patterns[name]:
                if statement.kind == "Call" and statement.name == SCAN_PROCEDURE:
                    call += 1
                    self.call = call
                    active = call in self.selected or call - 1 in self.selected
                    self.set_emit(active)
                    self.compare = call - 1 in self.selected
                    self.pattern = call - 1
                    self.in_scan = True
                    if self.emit:
                        self.sink.begin_call(self, call)
                        self.execute([statement], Frame())
                        self.sink.end_call(self, call)
                    else:
                        self.check_call(statement)
                    self.in_scan = False
                    continue
                if call < 0:
                    self.set_emit(True)
                    self.pattern = -1
                else:
                    self.set_emit(call in self.selected or (call == self.patterns and call - 1 in self.selected))
                    self.pattern = call
                self.compare = True
                if self.emit or statement.kind not in ("Call", "Macro"):
                    self.execute([statement], Frame())
                elif statement.kind in ("Call", "Macro"):
                    self.check_call(statement)
        return self

    def set_emit(self, emit):
        if emit and not self.emit:
            self.refresh = True
        self.emit = emit

    def check_call(self, statement):
        """Checks a call that is not simulated: its data against a call of the same shape."""
        shape = (statement.kind, statement.name, tuple((assign.ref, len(assign.data)) for assign in statement.assigns))
        allowed = self.checked_calls.get(shape)
        if allowed is None:
            saved = self.emit
            self.emit = False
            parameters = self.parameters(statement)
            self.call_body(statement, parameters)
            self.emit = saved
            allowed = {}
            for parameter in parameters.values():
                allowed[parameter.name] = self.allowed_characters(parameter)
            self.checked_calls[shape] = allowed
            return
        for assign in statement.assigns:
            extra = set(assign.data) - allowed[assign.ref]
            if extra:
                raise StilError(f"{assign.line}: characters '{''.join(sorted(extra))}' of '{assign.ref}' "
                                "have no waveform where the procedure applies them")

    def allowed_characters(self, parameter):
        allowed = None
        for table, signal in parameter.signals:
            characters = {character for (wave_signal, character) in self.stil.tables[table].waves
                          if wave_signal == signal}
            allowed = characters if allowed is None else allowed & characters
        return allowed or set()

    # Statements
    def execute(self, body, parameters):
        for statement in body:
            kind = statement.kind
            if kind == "V":
                self.apply(statement.assigns, parameters, statement.line)
                self.vector(statement.line)
            elif kind in ("C", "F"):
                self.apply(statement.assigns, parameters, statement.line, fix=kind == "F")
            elif kind == "W":
                if statement.name != self.table:
                    self.table = statement.name
                    self.refresh = True
            elif kind in ("Call", "Macro"):
                self.call_body(statement, self.parameters(statement))
            elif kind == "Shift":
                self.shift(statement, parameters)
            elif kind == "Loop":
                for _ in range(statement.count):
                    self.execute(statement.body, parameters)

    def parameters(self, statement):
        parameters = Frame()
        for assign in statement.assigns:
            if assign.ref in parameters:
                raise StilError(f"{assign.line}: '{assign.ref}' is passed twice")
            if assign.ref not in self.stil.index and assign.ref not in self.stil.groups:
                raise StilError(f"{assign.line}: '{assign.ref}' is neither a signal nor a signal group")
            if "#" in assign.data:
                raise StilError(f"{assign.line}: '#' in the data passed to '{statement.name}'")
            parameters[assign.ref] = Parameter(assign.ref, assign.data)
        return parameters

    def call_body(self, statement, parameters):
        if statement.kind == "Macro":
            self.execute(self.stil.macros[statement.name], parameters)
        else:
            saved = (self.wfcs, self.table, self.fixed, self.unset, self.procedure)
            self.procedure = statement.name
            self.wfcs = [None] * len(self.stil.signals)
            self.table = None
            self.fixed = {}
            self.unset = len(self.stil.inputs)
            self.refresh = True
            self.execute(self.stil.procedures[statement.name], parameters)
            self.wfcs, self.table, self.fixed, self.unset, self.procedure = saved
            self.refresh = True
        for parameter in parameters.values():
            if parameter.position != len(parameter.data):
                raise StilError(f"{statement.line}: {len(parameter.data) - parameter.position} of the "
                                f"{len(parameter.data)} characters passed to '{statement.name}' for "
                                f"'{parameter.name}' are never applied")

    def apply(self, assigns, parameters, where, fix=False):
        stil = self.stil
        wfcs = self.wfcs
        dirty = self.dirty
        fixed = self.fixed
        for assign in assigns:
            data = assign.data
            if "#" in data:
                data = self.substitute(assign, parameters)
            for signal, character in zip(assign.members, data):
                if fixed and signal in fixed and fixed[signal] != character:
                    raise StilError(f"{assign.line}: '{stil.signals[signal]}' is fixed at "
                                    f"'{fixed[signal]}' and set to '{character}'")
                if fix:
                    fixed[signal] = character
                old = wfcs[signal]
                if old != character:
                    if old is None and stil.direction[signal] == "In":
                        self.unset -= 1
                    wfcs[signal] = character
                    dirty.add(signal)

    def substitute(self, assign, parameters):
        """The assignment's data with each '#' replaced by the next character passed for its signal."""
        plan = parameters.plans.get(assign)
        if plan is None:
            plan = []
            for position, character in enumerate(assign.data):
                if character != "#":
                    continue
                signal = assign.members[position]
                name = self.stil.signals[signal]
                parameter = parameters.get(name) or parameters.get(assign.ref)
                if parameter is None:
                    raise StilError(f"{assign.line}: no data passed for '#' of '{name}'")
                if self.table is not None:
                    parameter.signals.add((self.table, signal))
                plan.append((position, parameter))
            parameters.plans[assign] = plan
        characters = list(assign.data)
        for position, parameter in plan:
            if parameter.position >= len(parameter.data):
                raise StilError(f"{assign.line}: the data passed for '{parameter.name}' "
                                f"({len(parameter.data)} characters) is used up")
            characters[position] = parameter.data[parameter.position]
            parameter.position += 1
        return characters

    def vector(self, where):
        stil = self.stil
        if self.table is None:
            raise StilError(f"{where}: a vector before any W statement")
        if self.unset:
            missing = [stil.signals[index] for index in stil.inputs if self.wfcs[index] is None]
            names = ", ".join(missing[:5]) + (f" and {len(missing) - 5} more" if len(missing) > 5 else "")
            if self.procedure is not None:
                raise StilError(f"{where}: procedure '{self.procedure}' gives no waveform character to {names}; a "
                                "procedure does not take the caller's signal states (IEEE 1450), so it must set "
                                "every input itself")
            raise StilError(f"{where}: inputs without a waveform character: {names}")
        table = stil.tables[self.table]
        check = range(len(stil.signals)) if self.refresh else self.dirty
        for signal in check:
            character = self.wfcs[signal]
            if character is None:
                continue
            key = (self.table, signal, character)
            if key in self.valid:
                continue
            if (signal, character) not in table.waves:
                raise StilError(f"{where}: waveform character '{character}' of '{stil.signals[signal]}' is "
                                f"not defined in table '{self.table}'")
            self.valid.add(key)
        if self.emit:
            self.cycles += 1
            self.sink.cycle(self)
            self.refresh = False
            self.dirty.clear()
        else:
            self.dirty.clear()
            self.refresh = True

    def shift(self, statement, parameters):
        """Repeats the block until the data passed for its '#' is used up, which must happen to all at once."""
        saved = self.in_shift
        self.in_shift = True
        before = {name: parameter.position for name, parameter in parameters.items()}
        self.execute(statement.body, parameters)
        step = {name: parameter.position - before[name] for name, parameter in parameters.items()
                if parameter.position != before[name]}
        if not step:
            raise StilError(f"{statement.line}: a Shift block that uses no '#' data")
        cycles = {}
        for name, size in step.items():
            total = len(parameters[name].data) - before[name]
            cycles[name] = total / size
        counts = collections.Counter(cycles.values())
        if len(counts) > 1:
            common = counts.most_common(1)[0][0]
            odd = [f"'{name}' {len(parameters[name].data)} characters" for name in sorted(cycles)
                   if cycles[name] != common]
            raise StilError(f"{statement.line}: the strings passed to this Shift disagree in length: "
                            f"{', '.join(odd[:4])}{' and more' if len(odd) > 4 else ''}, where "
                            f"{counts[common]} others give {common:g} shift cycles")
        count = next(iter(counts))
        if count != int(count):
            raise StilError(f"{statement.line}: the data passed to this Shift ends within a cycle")
        for _ in range(int(count) - 1):
            self.execute(statement.body, parameters)
        self.in_shift = saved


# Drive changes and strobes of each cycle
class Timeline:
    """Turns expanded cycles into the times at which inputs change and outputs are strobed."""

    def __init__(self, stil):
        self.stil = stil
        self.drive = [None] * len(stil.signals)
        self.current = [None] * len(stil.signals)
        self.dynamic = set()
        self.comparing = {}
        self.time = 0

    def events(self, expander):
        stil = self.stil
        table = stil.tables[expander.table]
        touched = range(len(stil.signals)) if expander.refresh else expander.dirty
        drives = []
        for signal in touched:
            wave = table.waves.get((signal, expander.wfcs[signal]))
            if stil.direction[signal] == "In":
                self.current[signal] = wave
                if wave.dynamic:
                    self.dynamic.add(signal)
                else:
                    self.dynamic.discard(signal)
                    self.changes(signal, wave, drives)
            elif wave is not None and wave.strobes:
                self.comparing[signal] = wave.strobes
            else:
                self.comparing.pop(signal, None)
        for signal in self.dynamic:
            self.changes(signal, self.current[signal], drives)
        strobes = [(at, signal, value) for signal, items in self.comparing.items() for at, value in items]
        start = self.time
        self.time += table.period
        return start, table.period, drives, strobes

    def changes(self, signal, wave, drives):
        value = self.drive[signal]
        for at, new in wave.drives:
            if new != value:
                drives.append((at, signal, new))
                value = new
        self.drive[signal] = value


# Cycle file for the bench
class CycleWriter:
    def __init__(self, stil, handle):
        self.stil = stil
        self.handle = handle
        self.timeline = Timeline(stil)
        self.compares = 0
        self.cycles = 0
        self.lines = []

    def begin_call(self, expander, call):
        pass

    def end_call(self, expander, call):
        pass

    def cycle(self, expander):
        start, period, drives, strobes = self.timeline.events(expander)
        if not expander.compare:
            strobes = []
        tag = expander.pattern if strobes else -1
        items = sorted([(at, 0, signal, value) for at, signal, value in strobes]
                       + [(at, 1, signal, value) for at, signal, value in drives])
        lines = self.lines
        lines.append(f"c {period} {len(drives)} {len(strobes)} {tag}\n")
        position = self.stil.position
        for at, kind, signal, value in items:
            lines.append(f"{'sd'[kind]} {at} {position[signal]} {value}\n")
        self.compares += len(strobes)
        self.cycles += 1
        if len(lines) > 100000:
            self.flush()

    def flush(self):
        self.handle.writelines(self.lines)
        self.lines = []


def select(expander, chain_test, first, last, numbers, labels):
    """Pattern numbers (load_unload calls' order) from the options; none given means all."""
    count = expander.patterns
    chosen = set()
    if chain_test:
        chosen.add(0)
    if first:
        chosen.update(range(1, min(first + 1, count)))
    if last:
        chosen.update(range(max(count - last, 0), count))
    for item in numbers or []:
        for part in item.split(","):
            if not part:
                continue
            low, _, high = part.partition("-")
            try:
                low = int(low)
                high = int(high) if high else low
            except ValueError:
                raise StilError(f"pattern list '{item}' is not understood")
            if low < 0 or high >= count or low > high:
                raise StilError(f"patterns {part} lie outside 0 to {count - 1}")
            chosen.update(range(low, high + 1))
    for item in labels or []:
        for label in item.split(","):
            if label not in expander.labels:
                raise StilError(f"no pattern is labelled '{label}'")
            number = expander.labels[label]
            if number >= count:
                raise StilError(f"label '{label}' is on the final unload, which is no pattern")
            chosen.add(number)
    if not (chain_test or first or last or numbers or labels):
        chosen = set(range(count))
    return sorted(chosen)


class NullSink:
    def begin_call(self, expander, call):
        pass

    def end_call(self, expander, call):
        pass

    def cycle(self, expander):
        pass


def write_cycles(stil, path, selected):
    inputs = stil.inputs
    outputs = stil.outputs
    stil.position = {}
    for position, signal in enumerate(inputs):
        stil.position[signal] = position
    for position, signal in enumerate(outputs):
        stil.position[signal] = position
    with open(path, "w") as handle:
        writer = CycleWriter(stil, handle)
        expander = Expander(stil, writer, selected)
        handle.write(f"# cycles of {stil.path}\n")
        handle.write(f"inputs {len(inputs)}\n")
        handle.writelines(f"i {stil.signals[signal]}\n" for signal in inputs)
        handle.write(f"outputs {len(outputs)}\n")
        handle.writelines(f"o {stil.signals[signal]}\n" for signal in outputs)
        handle.write(f"patterns {len(expander.selected)}\n")
        expander.run()
        writer.flush()
        handle.write("end\n")
    return expander, writer


def check_chains(stil, path):
    """The file's ScanStructures against the design's chain file, cell by cell."""
    chains = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain" and len(words) == 5:
                    current = (words[2], words[3], int(words[4]), [])
                    chains[words[2]] = current
                elif words[0] == "flop" and current is not None:
                    current[3].append(words[1].replace("\\", ""))
                elif words[0] == "end":
                    current = None
                elif words[0] != "lockup":
                    raise StilError(f"{path}: '{line.strip()}' is not understood")
    except OSError as error:
        raise StilError(f"cannot read {path}: {error.strerror}")
    problems = []
    if len(chains) != len(stil.chains):
        problems.append(f"{len(stil.chains)} chains against {len(chains)} in {path}")
    for chain in stil.chains:
        entry = chains.get(chain.scan_in)
        if entry is None:
            problems.append(f"chain '{chain.name}' starts at {chain.scan_in}, where no chain of {path} starts")
            continue
        scan_in, scan_out, flops, cells = entry
        if (chain.scan_out, chain.length) != (scan_out, flops):
            problems.append(f"chain '{chain.name}' ends at {chain.scan_out} after {chain.length} cells, the chain "
                            f"file's at {scan_out} after {flops}")
        names = [cell.replace("\\", "") for cell in chain.cells]
        differ = [index for index, (left, right) in enumerate(zip(names, cells)) if left != right]
        if differ:
            problems.append(f"chain '{chain.name}': ScanCells differ from the chain file at {len(differ)} positions, "
                            f"first at cell {differ[0]} ({names[differ[0]]} against {cells[differ[0]]})")
    if problems:
        raise StilError(f"{stil.path}: " + "; ".join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--out", help="cycle file for the serial bench")
    parser.add_argument("--chain-test", action="store_true", help="the first pattern, the chain test")
    parser.add_argument("--first", type=int, default=0, help="the first N patterns after the chain test")
    parser.add_argument("--last", type=int, default=0, help="the last N patterns")
    parser.add_argument("--patterns", action="append", help="pattern numbers in load_unload order, as 3,5,7-9")
    parser.add_argument("--labels", action="append", help="patterns by their labels in the file")
    parser.add_argument("--chains", help="the design's chain file, which the scan structures must match")
    args = parser.parse_args()

    try:
        stil = read(args.stil)
        if args.chains:
            check_chains(stil, args.chains)
        probe = Expander(stil, NullSink(), [])
        selected = select(probe, args.chain_test, args.first, args.last, args.patterns, args.labels)
        if args.out:
            expander, writer = write_cycles(stil, args.out, selected)
            cycles, compares = writer.cycles, writer.compares
        else:
            expander = Expander(stil, NullSink(), selected).run()
            cycles, compares = expander.cycles, 0
    except StilError as error:
        sys.exit(f"stil_reader: {error}")

    longest = max((chain.length for chain in stil.chains), default=0)
    shown = ",".join(str(number) for number in selected[:8]) + ("..." if len(selected) > 8 else "")
    print(f"stil_reader: {args.stil}: {len(stil.inputs)} inputs, {len(stil.outputs)} outputs, "
          f"{len(stil.chains)} chains (longest {longest}), {len(stil.tables)} waveform tables, "
          f"{expander.patterns} patterns")
    print(f"stil_reader: {len(selected)} patterns selected ({shown}), {cycles} cycles, {compares} compares")


if __name__ == "__main__":
    main()
