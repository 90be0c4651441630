#!/usr/bin/env python3
"""Fault injection check of the pattern generator's classes on the final netlists."""

import argparse
import copy
import math
import os
import random
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["DT", "PT", "TI", "BL", "UO", "RE", "AU", "ND"]
KINDS = ["out", "in", "scan", "seq", "macro", "port"]
TOKEN = re.compile(r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>.)""",
                   re.S | re.X)


class CheckError(Exception):
    pass


def fail(message):
    sys.exit(f"inject_faults.py: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def write_text(path, text):
    try:
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error}")


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected}, found {value}")
        self.position += 1
        return value

    def net(self):
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "escaped":
            return value
        if kind == "number":
            return value
        if kind != "name":
            raise CheckError(f"{self.path}: net expected, found {value}")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() != "]":
                raise CheckError(f"{self.path}: part select of {value} is not read")
            self.take("]")
            return f"{value}[{int(index)}]"
        return value

    def expression(self):
        """A connection or assign side as (bits, concatenated)."""
        if self.peek() == "{":
            self.take("{")
            bits = [self.net()]
            while self.peek() == ",":
                self.take(",")
                bits.append(self.net())
            self.take("}")
            return bits, True
        return [self.net()], False

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                kind = self.take()
                if self.peek() == "wire":
                    self.take()
                span = self.range()
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                module.declarations.append((kind, span, names))
                for name in names:
                    if span is not None:
                        module.widths[name] = span
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append([left, right])
                continue
            cell = self.take()
            if self.peek() == "#":
                raise CheckError(f"{self.path}: parameters of {cell} are not read")
            name = self.take()
            self.take("(")
            connections = []
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                if self.peek() == ")":
                    bits, joined = [], False
                else:
                    bits, joined = self.expression()
                self.take(")")
                connections.append([pin, bits, joined])
            self.take(")")
            self.take(";")
            module.instances.append([cell, name, connections])


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(read_text(path), path).modules())
    if not modules:
        raise CheckError("no module in the netlists")
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(net):
    return net + " " if net.startswith("\\") else net


def bits_of(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def write_module(module, name, extra_declarations, extra_statements):
    lines = [f"module {name} ({', '.join(written(port) for port in module.ports)});"]
    for kind, span, names in module.declarations:
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f" {kind}{width} {', '.join(written(name) for name in names)};")
    lines.extend(extra_declarations)
    for cell, instance, connections in module.instances:
        pins = []
        for pin, bits, joined in connections:
            text = ", ".join(written(bit) for bit in bits)
            pins.append(f".{pin}({{{text}}})" if joined else f".{pin}({text})")
        lines.append(f" {cell} {written(instance)} ({', '.join(pins)});")
    for (left, left_joined), (right, right_joined) in module.assigns:
        left_text = ", ".join(written(bit) for bit in left)
        right_text = ", ".join(written(bit) for bit in right)
        lines.append(f" assign {'{' + left_text + '}' if left_joined else left_text} = "
                     f"{'{' + right_text + '}' if right_joined else right_text};")
    lines.extend(extra_statements)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Liberty

def read_liberty(paths):
    """Per cell: its input and output pins, and whether it holds an ff, latch or clock gate."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = {"inputs": [], "outputs": [], "functions": {}, "kind": "logic"}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"^\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
            if match and pin is not None:
                (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).append(pin)
                continue
            match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
            elif re.match(r"^\s*ff\s*\(", line):
                cell["kind"] = "ff"
            elif re.match(r"^\s*latch\s*\(", line) and cell["kind"] == "logic":
                cell["kind"] = "latch"
            elif re.match(r"^\s*clock_gating_integrated_cell\b", line):
                cell["kind"] = "clock_gate"
            elif re.match(r"^\s*statetable\s*\(", line) and cell["kind"] == "logic":
                cell["kind"] = "latch"
    if not cells:
        raise CheckError("no cell in the Liberty files")
    return cells


def parse_function(text):
    """A Liberty function (!, *, +, ^, parentheses) as a three-valued evaluator over pin values."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            inner = factor()
            node = lambda values: None if inner(values) is None else 1 - inner(values)
        elif word == "(":
            node = expression()
            take()
        elif word in ("0", "1"):
            node = lambda values, constant=int(word): constant
        else:
            node = lambda values, pin=word: values.get(pin)
        while peek() == "'":
            take()
            inner_node = node
            node = lambda values, inner=inner_node: None if inner(values) is None else 1 - inner(values)
        return node

    def term():
        nodes = [factor()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            nodes.append(factor())
        if len(nodes) == 1:
            return nodes[0]

        def conjunction(values):
            result = 1
            for node in nodes:
                value = node(values)
                if value == 0:
                    return 0
                if value is None:
                    result = None
            return result
        return conjunction

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            left, right = node, term()
            if operator == "+":
                def disjunction(values, left=left, right=right):
                    first, second = left(values), right(values)
                    if first == 1 or second == 1:
                        return 1
                    return None if first is None or second is None else 0
                node = disjunction
            else:
                def exclusive(values, left=left, right=right):
                    first, second = left(values), right(values)
                    return None if first is None or second is None else first ^ second
                node = exclusive
        return node

    return expression()


# Flat view for the cones

class Flat:
    """Every leaf cell with its pins on flat net names, and the loads of every net."""

    def __init__(self, modules, top, liberty):
        self.cells = []
        self.by_path = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.constants = {}
        self.evaluators = {}
        top_module = modules[top]
        for port in top_module.ports:
            for bit in bits_of(top_module, port):
                self.ports[bit] = top_module.directions[port]
        self.walk(modules, top_module, "", {}, liberty)
        for cell in self.cells:
            if cell["kind"] == "logic" and cell["cell"] not in self.evaluators:
                functions = liberty[cell["cell"]]["functions"]
                self.evaluators[cell["cell"]] = {pin: parse_function(functions[pin])
                                                 for pin in cell["outputs"] if pin in functions}

    def settle_constants(self, ports):
        """Nets held constant by the tester model's constant ports, tie cells and flops held in reset."""
        constants = {}
        for name, value in ports.items():
            bits = [bit for bit in self.ports if bit == name or bit.startswith(name + "[")]
            if not bits:
                raise CheckError(f"constant port {name} is not a port of the top")
            for bit in bits:
                index = int(bit[len(name) + 1:-1]) if "[" in bit else 0
                constants[bit] = (value >> index) & 1
        queue = list(range(len(self.cells)))
        while queue:
            index = queue.pop()
            cell = self.cells[index]
            found = {}
            if cell["kind"] == "logic":
                values = {pin: constants.get(net) for pin, net in cell["inputs"].items()}
                for pin, evaluate in self.evaluators[cell["cell"]].items():
                    value = evaluate(values)
                    if value is not None:
                        found[pin] = value
            elif cell["kind"] in ("ff", "scan", "latch") and constants.get(cell["inputs"].get("RESET_B")) == 0:
                found = {pin: 0 for pin in cell["outputs"] if pin == "Q"}
            for pin, value in found.items():
                net = cell["outputs"][pin]
                if net is not None and net not in constants:
                    constants[net] = value
                    queue.extend(load for load, _ in self.loads.get(net, ()))
        self.constants = constants

    def blocked(self, index, cone):
        """The constant nets, outside the cone, that hold every output of the cell; empty when
        the cell passes a change."""
        cell = self.cells[index]
        held = {pin: self.constants.get(net) for pin, net in cell["inputs"].items()
                if net in self.constants and net not in cone}
        if not held:
            return set()
        nets = cell["inputs"]
        if cell["kind"] == "logic":
            for evaluate in self.evaluators[cell["cell"]].values():
                if evaluate(held) is None:
                    return set()
            return {nets[pin] for pin in held}
        if cell["kind"] in ("ff", "scan", "latch"):
            if held.get("RESET_B") == 0:
                return {nets["RESET_B"]}
            if "CLK" in held and nets.get("RESET_B") not in cone:
                return {nets["CLK"]}
            return set()
        if cell["kind"] == "clock_gate" and held.get("SCE") == 1 and nets.get("CLK") not in cone:
            return {nets["SCE"]}
        return set()

    def breaks_constants(self, cone):
        return any(net in self.constants for net in cone)

    def walk(self, modules, module, prefix, alias, liberty):
        def flat(bit):
            if re.match(r"^\d*'", bit):
                return None
            return alias.get(bit, prefix + bit)

        def expand(bits):
            out = []
            for bit in bits:
                out.extend(bits_of(module, bit) if bit in module.widths else [bit])
            return out

        for cell, instance, connections in module.instances:
            name = plain(instance)
            if cell in modules:
                child = modules[cell]
                child_alias = {}
                for pin, bits, _ in connections:
                    child_bits = bits_of(child, pin)
                    bits = expand(bits)
                    if len(bits) != len(child_bits):
                        raise CheckError(f"width of {prefix}{name}.{pin}")
                    for child_bit, bit in zip(child_bits, bits):
                        child_alias[child_bit] = flat(bit)
                self.walk(modules, child, prefix + name + "/", child_alias, liberty)
                continue
            macro = cell.startswith("RM_")
            if not macro and cell not in liberty:
                raise CheckError(f"no Liberty for cell {cell}")
            entry = {"path": prefix + name, "cell": cell, "inputs": {}, "outputs": {}}
            if macro:
                entry["kind"] = "macro"
            else:
                info = liberty[cell]
                if not info["outputs"] or (info["kind"] == "logic" and not set(info["outputs"]) & set(info["functions"])):
                    continue
                scan = info["kind"] == "ff" and "SCE" in info["inputs"] and "SCD" in info["inputs"]
                entry["kind"] = "scan" if scan else info["kind"]
            for pin, bits, joined in connections:
                bits = expand(bits)
                for position, bit in enumerate(bits):
                    pin_name = pin
                    if macro and (len(bits) > 1 or pin.endswith(("ADDR", "DIN", "BM", "DOUT"))):
                        pin_name = f"{pin}[{len(bits) - 1 - position}]"
                    output = pin.endswith("DOUT") if macro else pin in liberty[cell]["outputs"]
                    (entry["outputs"] if output else entry["inputs"])[pin_name] = flat(bit)
            index = len(self.cells)
            self.cells.append(entry)
            self.by_path[entry["path"]] = index
            for pin, net in entry["inputs"].items():
                if net is not None:
                    self.loads[net].append((index, pin))

    def start(self, fault):
        """The nets a fault touches first, with their frame."""
        if fault["kind"] == "port":
            if self.ports.get(fault["site"]) == "output":
                return [(fault["site"], 0)], True
            return [(fault["site"], 0)], False
        path, _, pin = fault["site"].rpartition("/")
        index = self.by_path.get(path)
        if index is None:
            raise CheckError(f"fault site {fault['site']}: no such cell")
        cell = self.cells[index]
        if pin in cell["outputs"]:
            net = cell["outputs"][pin]
            return ([(net, 0)] if net is not None else []), False
        if pin not in cell["inputs"]:
            raise CheckError(f"fault site {fault['site']}: {cell['cell']} has no pin {pin}")
        return [(net, 1 if cell["kind"] == "macro" else 0) for net in cell["outputs"].values() if net is not None], False

    def reset_logic(self):
        """Nets that reach an asynchronous set or reset pin through logic and latches."""
        drivers = {}
        for index, cell in enumerate(self.cells):
            for net in cell["outputs"].values():
                if net is not None:
                    drivers[net] = index
        seen = set()
        for cell in self.cells:
            if cell["kind"] in ("ff", "scan"):
                for pin, net in cell["inputs"].items():
                    if ("RESET" in pin or "SET" in pin) and net is not None:
                        seen.add(net)
        queue = list(seen)
        while queue:
            index = drivers.get(queue.pop())
            if index is None or self.cells[index]["kind"] in ("ff", "scan", "macro"):
                continue
            for net in self.cells[index]["inputs"].values():
                if net is not None and net not in seen:
                    seen.add(net)
                    queue.append(net)
        self.resets = seen

    def capture_cone(self, fault, frames):
        """Nets that the fault can change within the given number of capture frames, and the
        constant nets that stopped it. After the last capture only the scan cells' states count,
        and the logic that can still reset them. Without a capture every net counts, since the
        load edge comes first."""
        if not hasattr(self, "resets"):
            self.reset_logic()
        starts, port_only = self.start(fault)
        best = {}
        guards = set()
        queue = []
        for net, frame in starts:
            if frame <= frames and best.get(net, frames + 1) > frame:
                best[net] = frame
                queue.append(net)
        if port_only:
            return set(best), guards
        while queue:
            net = queue.pop()
            frame = best[net]
            for index, pin in self.loads.get(net, ()):
                cell = self.cells[index]
                holding = self.blocked(index, best) if self.constants else None
                if holding:
                    guards |= holding
                    continue
                # A clock or reset pin also acts on the load, so the flop changes within the frame.
                step = 0
                if cell["kind"] in ("ff", "scan") and pin != "CLK" and "RESET" not in pin and "SET" not in pin:
                    step = 1
                elif cell["kind"] == "macro":
                    step = 1
                if frame + step > frames:
                    continue
                for out in cell["outputs"].values():
                    if out is None or best.get(out, frames + 1) <= frame + step:
                        continue
                    if frames > 0 and frame + step == frames and step == 0 and cell["kind"] not in ("ff", "scan") \
                            and out not in self.resets:
                        continue
                    best[out] = frame + step
                    queue.append(out)
        return set(best), guards - set(best)

    def shift_relevant(self, scan_outputs):
        """Nets whose value can reach a scan output in shift, where every scan cell takes SCD."""
        drivers = {}
        for index, cell in enumerate(self.cells):
            for net in cell["outputs"].values():
                if net is not None:
                    drivers[net] = index
        seen = set(scan_outputs)
        queue = list(seen)
        while queue:
            index = drivers.get(queue.pop())
            if index is None:
                continue
            cell = self.cells[index]
            for pin, net in cell["inputs"].items():
                if cell["kind"] == "scan" and pin == "D":
                    continue
                if net is not None and net not in seen and not (self.constants and self.blocked(index, {net})):
                    seen.add(net)
                    queue.append(net)
        self.relevant = seen

    def shift_cone(self, fault):
        """Nets that the fault can change in shift and that reach a scan output, the scan cells
        whose scan enable it reaches, and those whose D pin it reaches."""
        starts, port_only = self.start(fault)
        enables = set()
        data = set()
        if fault["kind"] == "scan":
            path, _, pin = fault["site"].rpartition("/")
            cell = self.cells[self.by_path[path]]
            if pin == "SCE":
                enables.add(path)
            elif pin == "D":
                return set(), enables, {path}, False
        seen = {net for net, _ in starts}
        if not port_only:
            queue = list(seen)
            while queue:
                net = queue.pop()
                for index, pin in self.loads.get(net, ()):
                    cell = self.cells[index]
                    if self.constants and self.blocked(index, seen):
                        continue
                    if cell["kind"] == "scan" and pin == "D":
                        data.add(cell["path"])
                        continue
                    if cell["kind"] == "scan" and pin == "SCE":
                        enables.add(cell["path"])
                    for out in cell["outputs"].values():
                        if out is not None and out not in seen:
                            seen.add(out)
                            queue.append(out)
        return seen & self.relevant, enables, data, self.breaks_constants(seen)


# Files of the check

def read_faults(path):
    faults = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 5 or words[0] not in CLASSES or words[1] not in ("0", "1") or words[2] not in KINDS:
            raise CheckError(f"{path}:{number}: unread fault line: {line.strip()}")
        faults.append({"class": words[0], "stuck": int(words[1]), "kind": words[2], "site": words[3],
                       "detail": " ".join(words[4:])})
    if not faults:
        raise CheckError(f"{path} lists no fault")
    return faults


def read_coverage(path):
    for line in read_text(path).splitlines():
        match = re.match(r"^test_coverage\s+uncollapsed\s+([0-9.]+)", line)
        if match:
            return float(match.group(1))
    raise CheckError(f"{path} gives no uncollapsed test coverage")


def read_sample(path):
    sample = []
    header = {}
    for line in read_text(path).splitlines():
        if line.startswith("# "):
            words = line[2:].split()
            if len(words) == 2:
                header[words[0]] = words[1]
            continue
        words = line.split()
        if len(words) < 7 or words[0] != "fault":
            raise CheckError(f"{path}: unread line: {line}")
        sample.append({"index": int(words[1]), "class": words[2], "stuck": int(words[3]), "kind": words[4],
                       "site": words[5], "detail": " ".join(words[6:])})
    if not sample:
        raise CheckError(f"{path} holds no fault")
    return sample, header


def detecting_pattern(fault):
    match = re.fullmatch(r"p(\d+)", fault["detail"])
    if not match:
        raise CheckError(f"detected fault {fault['site']} gives {fault['detail']} as its pattern")
    return int(match.group(1))


# Sample

def allocate(strata, total, floor, rng):
    """Proportional allocation over strata (largest remainder), at least floor from each."""
    size = sum(len(members) for members in strata.values())
    total = min(total, size)
    shares = {key: total * len(members) / size for key, members in strata.items()}
    counts = {key: int(math.floor(share)) for key, share in shares.items()}
    left = total - sum(counts.values())
    for key in sorted(shares, key=lambda key: (counts[key] - shares[key], key))[:left]:
        counts[key] += 1
    drawn = {}
    for key, members in sorted(strata.items()):
        count = min(len(members), max(counts[key], floor))
        drawn[key] = rng.sample(members, count)
    return drawn


def draw(args):
    coverage = read_coverage(args.coverage)
    if coverage <= 95.0:
        raise CheckError(f"reported test coverage {coverage:.3f}% is at or under 95%, so no sample can show "
                         "that the target is met")
    margin = (coverage - 95.0) / coverage
    detected_size = max(args.minimum, math.ceil(3.0 / margin))
    faults = read_faults(args.faults)

    by_class = defaultdict(lambda: defaultdict(list))
    for position, fault in enumerate(faults):
        by_class[fault["class"]][fault["kind"]].append(position)
    # Tied, blocked and redundant faults leave the coverage's denominator, so a catch among them
    # overstates the coverage; the other classes stay in it and are drawn fewer.
    rng = random.Random(args.seed)
    chosen = []
    for name in CLASSES:
        if name not in by_class or name not in args.classes.split(","):
            continue
        if name == "DT":
            drawn = allocate(by_class[name], detected_size, args.detected_floor, rng)
        elif name in ("TI", "BL", "RE"):
            drawn = allocate(by_class[name], args.leaving, args.other_floor, rng)
        else:
            drawn = allocate(by_class[name], args.staying, args.other_floor, rng)
        for kind in sorted(drawn):
            chosen.extend(sorted(drawn[kind]))
    if len(chosen) < args.minimum:
        raise CheckError(f"only {len(chosen)} faults could be drawn")
    return coverage, margin, detected_size, [faults[position] for position in chosen]


def sample(args):
    coverage, margin, detected_size, chosen = draw(args)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise CheckError(f"top {args.top} is in no netlist")
    liberty = read_liberty(args.liberty)
    flat = Flat(modules, args.top, liberty)
    for index, fault in enumerate(chosen):
        fault["index"] = index
        flat.start(fault)
    mark_outputs(chosen, flat)

    os.makedirs(args.out, exist_ok=True)
    lines = [f"# seed {args.seed}", f"# test_coverage {coverage:.3f}", f"# margin {margin:.6f}",
             f"# detected_sample {detected_size}", f"# faults {len(chosen)}"]
    for fault in chosen:
        lines.append(f"fault {fault['index']} {fault['class']} {fault['stuck']} {fault['kind']} {fault['site']} "
                     f"{fault['detail']}")
    write_text(os.path.join(args.out, "sample.txt"), "\n".join(lines) + "\n")
    netlist, sites = edit(modules, args.top, chosen, fixed=False)
    write_text(os.path.join(args.out, "injected.v"), netlist)
    write_text(os.path.join(args.out, "fault_sites.svh"), sites)
    counts = Counter(fault["class"] for fault in chosen)
    print(f"test coverage {coverage:.3f}%, margin {100 * margin:.3f}% of the detected faults, "
          f"{detected_size} detected faults to draw")
    print(f"sample of {len(chosen)}: " + " ".join(f"{name}={counts[name]}" for name in CLASSES if counts[name]))


# Netlist edit

def edit(modules, top, faults, fixed):
    """The netlists with an injection point for every fault, and the bench's site monitor."""
    top_module = modules[top]
    count = len(faults)
    scopes = defaultdict(list)
    instance_modules = {plain(name): cell for cell, name, _ in top_module.instances if cell in modules}
    for fault in faults:
        if fault["kind"] == "port":
            scopes[""].append(fault)
            continue
        path = fault["site"].rpartition("/")[0]
        parts = path.split("/")
        if len(parts) == 1:
            scopes[""].append(fault)
        elif len(parts) == 2 and parts[0] in instance_modules:
            scopes[parts[0]].append(fault)
        else:
            raise CheckError(f"fault site {fault['site']} is not in the top or one of its instances")

    text = []
    monitors = []
    copies = {}
    for scope in sorted(scopes):
        if scope == "":
            continue
        module = copy.deepcopy(modules[instance_modules[scope]])
        name = f"{module.name}_fault_{scope}"
        copies[scope] = name
        declarations, statements, watched = inject(module, scopes[scope], count, fixed, [])
        monitors.extend((index, f"dut.{scope}." + written(wire), stuck) for index, wire, stuck in watched)
        text.append(write_module(module, name, declarations, statements))

    # The top's instances of a module with faults get their own copy of it.
    module = copy.deepcopy(top_module)
    declarations, statements, watched = inject(module, scopes.get("", []), count, fixed, faults)
    monitors.extend((index, "dut." + written(wire), stuck) for index, wire, stuck in watched)
    for entry in module.instances:
        if plain(entry[1]) in copies:
            entry[0] = copies[plain(entry[1])]
    text.insert(0, write_module(module, top, declarations, statements))
    for name, module in modules.items():
        if name != top:
            text.append(write_module(module, name, [], []))
    monitors.sort()

    sites = [f"// Good values at the {count} injection points, written by scripts/inject_faults.py",
             f"localparam int FAULT_POINTS = {count};",
             "logic [FAULT_POINTS-1:0] fault_excited;",
             "bit fault_watching = 0;",
             "int fault_record = 0;",
             "string fault_record_path;",
             "initial if ($value$plusargs(\"excite=%s\", fault_record_path)) begin",
             "    fault_record = $fopen(fault_record_path, \"w\");",
             "    if (fault_record == 0) $fatal(1, \"cannot write %s\", fault_record_path);",
             "end"]
    for index, reference, stuck in monitors:
        sites.append(f"always @({reference}) if (fault_watching && {reference} !== 1'b{stuck}) "
                     f"fault_excited[{index}] = 1'b1;")
    sites.append("task automatic sites_begin();")
    sites.append("    fault_excited = '0;")
    sites.append("    fault_watching = 1;")
    for index, reference, stuck in monitors:
        sites.append(f"    if ({reference} !== 1'b{stuck}) fault_excited[{index}] = 1'b1;")
    sites.append("endtask")
    sites.append("task automatic sites_end(input int pattern);")
    sites.append("    fault_watching = 0;")
    sites.append("    if (fault_record == 0) return;")
    sites.append("    $fwrite(fault_record, \"excite %0d\", pattern);")
    sites.append("    for (int index = 0; index < FAULT_POINTS; index++)")
    sites.append("        if (fault_excited[index]) $fwrite(fault_record, \" %0d\", index);")
    sites.append("    $fwrite(fault_record, \"\\n\");")
    sites.append("    $fflush(fault_record);")
    sites.append("endtask")
    return "".join(text), "\n".join(sites) + "\n"


def mux(point, original):
    """Value of an injection point: the selected fault's constant, else the original net."""
    text = written(original) if not re.match(r"^\d*'", original) else original
    for fault in reversed(point):
        text = f"fault_on[{fault['index']}] ? 1'b{fault['stuck']} : {text}"
    return text


def inject(module, faults, count, fixed, announce):
    """Injection points of one module; announce lists the faults whose selection it reports."""
    declarations = []
    statements = []
    watched = []
    if fixed:
        declarations.append(f" wire [{count - 1}:0] fault_on = {{{count}{{1'b1}}}};")
        statements.append(" initial begin : fault_selection")
    else:
        declarations.append(f" reg [{count - 1}:0] fault_on;")
        statements.append(" initial begin : fault_selection")
        statements.append("  integer index;")
        statements.append(f"  fault_on = {{{count}{{1'b0}}}};")
        statements.append("  if ($value$plusargs(\"fault=%d\", index)) begin")
        if announce:
            statements.append(f"   if (index < 0 || index >= {count}) $fatal(1, \"+fault=%0d is not one of the "
                              f"{count} injection points\", index);")
        statements.append("   fault_on[index] = 1'b1;")
        statements.append("  end")
        statements.append("  if ($value$plusargs(\"fault_mask=%h\", fault_on)) begin end")
    for fault in announce:
        statements.append(f"  if (fault_on[{fault['index']}]) $display(\"fault {fault['index']} selected: "
                          f"{fault['site']} stuck-at {fault['stuck']}\");")
    statements.append(" end")

    # Ports first, so that a pin on a port's net is injected behind the port's own point.
    rename = {}
    for fault in faults:
        if fault["kind"] != "port":
            continue
        bit = fault["site"]
        direction = module.directions.get(bit.split("[")[0])
        if direction is None:
            raise CheckError(f"port {bit} is not a port of {module.name}")
        points = rename.setdefault(bit, [direction, []])
        points[1].append(fault)
    for bit, (direction, points) in rename.items():
        wire = f"fault_port_{points[0]['index']}"
        declarations.append(f" wire {wire};")
        if direction == "input":
            statements.append(f" assign {wire} = {mux(points, bit)};")
        else:
            statements.append(f" assign {bit} = {mux(points, wire)};")
        for fault in points:
            watched.append((fault["index"], wire, fault["stuck"]))
    if rename:
        replace = {bit: f"fault_port_{points[0]['index']}" for bit, (_, points) in rename.items()}
        vectors = {bit.split("[")[0] for bit in replace}

        def renamed(bits):
            out = []
            for bit in bits:
                if bit in vectors and bit in module.widths:
                    out.extend(replace.get(part, part) for part in bits_of(module, bit))
                else:
                    out.append(replace.get(bit, bit))
            return out

        for entry in module.instances:
            for connection in entry[2]:
                new = renamed(connection[1])
                if len(new) != len(connection[1]):
                    connection[2] = True
                connection[1] = new
        for assign in module.assigns:
            for side in assign:
                new = renamed(side[0])
                side[0][:] = new

    # Pins
    by_name = {plain(entry[1]): entry for entry in module.instances}
    points = defaultdict(list)
    for fault in faults:
        if fault["kind"] == "port":
            continue
        instance, _, pin = fault["site"].rpartition("/")
        instance = instance.split("/")[-1]
        if instance not in by_name:
            raise CheckError(f"fault site {fault['site']}: no instance {instance} in {module.name}")
        points[(instance, pin)].append(fault)
    for (instance, pin), group in sorted(points.items(), key=lambda item: item[1][0]["index"]):
        entry = by_name[instance]
        base = pin.split("[")[0]
        connection = next((item for item in entry[2] if item[0] == base), None)
        output = group[0]["kind"] in ("out", "scan", "seq") and group[0].get("output")
        if group[0]["kind"] == "macro":
            output = base.endswith("DOUT")
        if connection is None:
            connection = [base, ["1'bx"], False]
            if "[" in pin:
                raise CheckError(f"fault site {group[0]['site']}: bus pin {base} is not connected")
            if not output:
                entry[2].append(connection)
        position = 0
        if "[" in pin:
            bits = connection[1]
            if any(bit in module.widths for bit in bits):
                bits = [part for bit in bits for part in (bits_of(module, bit) if bit in module.widths else [bit])]
                connection[1] = bits
                connection[2] = True
            position = len(bits) - 1 - int(pin.split("[")[1].rstrip("]"))
            if not 0 <= position < len(bits):
                raise CheckError(f"fault site {group[0]['site']}: no such bit")
        original = connection[1][position]
        if output:
            wire = f"fault_raw_{group[0]['index']}"
            declarations.append(f" wire {wire};")
            if original != "1'bx":
                connection[1][position] = wire
                statements.append(f" assign {written(original)} = {mux(group, wire)};")
        else:
            wire = f"fault_pin_{group[0]['index']}"
            declarations.append(f" wire {wire};")
            statements.append(f" assign {wire} = {mux(group, original)};")
            connection[1][position] = wire
        for fault in group:
            watched.append((fault["index"], wire, fault["stuck"]))
    return declarations, statements, watched


def mark_outputs(faults, flat):
    for fault in faults:
        if fault["kind"] in ("out", "scan", "seq"):
            path, _, pin = fault["site"].rpartition("/")
            cell = flat.cells[flat.by_path[path]]
            fault["output"] = pin in cell["outputs"]


# Plan

def read_table_outline(path):
    """Pattern kinds and capture counts, and each pattern's first and last line."""
    outline = {}
    header = []
    current = None
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "pattern":
            current = int(words[1])
            outline[current] = {"kind": words[2], "captures": 0, "first": number, "last": number}
        elif words[0] == "end":
            current = None
        elif current is None:
            header.append(line)
        else:
            outline[current]["last"] = number
            if words[0] == "capture":
                outline[current]["captures"] = int(words[1])
    if not outline:
        raise CheckError(f"{path} holds no pattern")
    return outline, header, lines


def read_excitation(paths, count):
    excited = defaultdict(set)
    patterns = set()
    for path in paths:
        for line in read_text(path).splitlines():
            words = line.split()
            if not words or words[0] != "excite":
                continue
            pattern = int(words[1])
            patterns.add(pattern)
            for word in words[2:]:
                index = int(word)
                if not 0 <= index < count:
                    raise CheckError(f"{path}: injection point {index} out of range")
                excited[index].add(pattern)
    return excited, patterns


def plan(args):
    faults, header = read_sample(args.sample)
    outline, table_header, lines = read_table_outline(args.table)
    modules = read_netlists(args.netlist)
    liberty = read_liberty(args.liberty)
    flat = Flat(modules, args.top, liberty)
    flat.settle_constants(read_constants(args.tester))
    chains = read_chain_outputs(args.chains, flat)
    parallel_excited, parallel_patterns = read_excitation(args.excitation, len(faults))
    chain_excited, chain_patterns = read_excitation([args.chain_excitation], len(faults))
    missing = sorted(set(outline) - parallel_patterns)
    if missing:
        raise CheckError(f"the fault-free record misses {len(missing)} patterns, first {missing[0]}")
    if 0 not in chain_patterns:
        raise CheckError(f"{args.chain_excitation} holds no record of the chain test")

    observed = {}
    for chain in chains:
        observed.update(chain["flops"])
    scan_outs = {chain["scan_out"]: chain["index"] for chain in chains}
    os.makedirs(args.out, exist_ok=True)

    def excerpt(name, patterns):
        text = list(table_header)
        for pattern in sorted(patterns):
            text.extend(lines[outline[pattern]["first"]:outline[pattern]["last"] + 1])
        text.append("end")
        path = os.path.join(args.out, name)
        write_text(path, "\n".join(text) + "\n")
        return path

    runs = []
    notes = []
    chain_table = excerpt("chain_test.txt", [0])

    # Detected faults: the detecting pattern alone, or the chain test
    serial = []
    for fault in faults:
        if fault["class"] != "DT":
            continue
        pattern = detecting_pattern(fault)
        if pattern not in outline:
            raise CheckError(f"fault {fault['index']} names pattern {pattern}, which the table does not hold")
        if pattern == 0:
            serial.append(fault)
            continue
        table = os.path.join(args.out, f"pattern_{pattern}.txt")
        if not os.path.exists(table):
            excerpt(f"pattern_{pattern}.txt", [pattern])
        runs.append({"mode": "parallel", "table": table, "faults": [fault["index"]], "expect": "detect",
                     "patterns": [pattern]})

    # Chain test groups: cones in shift that share no net, each reaching its own scan outputs
    # A scan cell whose scan enable one fault changes captures its D pin, which another fault
    # may reach, so such pairs never share a run.
    flat.shift_relevant(scan_outs)
    shift = {}
    for fault in faults:
        detected = fault["class"] == "DT" and detecting_pattern(fault) == 0
        if not detected and (fault["class"] == "DT" or fault["index"] not in chain_excited):
            continue
        cone, enables, data, breaking = flat.shift_cone(fault)
        outputs = sorted({scan_outs[net] for net in cone if net in scan_outs})
        if detected or outputs:
            shift[fault["index"]] = (cone, enables, data, outputs, breaking)
        else:
            notes.append(f"fault {fault['index']} reaches no scan output in shift")
    groups = []
    # A fault that changes a net the constants hold can open paths that the others' cones
    # leave out, so it runs alone.
    for index in sorted(shift, key=lambda index: (-len(shift[index][0]), index)):
        cone, enables, data, outputs, breaking = shift[index]
        placed = False
        alone = breaking
        if not outputs:
            # A chain-test credit that no path in shift can carry: these share one run, and any
            # mismatch in it stands out as a chain that no selected fault reaches.
            blind = next((group for group in groups if group.get("blind")), None)
            if blind is None:
                groups.append({"faults": [index], "cone": set(), "enables": set(), "data": set(),
                               "alone": True, "blind": True, "detected": True})
            else:
                blind["faults"].append(index)
            continue
        # Detected faults share runs only with each other, so that such a run can stop once
        # every member has shown its mismatch.
        detected = faults[index]["class"] == "DT"
        if not alone:
            for group in groups:
                if group["alone"] or len(group["faults"]) >= args.group_size or group["detected"] != detected:
                    continue
                if cone.isdisjoint(group["cone"]) and data.isdisjoint(group["enables"]) and \
                        enables.isdisjoint(group["data"]):
                    group["faults"].append(index)
                    group["cone"] |= cone
                    group["enables"] |= enables
                    group["data"] |= data
                    placed = True
                    break
        if not placed:
            groups.append({"faults": [index], "cone": set(cone), "enables": set(enables), "data": set(data),
                           "alone": alone, "detected": detected})
    for group in groups:
        # The run stops once each member's first scan output has failed; a member that fails
        # only on another output lets it run to the end.
        watch = 0
        if group["detected"] and not group.get("blind"):
            for index in group["faults"]:
                watch |= 1 << shift[index][3][0]
        runs.append({"mode": "chain", "table": chain_table, "faults": group["faults"],
                     "expect": "chains", "outputs": {index: shift[index][3] for index in group["faults"]},
                     "stop": watch, "patterns": [0]})

    # Other faults: every pattern in which their site leaves the stuck value. Patterns with the
    # same number of captures run together, in groups of faults whose cones over that many
    # captures share no net.
    by_captures = defaultdict(set)
    for pattern, entry in outline.items():
        by_captures[entry["captures"]].add(pattern)
    number = 0
    for fault in faults:
        if fault["class"] != "DT" and not parallel_excited.get(fault["index"]):
            notes.append(f"fault {fault['index']} never leaves stuck-at {fault['stuck']} in any pattern")
    for captures in sorted(by_captures):
        cones = {}
        for fault in faults:
            if fault["class"] == "DT":
                continue
            patterns = parallel_excited.get(fault["index"], set()) & by_captures[captures]
            if not patterns:
                continue
            cone, guards = flat.capture_cone(fault, captures)
            if cone.isdisjoint(observed):
                notes.append(f"fault {fault['index']} reaches no scan cell in {captures} captures")
                continue
            cones[fault["index"]] = (cone, patterns, guards)
        groups = []
        # Members share no net, and none changes a constant that stopped another's cone.
        # Possibly detected faults may leave many unknown values, so they share runs only with
        # each other.
        for index in sorted(cones, key=lambda index: (-len(cones[index][1]), index)):
            cone, patterns, guards = cones[index]
            possible = faults[index]["class"] == "PT"
            placed = False
            for group in groups:
                if len(group["faults"]) >= args.group_size or group["possible"] != possible:
                    continue
                if cone.isdisjoint(group["cone"]) and guards.isdisjoint(group["cone"]) and \
                        cone.isdisjoint(group["guards"]):
                    group["faults"].append(index)
                    group["cone"] |= cone
                    group["guards"] |= guards
                    group["patterns"] |= patterns
                    placed = True
                    break
            if not placed:
                groups.append({"faults": [index], "cone": set(cone), "guards": set(guards),
                               "patterns": set(patterns), "possible": possible})
        for group in groups:
            select = os.path.join(args.out, f"select_{number}.txt")
            owners = os.path.join(args.out, f"owners_{number}.txt")
            number += 1
            write_text(select, "\n".join(str(pattern) for pattern in sorted(group["patterns"])) + "\n")
            # The scan cells each member can reach, so that a mismatch names its fault
            text = []
            for index in group["faults"]:
                text.extend(f"{observed[net]} {index}" for net in sorted(cones[index][0] & observed.keys()))
            write_text(owners, "\n".join(text) + "\n")
            runs.append({"mode": "parallel", "table": args.table, "select": select, "owners": owners,
                         "faults": group["faults"], "expect": "quiet", "patterns": sorted(group["patterns"])})

    # Run list for make, longest first, and the plan for the judge
    longest = max(len(chain["flops"]) for chain in chains)
    runs.sort(key=lambda run: -(len(run["patterns"]) if run["mode"] == "parallel" else 1.7 * longest))
    names = []
    make = []
    record = [f"# {len(runs)} runs, {sum(len(run['patterns']) for run in runs)} pattern simulations"]
    for number, run in enumerate(runs):
        name = f"run{number:04d}"
        names.append(name)
        mask = 0
        for index in run["faults"]:
            mask |= 1 << index
        arguments = [f"+mode={run['mode']}", f"+patterns={run['table']}", f"+fault_mask={mask:x}"]
        if run["mode"] == "parallel" and "select" not in run:
            arguments.append("+excerpt")
        if "select" in run:
            arguments.append(f"+select={run['select']} +report_limit=20 +report_flops")
        if run.get("stop"):
            arguments.append(f"+stop_chains={run['stop']:x}")
        make.append(f"INJECT_ARGS_{name} := {' '.join(arguments)}")
        outputs = run.get("outputs", {})
        members = " ".join(f"{index}:{','.join(map(str, outputs.get(index, []))) or '-'}" for index in run["faults"])
        record.append(f"run {name} {run['mode']} {run['expect']} {len(run['patterns'])} {run.get('owners', '-')} {members}")
    make.insert(0, f"INJECT_RUNS := {' '.join(names)}")
    write_text(os.path.join(args.out, "runs.mk"), "\n".join(make) + "\n")
    write_text(os.path.join(args.out, "plan.txt"), "\n".join(record + ["# " + note for note in notes]) + "\n")
    total = sum(len(run["patterns"]) for run in runs if run["mode"] == "parallel")
    simulated = {index for run in runs for index in run["faults"]}
    print(f"{len(runs)} runs: {sum(1 for run in runs if run['expect'] == 'detect')} detecting patterns, "
          f"{sum(1 for run in runs if run['mode'] == 'chain')} chain tests, "
          f"{sum(1 for run in runs if run['expect'] == 'quiet')} groups of other faults; "
          f"{total} parallel pattern simulations; {len(faults) - len(simulated)} faults need no run")


def read_constants(path):
    constants = {}
    for line in read_text(path).splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 3 and words[0] == "constant":
            constants[words[1]] = int(words[2])
    if not constants:
        raise CheckError(f"{path} gives no constant")
    return constants


def read_chain_outputs(path, flat):
    """Each chain's scan output and the output nets of its flops, where the bench reads them."""
    chains = []
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_out": words[3], "flops": {}})
        elif words[0] == "flop":
            name = words[1].replace("\\", "")
            if name not in flat.by_path:
                raise CheckError(f"{path}: {name} is not a cell of the netlists")
            net = flat.cells[flat.by_path[name]]["outputs"].get("Q")
            if net is None:
                raise CheckError(f"{path}: {name} has no net on its Q pin")
            chains[-1]["flops"][net] = name
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return chains


# Power-up runs

def read_chain_flops(path):
    """The scan cells of the chain file, by instance path."""
    flops = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "flop":
            flops.add(words[1].replace("\\", ""))
    if not flops:
        raise CheckError(f"{path} names no scan cell")
    return flops


def read_plan_runs(path):
    """Each run of the plan: name, mode, expectation and members with their scan outputs."""
    runs = []
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] != "run":
            continue
        if len(words) < 7:
            raise CheckError(f"{path}: unread line: {line}")
        members = {}
        for item in words[6:]:
            index, _, outputs = item.partition(":")
            members[int(index)] = [] if outputs == "-" else [int(value) for value in outputs.split(",")]
        runs.append({"name": words[1], "mode": words[2], "expect": words[3], "owners": words[5],
                     "members": members})
    if not runs:
        raise CheckError(f"{path} holds no run")
    return runs


def powerup(args):
    """A detected fault that the chain test credits through the power-up rule leaves one scan
    cell holding its power-up value, which the four-state simulator keeps unknown. Each such
    fault whose chain test shows no opposite value runs the chain test again twice, alone, with
    that scan cell started at 0 and at 1; the judge needs both to fail a compare."""
    faults, _ = read_sample(args.sample)
    flops = read_chain_flops(args.chains)
    chain_table = None
    entries = []
    for run in read_plan_runs(args.plan):
        if run["expect"] != "chains":
            continue
        log = read_log(os.path.join(args.logs, f"{run['name']}.log"))
        for index, outputs in run["members"].items():
            fault = faults[index]
            if fault["class"] != "DT":
                continue
            opposite = sum(log["chains"].get(chain, (0, 0))[0] for chain in outputs)
            if opposite:
                continue
            instance = fault["site"].rpartition("/")[0]
            if instance not in flops:
                continue
            chain_table = os.path.join(os.path.dirname(args.plan), "chain_test.txt")
            entries.append((index, instance, outputs))
    os.makedirs(args.out, exist_ok=True)
    names = []
    make = []
    record = [f"# {len(entries)} faults, each with its scan cell started at 0 and at 1"]
    for number, (index, instance, outputs) in enumerate(entries):
        scope = f"{args.bench}.{args.instance}." + instance.replace("/", ".")
        if "'" in scope:
            raise CheckError(f"scan cell {instance} has a quote in its name")
        for value in (0, 1):
            name = f"powerup{number:03d}_{value}"
            names.append(name)
            make.append(f"POWERUP_ARGS_{name} := +mode=chain +patterns={chain_table} +fault_mask={1 << index:x}")
            make.append(f"POWERUP_VALUE_{name} := {value}")
            make.append(f"POWERUP_SCOPE_{name} := {scope.replace('$', '$$')}")
            record.append(f"powerup {name} {index} {value} {','.join(map(str, outputs))} {instance}")
    make.insert(0, f"POWERUP_RUNS := {' '.join(names)}")
    write_text(os.path.join(args.out, "runs.mk"), "\n".join(make) + "\n")
    write_text(os.path.join(args.out, "plan.txt"), "\n".join(record) + "\n")
    print(f"{len(entries)} detected faults whose chain test shows no opposite value at a scan cell's pin: "
          f"{2 * len(entries)} power-up runs")


def read_powerup(plan_path, logs):
    """Per fault, the opposite values on its scan outputs with its scan cell started at 0 and at 1."""
    found = defaultdict(dict)
    for line in read_text(plan_path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or words[0] != "powerup":
            raise CheckError(f"{plan_path}: unread line: {line}")
        name, index, value, outputs = words[1], int(words[2]), int(words[3]), [int(item) for item in words[4].split(",")]
        log = read_log(os.path.join(logs, f"{name}.log"))
        opposite = sum(log["chains"].get(chain, (0, 0))[0] for chain in outputs)
        stray = [chain for chain in log["chains"] if chain not in outputs]
        found[index][value] = (opposite, name, stray)
    return found


# Judge

def read_log(path):
    text = read_text(path)
    result = {"selected": set(), "flops": [], "chains": {}}
    for line in text.splitlines():
        match = re.match(r"^mismatched flop (\S+) opposite (\d+) unknown (\d+)", line)
        if match:
            result["flops"].append((match.group(1), int(match.group(2)), int(match.group(3))))
        match = re.match(r"^fault (\d+) selected:", line)
        if match:
            result["selected"].add(int(match.group(1)))
        match = re.match(r"^(parallel|chain test) mismatches opposite (\d+) unknown (\d+)", line)
        if match:
            result["opposite"] = int(match.group(2))
            result["unknown"] = int(match.group(3))
        match = re.match(r"^(parallel patterns (\d+)|chain test) compares (\d+)", line)
        if match:
            result["compares"] = int(match.group(3))
        match = re.match(r"^chain test chain (\d+) opposite (\d+) unknown (\d+)", line)
        if match:
            result["chains"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if "opposite" not in result or "compares" not in result:
        raise CheckError(f"{path} has no summary: the run did not finish")
    return result


def attribute(log, members, owners_path):
    """Mismatches of a group run per member, from the scan cells each member can reach. Without
    the per-cell counts, every member is charged with all of them."""
    if log["opposite"] + log["unknown"] == 0:
        return {index: (0, 0) for index in members}, []
    if sum(opposite + unknown for _, opposite, unknown in log["flops"]) != log["opposite"] + log["unknown"]:
        return None, []
    owner = {}
    for line in read_text(owners_path).splitlines():
        words = line.split()
        if len(words) == 2:
            owner[words[0]] = int(words[1])
    blame = {index: [0, 0] for index in members}
    stray = []
    for flop, opposite, unknown in log["flops"]:
        index = owner.get(flop)
        if index is None:
            stray.append(flop)
        else:
            blame[index][0] += opposite
            blame[index][1] += unknown
    if stray:
        return None, stray
    return {index: tuple(counts) for index, counts in blame.items()}, []


def class_agrees(name, opposite, unknown):
    """Whether a run of a fault of the class other than DT agrees with the class, and a remark.
    TI, BL and RE leave the test coverage's denominator, so any effect at a compare, opposite or
    unknown, disagrees. UO and AU stay in it undetected: a pattern catches one only with the
    opposite value, and unknown values alone are remarked (the class PT would fit them, which
    counts the same in the test coverage). PT, a possible detection, agrees with any outcome: a
    catch is remarked as one that the generator did not credit, which understates the coverage,
    and a run without effect can be a pattern that excites the site but leaves the X elsewhere."""
    if name in ("TI", "BL", "RE"):
        return opposite + unknown == 0, None
    if name in ("UO", "AU"):
        return opposite == 0, "unknown values only" if unknown and not opposite else None
    if name == "PT":
        return True, "caught, not credited by the generator" if opposite else None
    raise CheckError(f"no rule for class {name}")


def judge(args):
    faults, header = read_sample(args.sample)
    verdicts = {fault["index"]: [] for fault in faults}
    problems = []
    notes = []
    started = read_powerup(args.powerup_plan, args.powerup_logs)
    for line in read_text(args.plan).splitlines():
        words = line.split()
        if not words or words[0] != "run":
            continue
        name, mode, expect, owners_path = words[1], words[2], words[3], words[5]
        members = {}
        for item in words[6:]:
            index, _, outputs = item.partition(":")
            members[int(index)] = [] if outputs == "-" else [int(value) for value in outputs.split(",")]
        log = read_log(os.path.join(args.logs, f"{name}.log"))
        blame = None
        if owners_path != "-":
            blame, stray = attribute(log, members, owners_path)
            if stray:
                problems.append(f"{name}: mismatches at {len(stray)} scan cells that no selected fault reaches, "
                                f"first {stray[0]}")
        if log["selected"] != set(members):
            problems.append(f"{name}: the log shows faults {sorted(log['selected'])} selected, "
                            f"the plan {sorted(members)}")
        for index, outputs in members.items():
            fault = faults[index]
            if expect == "detect":
                good = log["opposite"] > 0
                verdicts[index].append((good, f"{name}: opposite {log['opposite']} unknown {log['unknown']}"))
            elif expect == "chains":
                opposite = sum(log["chains"].get(chain, (0, 0))[0] for chain in outputs)
                unknown = sum(log["chains"].get(chain, (0, 0))[1] for chain in outputs)
                note = f"{name}: chains {outputs} opposite {opposite} unknown {unknown}"
                if fault["class"] == "DT":
                    good = opposite > 0
                    if not good and index in started:
                        runs = started[index]
                        if sorted(runs) != [0, 1]:
                            problems.append(f"fault {index}: power-up runs {sorted(runs)} of [0, 1]")
                        else:
                            good = all(runs[value][0] > 0 for value in (0, 1))
                            note += (f"; scan cell started at 0: opposite {runs[0][0]} ({runs[0][1]}), "
                                     f"at 1: opposite {runs[1][0]} ({runs[1][1]})")
                            for value in (0, 1):
                                if runs[value][2]:
                                    problems.append(f"{runs[value][1]}: mismatches on chains {runs[value][2]}, "
                                                    f"which fault {index} does not reach")
                            if good:
                                notes.append(f"confirmed with its scan cell started at 0 and at 1: fault {index} "
                                             f"{fault['site']} stuck-at {fault['stuck']}; {note}")
                else:
                    good, remark = class_agrees(fault["class"], opposite, unknown)
                    if remark:
                        notes.append(f"{remark}: fault {index} {fault['class']} stuck-at {fault['stuck']} "
                                     f"{fault['kind']} {fault['site']} {fault['detail']}; {note}")
                verdicts[index].append((good, note))
            else:
                opposite, unknown = blame[index] if blame is not None else (log["opposite"], log["unknown"])
                where = "" if blame is not None or len(members) == 1 else f" in a group of {len(members)}"
                note = f"{name}: opposite {opposite} unknown {unknown}{where}"
                good, remark = class_agrees(fault["class"], opposite, unknown)
                if remark:
                    notes.append(f"{remark}: fault {index} {fault['class']} stuck-at {fault['stuck']} "
                                 f"{fault['kind']} {fault['site']} {fault['detail']}; {note}")
                verdicts[index].append((good, note))
        if mode == "chain":
            stray = [chain for chain in log["chains"] if not any(chain in outputs for outputs in members.values())]
            if stray:
                problems.append(f"{name}: mismatches on chains {stray}, which no selected fault reaches")

    table = defaultdict(lambda: [0, 0, 0, 0])
    lines = []
    for fault in faults:
        key = (fault["class"], fault["kind"])
        table[key][0] += 1
        runs = verdicts[fault["index"]]
        if fault["class"] == "DT" and not runs:
            problems.append(f"fault {fault['index']} (DT) was not simulated")
        if runs:
            table[key][1] += 1
        if all(good for good, _ in runs):
            table[key][2] += 1
        else:
            table[key][3] += 1
            for good, note in runs:
                if not good:
                    lines.append(f"disagreement: fault {fault['index']} {fault['class']} stuck-at {fault['stuck']} "
                                 f"{fault['kind']} {fault['site']} {fault['detail']}; {note}")

    coverage = float(header["test_coverage"])
    margin = float(header["margin"])
    detected = sum(1 for fault in faults if fault["class"] == "DT")
    detected_good = sum(table[key][2] for key in table if key[0] == "DT")
    out = [f"test coverage reported {coverage:.3f}%, margin to 95% {100 * margin:.3f}% of the detected faults",
           f"detected faults sampled {detected}, agreeing {detected_good}; "
           f"with no miss, the miscredit rate is under {100 * 3.0 / detected:.3f}% at 95% confidence "
           f"({'within' if 3.0 / detected <= margin else 'NOT within'} the margin)",
           "",
           f"{'class':6} {'kind':6} {'n':>5} {'simulated':>9} {'agree':>6} {'disagree':>8} {'bound %':>8}"]
    for key in sorted(table, key=lambda key: (CLASSES.index(key[0]), KINDS.index(key[1]))):
        sampled, simulated, good, bad = table[key]
        out.append(f"{key[0]:6} {key[1]:6} {sampled:5d} {simulated:9d} {good:6d} {bad:8d} {100 * 3.0 / sampled:8.2f}")
    out.append("")
    out.extend(notes)
    out.extend(lines)
    out.extend(problems)
    # A missed detection, or a tied, blocked or redundant fault that a pattern catches, makes the
    # coverage look better than it is; a catch in the other classes makes it look worse.
    disagreements = sum(entry[3] for entry in table.values())
    overstating = sum(entry[3] for key, entry in table.items() if key[0] in ("DT", "TI", "BL", "RE"))
    out.append(f"disagreements that overstate the coverage {overstating}, that understate it "
               f"{disagreements - overstating}")
    out.append(f"injection faults {len(faults)} disagreements {disagreements} problems {len(problems)}")
    write_text(args.out, "\n".join(out) + "\n")
    print("\n".join(out))
    if disagreements or problems:
        raise CheckError(f"{disagreements} faults disagree with their class, {len(problems)} run problems")
    if 3.0 / detected > margin:
        raise CheckError("the detected sample is too small to bound the miscredit rate under the margin")


# One fault for good

def fixed(args):
    faults = read_faults(args.faults)
    found = [fault for fault in faults if fault["site"] == args.site and fault["stuck"] == args.stuck]
    if not found:
        raise CheckError(f"{args.site} stuck-at {args.stuck} is not in {args.faults}")
    fault = dict(found[0], index=0)
    modules = read_netlists(args.netlist)
    flat = Flat(modules, args.top, read_liberty(args.liberty))
    mark_outputs([fault], flat)
    netlist, _ = edit(modules, args.top, [fault], fixed=True)
    write_text(args.out, netlist)
    print(f"{args.out}: {fault['site']} stuck-at {fault['stuck']} ({fault['class']} {fault['detail']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sample", help="draw the sample and write the netlists with its injection points")
    command.add_argument("--faults", required=True)
    command.add_argument("--coverage", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--minimum", type=int, default=200)
    command.add_argument("--detected-floor", type=int, default=10)
    command.add_argument("--classes", default="DT,PT,TI,BL,UO,RE,AU")
    command.add_argument("--leaving", type=int, default=25)
    command.add_argument("--staying", type=int, default=12)
    command.add_argument("--other-floor", type=int, default=3)
    command.add_argument("--out", required=True)

    command = commands.add_parser("plan", help="choose each fault's patterns from the fault-free record")
    command.add_argument("--sample", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--tester", required=True)
    command.add_argument("--excitation", action="append", required=True)
    command.add_argument("--chain-excitation", required=True)
    command.add_argument("--group-size", type=int, default=200)
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge", help="tabulate the runs' verdicts by class and pin kind")
    command.add_argument("--sample", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--powerup-plan", required=True)
    command.add_argument("--powerup-logs", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("powerup", help="plan the chain tests with one scan cell started at 0 and at 1")
    command.add_argument("--sample", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--bench", default="parallel_patterns_tb")
    command.add_argument("--instance", default="dut")
    command.add_argument("--out", required=True)

    command = commands.add_parser("fixed", help="write the netlists with one fault injected for good")
    command.add_argument("--faults", required=True)
    command.add_argument("--site", required=True)
    command.add_argument("--stuck", type=int, required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"sample": sample, "plan": plan, "powerup": powerup, "judge": judge, "fixed": fixed}[args.command](args)
    except CheckError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
