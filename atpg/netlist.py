"""Gate-level model of a flat product for the pattern generator.

The cells' functions come from Liberty (function, ff, latch, statetable). Every cell is
broken into primitive operations; each pin of a logic cell, scan cell, sequential cell or
macro gets its own node, so that a fault on an input pin stays on that branch.
"""

import re
import sys


class InputError(Exception):
    pass


# Liberty

def _liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return token.findall(text)


def _parse_group(tokens, index):
    # returns (dict with 'attrs', 'groups'), next index; tokens[index] is after '{'
    attrs = {}
    groups = []
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            return {"attrs": attrs, "groups": groups}, index + 1
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            attrs[word] = " ".join(value).strip('"')
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = _parse_group(tokens, index + 1)
                body["name"] = word
                body["args"] = args
                groups.append(body)
            else:
                attrs.setdefault(word, args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return {"attrs": attrs, "groups": groups}, index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = {}
        self.ff = None
        self.latch = None
        self.statetable = None
        self.buses = {}


def read_liberty(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*{", text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        depth = 0
        start = match.end() - 1
        position = start
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        tokens = _liberty_tokens(text[start + 1:position + 1])
        body, _ = _parse_group(tokens, 0)
        cells[name] = _cell_from_group(name, body)
    return cells


def _cell_from_group(name, body):
    cell = Cell(name)

    def add_pin(group, bus=None):
        pin_name = group["args"][0]
        direction = group["attrs"].get("direction", "").strip('"')
        function = group["attrs"].get("function") or group["attrs"].get("state_function")
        if direction == "input":
            cell.inputs.append(pin_name)
        elif direction == "output":
            cell.outputs[pin_name] = function
        elif direction == "internal":
            cell.internal[pin_name] = group["attrs"].get("internal_node")

    for group in body["groups"]:
        if group["name"] == "pin":
            add_pin(group)
        elif group["name"] == "bus":
            bus_name = group["args"][0]
            bits = [g for g in group["groups"] if g["name"] == "pin"]
            direction = group["attrs"].get("direction", "").strip('"')
            width = None
            for sub in bits:
                direction = sub["attrs"].get("direction", direction).strip('"')
            cell.buses[bus_name] = direction
        elif group["name"] == "ff":
            cell.ff = dict(group["attrs"], state=group["args"][0])
        elif group["name"] == "latch":
            cell.latch = dict(group["attrs"], state=group["args"][0])
        elif group["name"] == "statetable":
            cell.statetable = (group["args"], group["attrs"].get("table"))
    return cell


# Boolean expressions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise InputError("unbalanced function: " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise InputError("unparsed function: " + text)
    return tree


# Structural Verilog

def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


_identifier = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"


def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = _strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(" + _identifier + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(_clean(match.group(1)))
            body = match.group(3)
            statements = _split_statements(body)
            for statement in statements:
                _module_statement(module, statement)
            modules[module.name] = module
    return modules


def _split_statements(body):
    statements = []
    current = []
    index = 0
    length = len(body)
    while index < length:
        character = body[index]
        if character == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    return [s for s in statements if s]


def _declared_names(text):
    return [_clean(n) for n in re.findall(_identifier, text + " ")]


def _module_statement(module, statement):
    keyword = statement.split(None, 1)[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[len(keyword):].strip()
        width = None
        range_match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
        if range_match:
            width = (int(range_match.group(1)), int(range_match.group(2)))
            rest = range_match.group(3)
        for name in _declared_names(rest):
            if keyword != "wire":
                module.directions[name] = keyword
                module.ports.append(name)
            if width:
                module.widths[name] = width
        return
    if keyword in ("assign",):
        raise InputError("assign statements are not expected in a final netlist: " + statement[:80])
    match = re.match(r"(" + _identifier + r")\s+(" + _identifier + r")\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        raise InputError("unread statement: " + statement[:120])
    cell_type = _clean(match.group(1))
    instance = _clean(match.group(2))
    connections = {}
    for pin in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", match.group(3)):
        start = pin.end()
        depth = 1
        index = start
        text = match.group(3)
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        connections[pin.group(1)] = _expression_bits(text[start:index - 1])
    module.instances.append((cell_type, instance, connections))


def _expression_bits(text):
    """Bits of a connection, most significant first, as names or constants."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        for part in _split_concatenation(inner):
            bits.extend(_expression_bits(part))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> (width - 1 - i)) & 1) for i in range(width)]
    select = re.match(r"(" + _identifier + r")\s*\[\s*(\d+)\s*\]$", text + " ")
    if select and not text.startswith("\\"):
        return ["%s[%s]" % (_clean(select.group(1)), select.group(2))]
    part = re.match(r"(" + _identifier + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", text + " ")
    if part and not text.startswith("\\"):
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (_clean(part.group(1)), i) for i in range(high, low + step, step)]
    return [_clean(text)]


def _split_concatenation(text):
    parts = []
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if character == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    parts.append("".join(current))
    return [p for p in (p.strip() for p in parts) if p]
