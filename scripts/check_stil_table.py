#!/usr/bin/env python3
"""Check that a STIL pattern file and the plain pattern table hold the same patterns, cell by cell."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "patterns"))
import stil_reader  # noqa: E402

REPORTED = 10
KINDS = ("chain", "single", "reset", "multi")


class Problems:
    def __init__(self):
        self.count = 0
        self.shown = []

    def add(self, message):
        self.count += 1
        if len(self.shown) < REPORTED:
            self.shown.append(message)


def plain(name):
    return name.replace("\\", "")


# Table and chain file
def read_table(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        sys.exit(f"check_stil_table: cannot read {path}: {error.strerror}")

    def bad(number, message):
        sys.exit(f"check_stil_table: {path}: line {number + 1} of the records: {message}")

    table = {"chains": [], "patterns": [], "setup": []}
    if not lines or lines[0] != ["table", "1"]:
        bad(0, "not a version 1 pattern table")
    index = 1
    header = {}
    while index < len(lines) and lines[index][0] in ("product", "chains"):
        if len(lines[index]) != 2:
            bad(index, f"'{' '.join(lines[index])}' is not understood")
        header[lines[index][0]] = lines[index][1]
        index += 1
    if "chains" not in header:
        bad(index, "no chain count")
    table["product"] = header.get("product")
    chains = int(header["chains"])
    for number in range(chains):
        words = lines[index] if index < len(lines) else []
        if len(words) != 5 or words[0] != "chain" or words[1] != str(number):
            bad(index, f"expected the line of chain {number}")
        table["chains"].append({"flops": int(words[2]), "scan_in": words[3], "scan_out": words[4]})
        index += 1
    if index < len(lines) and lines[index][0] == "setup":
        words = lines[index]
        if len(words) < 3 or words[1] != "reset":
            bad(index, f"'{' '.join(words)}' is not a setup line")
        table["setup"] = sorted(words[2:])
        index += 1
    while index < len(lines) and lines[index][0] == "pattern":
        words = lines[index]
        if len(words) != 3 or words[2] not in KINDS:
            bad(index, f"'{' '.join(words)}' is not a pattern line")
        number = int(words[1])
        if number != len(table["patterns"]):
            bad(index, f"pattern {number} follows pattern {len(table['patterns']) - 1}")
        pattern = {"kind": words[2], "load": [None] * chains, "expect": [None] * chains, "event": None}
        index += 1
        for part in ("load", "event", "expect"):
            if part == "event":
                if index < len(lines) and lines[index][0] in ("capture", "reset"):
                    words = lines[index]
                    if len(words) != 2:
                        bad(index, f"'{' '.join(words)}' is not an event")
                    pattern["event"] = (words[0], int(words[1]) if words[0] == "capture" else words[1])
                    index += 1
                continue
            for chain in range(chains):
                words = lines[index] if index < len(lines) else []
                if len(words) != 3 or words[0] != part or words[1] != str(chain):
                    bad(index, f"expected '{part} {chain}' of pattern {number}")
                bits = words[2]
                allowed = "01" if part == "load" else "01X"
                if len(bits) != table["chains"][chain]["flops"] or set(bits) - set(allowed):
                    bad(index, f"'{part} {chain}' of pattern {number} is not {table['chains'][chain]['flops']} "
                        f"characters of {allowed}")
                pattern[part][chain] = bits
                index += 1
        table["patterns"].append(pattern)
    if index != len(lines) - 1 or lines[index] != ["end"]:
        bad(index, "expected a pattern or the end line")
    return table


def read_chains(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "chain":
                    current = int(words[1])
                    chains[current] = {"scan_in": words[2], "scan_out": words[3], "flops": int(words[4]),
                                       "cells": []}
                elif words[0] == "flop" and current is not None:
                    chains[current]["cells"].append(plain(words[1]))
                elif words[0] == "lockup" and current is not None:
                    continue
                elif words[0] == "end":
                    current = None
                else:
                    sys.exit(f"check_stil_table: {path}: '{line.strip()}' is not understood")
    except OSError as error:
        sys.exit(f"check_stil_table: cannot read {path}: {error.strerror}")
    for number, chain in chains.items():
        if len(chain["cells"]) != chain["flops"]:
            sys.exit(f"check_stil_table: {path}: chain {number} lists {len(chain['cells'])} flops "
                     f"against {chain['flops']}")
    return chains


# The STIL file followed through the chains
class Follower:
    """A sink for the expander that keeps every chain as a shift register of cell sources.

    A register position holds a cell number (that cell's captured value, before any shift of
    the call) or a value shifted in by this call. A strobe of a scan output therefore reads
    either a captured cell or scan-in data that has passed through the whole chain.
    """

    LOADED = {"0": -1, "1": -2, "x": -3}
    VALUES = {-1: "0", -2: "1", -3: "X"}

    def __init__(self, stil, problems):
        self.stil = stil
        self.problems = problems
        self.timeline = stil_reader.Timeline(stil)
        self.value = [None] * len(stil.signals)
        chains = stil.chains
        self.chain_in = {}
        self.chain_out = {}
        self.clock_chains = collections.defaultdict(list)
        for number, chain in enumerate(chains):
            scan_in = stil.index[chain.scan_in]
            scan_out = stil.index[chain.scan_out]
            if scan_in in self.chain_in or scan_out in self.chain_out:
                raise stil_reader.StilError(f"chain '{chain.name}' shares a scan port with another chain")
            self.chain_in[scan_in] = number
            self.chain_out[scan_out] = number
            for clock in chain.clocks:
                self.clock_chains[stil.index[clock]].append(number)
        self.clocks = set(self.clock_chains)
        self.data = set(self.chain_in)
        self.control = [signal for signal in stil.inputs if signal not in self.clocks and signal not in self.data]
        self.control_set = set(self.control)
        self.registers = []
        self.observed = []
        self.loads = []
        self.expects = []
        self.shifts = []
        self.call = -1
        self.first_edge = True
        self.snapshot = None
        self.since_edge = {}
        self.regions = []
        self.region = None
        self.setup_values = collections.defaultdict(set)
        self.setup_state = None

    def begin_call(self, expander, call):
        self.call = call
        self.registers = [collections.deque(range(chain.length), maxlen=chain.length) for chain in self.stil.chains]
        self.observed = [dict() for _ in self.stil.chains]
        self.shifts = [0] * len(self.stil.chains)
        self.first_edge = True

    def end_call(self, expander, call):
        loads = []
        for number, chain in enumerate(self.stil.chains):
            if self.shifts[number] < chain.length:
                self.problems.add(f"load_unload call {call}: chain '{chain.name}' gets {self.shifts[number]} "
                                  f"shift clocks for its {chain.length} cells")
            loads.append([self.VALUES.get(source, "?") for source in self.registers[number]])
        self.loads.append(loads)
        self.expects.append(self.observed)
        if self.first_edge:
            return
        self.snapshot = list(self.value)
        for signal, old in self.since_edge.items():
            self.snapshot[signal] = old
        self.region = {"pattern": call, "captures": [], "changed": set(self.since_edge), "edges": 0}
        self.regions.append(self.region)

    def cycle(self, expander):
        start, period, drives, strobes = self.timeline.events(expander)
        where = f"load_unload call {self.call}" if expander.in_scan else f"after load_unload call {self.call}"
        items = sorted([(at, 0, signal, value) for at, signal, value in strobes]
                       + [(at, 1, signal, value) for at, signal, value in drives])
        position = 0
        while position < len(items):
            end = position
            while end < len(items) and items[end][0] == items[position][0]:
                end += 1
            self.instant(items[position:end], expander, where, start)
            position = end

    def instant(self, group, expander, where, start):
        value = self.value
        edges = [signal for _, kind, signal, new in group
                 if kind == 1 and signal in self.clocks and new == "1" and value[signal] == "0"]
        for _, kind, signal, new in group:
            if kind == 1 and signal in self.clocks and new == "x":
                self.problems.add(f"{where}: clock '{self.stil.signals[signal]}' driven unknown")
        if edges:
            clocked = {number for clock in edges for number in self.clock_chains[clock]}
            for _, kind, signal, new in group:
                if signal in self.clocks:
                    continue
                if kind == 1 and (signal in self.control_set or self.chain_in.get(signal) in clocked):
                    self.problems.add(f"{where}: '{self.stil.signals[signal]}' changes at the same instant "
                                      f"({group[0][0] + start} ps) as a clock edge")
                if kind == 0 and self.chain_out.get(signal) in clocked:
                    self.problems.add(f"{where}: '{self.stil.signals[signal]}' is strobed at the same instant "
                                      f"({group[0][0] + start} ps) as its chain's clock edge")

        # Strobes see the state before the instant's edges
        for _, kind, signal, expected in group:
            if kind != 0:
                continue
            number = self.chain_out.get(signal)
            if number is None:
                self.problems.add(f"{where}: '{self.stil.signals[signal]}' is compared, and it is no scan output")
                continue
            if not expander.in_scan:
                self.problems.add(f"{where}: '{self.stil.signals[signal]}' is compared outside load_unload")
                continue
            source = self.registers[number][-1]
            if source >= 0:
                previous = self.observed[number].get(source)
                if previous is not None and previous != expected:
                    self.problems.add(f"{where}: cell {source} of chain '{self.stil.chains[number].name}' is "
                                      f"compared with both {previous} and {expected}")
                self.observed[number][source] = expected
            else:
                self.problems.add(f"{where}: '{self.stil.signals[signal]}' compares scan-in data that has "
                                  "passed through its chain")

        # Edges
        for clock in edges:
            if expander.in_scan and expander.in_shift:
                self.shift_edge(clock, where)
            elif expander.in_scan:
                self.problems.add(f"{where}: '{self.stil.signals[clock]}' pulses outside the Shift block")
            elif self.region is not None:
                self.region["edges"] += 1
                differ = frozenset(signal for signal in self.control if value[signal] != self.snapshot[signal])
                self.region["captures"].append(differ)
            else:
                self.problems.add(f"{where}: '{self.stil.signals[clock]}' pulses before the first load")

        # Drives
        for _, kind, signal, new in group:
            if kind != 1:
                continue
            if signal in self.control_set and self.call < 0:
                self.setup_values[signal].add(new)
            if signal in self.control_set and new != value[signal]:
                if expander.in_scan and self.first_edge is False and signal not in self.since_edge:
                    self.since_edge[signal] = value[signal]
                if self.region is not None and not (expander.in_scan and self.first_edge is False):
                    self.region["changed"].add(signal)
            value[signal] = new

    def shift_edge(self, clock, where):
        value = self.value
        if self.first_edge:
            self.first_edge = False
            if self.setup_state is None:
                self.setup_state = list(value)
            if self.region is not None:
                for signal in self.control:
                    if value[signal] != self.snapshot[signal]:
                        self.problems.add(f"{where}: '{self.stil.signals[signal]}' is {value[signal]} at the first "
                                          f"shift clock and was {self.snapshot[signal]} at the last one before")
                self.region = None
            self.since_edge = {}
        elif self.since_edge:
            names = ", ".join(self.stil.signals[signal] for signal in self.since_edge)
            self.problems.add(f"{where}: {names} change between shift clocks")
            self.since_edge = {}
        for number in self.clock_chains[clock]:
            data = value[self.stil.index[self.stil.chains[number].scan_in]]
            self.registers[number].appendleft(self.LOADED.get(data, -3))
            self.shifts[number] += 1


def stil_event(region, enable, signals):
    if region is None:
        return ("missing", None)
    changed = set(region["changed"]) - enable
    if region["edges"]:
        if changed:
            return ("capture with " + ", ".join(signals[signal] for signal in sorted(changed)), region["edges"])
        return ("capture", region["edges"])
    if not changed:
        return (None, None)
    if len(changed) == 1:
        return ("reset", signals[next(iter(changed))])
    return ("pulses of " + ", ".join(signals[signal] for signal in sorted(changed)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--chains", required=True, help="the product's chain file, which names the table's bits")
    args = parser.parse_args()

    table = read_table(args.table)
    chain_file = read_chains(args.chains)
    problems = Problems()
    try:
        stil = stil_reader.read(args.stil)
    except stil_reader.StilError as error:
        sys.exit(f"check_stil_table: FAIL, {error}")
    signals = stil.signals

    # Chains
    by_port = {chain.scan_in: (number, chain) for number, chain in enumerate(stil.chains)}
    mapping = []
    if len(stil.chains) != len(table["chains"]):
        problems.add(f"the STIL file has {len(stil.chains)} chains, the table {len(table['chains'])}")
    for number, entry in enumerate(table["chains"]):
        found = by_port.get(entry["scan_in"])
        reference = chain_file.get(number)
        if found is None or reference is None:
            problems.add(f"chain {number} ({entry['scan_in']}) is missing from the STIL file or the chain file")
            mapping.append(None)
            continue
        stil_number, chain = found
        if chain.scan_out != entry["scan_out"] or chain.length != entry["flops"]:
            problems.add(f"chain {number}: the STIL file gives {chain.length} cells to {chain.scan_out}, the table "
                         f"{entry['flops']} to {entry['scan_out']}")
        if (reference["scan_in"], reference["scan_out"], reference["flops"]) != \
                (entry["scan_in"], entry["scan_out"], entry["flops"]):
            problems.add(f"chain {number}: the chain file and the table disagree on its ports or length")
        cells = [plain(cell) for cell in chain.cells]
        if cells != reference["cells"]:
            differ = [index for index, (left, right) in enumerate(zip(cells, reference["cells"])) if left != right]
            first = differ[0] if differ else min(len(cells), len(reference["cells"]))
            problems.add(f"chain {number}: ScanCells differ from the chain file at {len(differ) or 1} positions, "
                         f"first at cell {first}")
        position = {cell: index for index, cell in enumerate(cells)}
        mapping.append((stil_number, [position.get(cell) for cell in reference["cells"]]))

    # Expansion
    try:
        follower = Follower(stil, problems)
        expander = stil_reader.Expander(stil, follower)
        expander.run()
    except stil_reader.StilError as error:
        for message in problems.shown:
            print(f"check_stil_table: {message}")
        sys.exit(f"check_stil_table: FAIL, {error}")

    # Patterns
    patterns = table["patterns"]
    if expander.patterns != len(patterns):
        problems.add(f"the STIL file holds {expander.patterns} patterns, the table {len(patterns)}")
    captures = [differ for region in follower.regions for differ in region["captures"]]
    enables = set(captures)
    if len(enables) > 1:
        problems.add("the capture clocks see different control inputs away from their shift values: "
                     + "; ".join(", ".join(signals[signal] for signal in sorted(group)) or "none" for group in enables))
    enable = set(next(iter(enables))) if enables else set()
    if captures and not enable:
        problems.add("no input leaves its shift value for the capture clocks, so scan enable is never released")
    regions = {region["pattern"]: region for region in follower.regions}

    compared = 0
    loaded = 0
    for number, pattern in enumerate(patterns[:expander.patterns]):
        for chain, mapped in enumerate(mapping):
            if mapped is None:
                continue
            stil_number, positions = mapped
            load = follower.loads[number][stil_number]
            expected = follower.expects[number + 1][stil_number]
            name = chain_file[chain]["cells"]
            for bit, cell in enumerate(positions):
                if cell is None:
                    problems.add(f"pattern {number}, chain {chain}: cell {name[bit]} is not in the STIL file's chain")
                    continue
                loaded += 1
                if load[cell] != pattern["load"][chain][bit]:
                    problems.add(f"pattern {number}, chain {chain}, bit {bit} ({name[bit]}): the table loads "
                                 f"{pattern['load'][chain][bit]}, the STIL file {load[cell]}")
                stil_value = expected.get(cell, "X")
                table_value = pattern["expect"][chain][bit]
                if stil_value != "X":
                    compared += 1
                if stil_value != table_value:
                    problems.add(f"pattern {number}, chain {chain}, bit {bit} ({name[bit]}): the table expects "
                                 f"{table_value}, the STIL file {stil_value}")

        kind, argument = stil_event(regions.get(number), enable, signals)
        wanted = pattern["event"] or (None, None)
        if (kind, argument) != wanted:
            shown = " ".join(str(item) for item in (kind, argument) if item is not None) or "no event"
            expected_text = " ".join(str(item) for item in wanted if item is not None) or "no event"
            problems.add(f"pattern {number}: the table has {expected_text}, the STIL file {shown}")
        table_kind = {None: "chain", "reset": "reset"}.get(wanted[0], "single" if wanted[1] == 1 else "multi")
        if table_kind != pattern["kind"]:
            problems.add(f"pattern {number}: kind '{pattern['kind']}' does not fit its event")
        if pattern["kind"] == "chain" and pattern["load"] != pattern["expect"]:
            problems.add(f"pattern {number}: the chain test expects other values than it loads")

    # Test setup
    if follower.setup_state is not None:
        setup = sorted(signals[signal] for signal, values in follower.setup_values.items()
                       if signal not in enable and values & {"0", "1"} - {follower.setup_state[signal]})
        if setup != table["setup"]:
            problems.add(f"the table's setup pulses {', '.join(table['setup']) or 'nothing'}, the STIL file's "
                         f"{', '.join(setup) or 'nothing'}")
    first_load = follower.expects[0] if follower.expects else []
    if any(first_load):
        problems.add("the first load_unload call compares scan outputs before any pattern")

    kinds = collections.Counter(pattern["kind"] for pattern in patterns)
    print(f"check_stil_table: {args.stil} against {args.table}: {expander.patterns} patterns "
          f"({', '.join(f'{kinds[kind]} {kind}' for kind in KINDS)}), {expander.cycles} cycles, {loaded} load bits, "
          f"{compared} expected bits compared, scan enable "
          f"{', '.join(signals[signal] for signal in sorted(enable)) or 'not seen'}")
    if problems.count:
        for message in problems.shown:
            print(f"check_stil_table: {message}")
        sys.exit(f"check_stil_table: FAIL, {problems.count} difference{'s' if problems.count != 1 else ''}")
    print("check_stil_table: PASS")


if __name__ == "__main__":
    main()
