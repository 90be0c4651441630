"""Flat node model of a product, written for the engine."""

import re

from netlist import InputError, parse_function

CONST0, CONST1, UNKNOWN, INPUT, BUF, NOT, AND, OR, XOR, STATE, LATCH, MEMOUT = range(12)


class Model:
    def __init__(self):
        self.ops = []
        self.fanins = []
        self.sites = []          # (node, kind, name)
        self.flops = []          # dict
        self.latches = []        # dict
        self.memories = []       # dict
        self.inputs = {}         # port bit -> node
        self.outputs = {}        # port bit -> node
        self.physical = {}
        self.cell_count = 0
        self.pending = []        # (pin node, net key)
        self.drivers = {}
        self.const_nodes = {}

    def node(self, op, fanins=()):
        self.ops.append(op)
        self.fanins.append(list(fanins))
        return len(self.ops) - 1

    def constant(self, value):
        if value not in self.const_nodes:
            self.const_nodes[value] = self.node(value)
        return self.const_nodes[value]


def _build_expression(model, tree, pins):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in pins:
            raise InputError("function names an unknown pin " + tree[1])
        return pins[tree[1]]
    if kind == "const":
        return model.constant(CONST1 if tree[1] else CONST0)
    if kind == "not":
        return model.node(NOT, [_build_expression(model, tree[1], pins)])
    operands = [_build_expression(model, tree[1], pins), _build_expression(model, tree[2], pins)]
    return model.node({"and": AND, "or": OR, "xor": XOR}[kind], operands)


def _prime_cover(minterms, names):
    implicants = set(minterms)
    primes = set()
    while implicants:
        merged = set()
        used = set()
        items = sorted(implicants)
        for i, a in enumerate(items):
            for b in items[i + 1:]:
                differ = [k for k in range(len(a)) if a[k] != b[k]]
                if len(differ) == 1 and "-" not in (a[differ[0]], b[differ[0]]):
                    merged.add(a[:differ[0]] + "-" + a[differ[0] + 1:])
                    used.update((a, b))
        primes.update(implicants - used)
        implicants = merged
    if not primes:
        return "0"
    terms = []
    for prime in sorted(primes):
        factors = [(name if bit == "1" else "!" + name) for name, bit in zip(names, prime) if bit != "-"]
        terms.append("(" + ("*".join(factors) if factors else "1") + ")")
    return "+".join(terms)


def _statetable_latch(cell):
    """Enable and data of a latch-style state table (a clock gate's int_GATE)."""
    names, table = cell.statetable
    inputs = names[0].split()
    rows = [row.strip() for row in table.replace("\\", "").split(",") if row.strip()]
    parsed = []
    for row in rows:
        fields = [f.split() for f in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise InputError("unread state table row in %s: %s" % (cell.name, row))
        parsed.append((fields[0], fields[1][0], fields[2][0]))
    clock = None
    for column, name in enumerate(inputs):
        high = [r for r in parsed if r[0][column] == "H"]
        low = [r for r in parsed if r[0][column] == "L"]
        if high and low and all(r[2] == "N" for r in high) and all(r[2] in "LH" for r in low):
            clock = column
    if clock is None:
        raise InputError("state table of %s is not a latch on one input" % cell.name)
    # the complete sum of prime implicants, so that an unknown input gives no false X
    others = [name for column, name in enumerate(inputs) if column != clock]
    ones = set()
    for values, _, result in parsed:
        if values[clock] != "L" or result != "H":
            continue
        pattern = [v for column, v in enumerate(values) if column != clock]
        expanded = [""]
        for value in pattern:
            expanded = [e + b for e in expanded for b in ("01" if value == "-" else ("1" if value == "H" else "0"))]
        ones.update(expanded)
    data = _prime_cover(sorted(ones), others)
    return inputs[clock], data, names[1].split()[0]


def build(modules, top, cells, chains):
    model = Model()
    if top not in modules:
        raise InputError("top module %s not found" % top)
    top_module = modules[top]

    def bits_of(module, name):
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        return [name]

    for port in top_module.ports:
        for bit in bits_of(top_module, port):
            if top_module.directions[port] == "input":
                node = model.node(INPUT)
                model.inputs[bit] = node
                model.drivers[bit] = node
                model.sites.append((node, "port", bit))

    def expand(module, bits):
        out = []
        for bit in bits:
            if bit in module.widths:
                out.extend(bits_of(module, bit))
            else:
                out.append(bit)
        return out

    def flatten(module, prefix, alias):
        def key(bit):
            if bit.startswith("1'b"):
                return bit
            local = prefix + bit
            return alias.get(bit, local)

        for cell_type, instance, connections in module.instances:
            if cell_type in modules:
                child = modules[cell_type]
                child_alias = {}
                for port, bits in connections.items():
                    child_bits = bits_of(child, port)
                    bits = expand(module, bits)
                    if len(bits) != len(child_bits):
                        raise InputError("width of %s.%s" % (instance, port))
                    for child_bit, bit in zip(child_bits, bits):
                        child_alias[child_bit] = key(bit)
                flatten(child, prefix + instance + "/", child_alias)
                continue
            if cell_type not in cells:
                raise InputError("no Liberty for cell %s" % cell_type)
            _add_cell(model, cells[cell_type], prefix + instance,
                      {pin: [key(b) for b in expand(module, bits)] for pin, bits in connections.items()})

    flatten(top_module, "", {})

    for pin_node, net in model.pending:
        if net.startswith("1'b"):
            driver = model.constant(CONST1 if net.endswith("1") else CONST0)
        else:
            driver = model.drivers.get(net)
        if driver is None:
            driver = model.constant(UNKNOWN)
        model.fanins[pin_node] = [driver]

    for port in top_module.ports:
        if top_module.directions[port] == "output":
            for bit in bits_of(top_module, port):
                driver = model.drivers.get(bit, model.constant(UNKNOWN))
                node = model.node(BUF, [driver])
                model.outputs[bit] = node
                model.sites.append((node, "port", bit))

    _attach_chains(model, chains)
    return model


def _scan_cell(cell):
    return cell.ff is not None and "SCE" in cell.inputs and "SCD" in cell.inputs


def _add_cell(model, cell, name, connections):
    model.cell_count += 1
    if cell.name.startswith("RM_IHPSG13_"):
        _add_memory(model, cell, name, connections)
        return
    functional_outputs = {pin: f for pin, f in cell.outputs.items() if f}
    if not functional_outputs:
        model.physical[cell.name] = model.physical.get(cell.name, 0) + 1
        return
    sequential = cell.ff is not None or cell.latch is not None or cell.statetable is not None
    if _scan_cell(cell):
        kind_in = kind_out = "scan"
    elif sequential:
        kind_in = kind_out = "seq"
    else:
        kind_in, kind_out = "in", "out"

    pins = {}
    for pin in cell.inputs:
        node = model.node(BUF, [])
        pins[pin] = node
        nets = connections.get(pin, [])
        model.pending.append((node, nets[0] if nets else "1'bx"))
        model.sites.append((node, kind_in, name + "/" + pin))

    if cell.ff is not None:
        state = model.node(STATE)
        pins[cell.ff["state"]] = state
        if len(cell.ff) and "IQN" not in pins:
            pins["IQN"] = model.node(NOT, [state])
        next_state = _build_expression(model, parse_function(cell.ff["next_state"]), pins)
        capture = next_state
        if "clear" in cell.ff:
            clear = _build_expression(model, parse_function(cell.ff["clear"]), pins)
            capture = model.node(AND, [model.node(NOT, [clear]), next_state])
        else:
            clear = model.constant(CONST0)
        if "preset" in cell.ff:
            raise InputError("flop with preset not modelled: " + cell.name)
        clock_tree = parse_function(cell.ff["clocked_on"])
        if clock_tree[0] != "pin":
            raise InputError("clock of %s is not a pin" % cell.name)
        model.flops.append({"state": state, "clock": pins[clock_tree[1]], "capture": capture,
                            "clear": clear, "name": name, "cell": cell.name, "scan": _scan_cell(cell),
                            "pins": dict((p, pins[p]) for p in cell.inputs)})
    elif cell.latch is not None:
        enable = _build_expression(model, parse_function(cell.latch["enable"]), pins)
        data = _build_expression(model, parse_function(cell.latch["data_in"]), pins)
        clear = (_build_expression(model, parse_function(cell.latch["clear"]), pins)
                 if "clear" in cell.latch else model.constant(CONST0))
        state = model.node(LATCH, [enable, data, clear])
        pins[cell.latch["state"]] = state
        pins["IQN"] = model.node(NOT, [state])
        model.latches.append({"state": state, "name": name, "cell": cell.name,
                              "pins": dict((p, pins[p]) for p in cell.inputs)})
    elif cell.statetable is not None:
        clock, data_text, internal = _statetable_latch(cell)
        enable = model.node(NOT, [pins[clock]])
        data = _build_expression(model, parse_function(data_text), pins)
        state = model.node(LATCH, [enable, data, model.constant(CONST0)])
        pins[internal] = state
        model.latches.append({"state": state, "name": name, "cell": cell.name,
                              "pins": dict((p, pins[p]) for p in cell.inputs)})

    for pin, function in functional_outputs.items():
        root = _build_expression(model, parse_function(function), pins)
        node = model.node(BUF, [root])
        model.sites.append((node, kind_out, name + "/" + pin))
        nets = connections.get(pin, [])
        if nets:
            model.drivers[nets[0]] = node


def _add_memory(model, cell, name, connections):
    pins = {}
    outputs = {}
    for pin, bits in connections.items():
        width = len(bits)
        is_output = pin.endswith("DOUT")
        for position, net in enumerate(bits):
            bit_name = "%s[%d]" % (pin, width - 1 - position) if width > 1 or pin.endswith(("ADDR", "DIN", "BM", "DOUT")) else pin
            if is_output:
                node = model.node(MEMOUT)
                outputs[bit_name] = node
                model.drivers[net] = node
            else:
                node = model.node(BUF, [])
                model.pending.append((node, net))
                pins[bit_name] = node
            model.sites.append((node, "macro", name + "/" + bit_name))
    model.memories.append({"name": name, "cell": cell.name, "pins": pins, "outputs": outputs})


def _attach_chains(model, chains):
    by_name = {}
    for index, flop in enumerate(model.flops):
        by_name[flop["name"]] = index
    latch_by_name = {latch["name"]: index for index, latch in enumerate(model.latches)}
    for chain in chains:
        position = 0
        for kind, cell_name in chain["cells"]:
            if kind == "flop":
                if cell_name not in by_name:
                    raise InputError("chain %d names %s, which is not a flop of the netlist" % (chain["index"], cell_name))
                flop = model.flops[by_name[cell_name]]
                if not flop["scan"]:
                    raise InputError("chain %d names %s, which is not a scan flop" % (chain["index"], cell_name))
                if "chain" in flop:
                    raise InputError("%s is in two chains" % cell_name)
                flop["chain"] = (chain["index"], position)
                position += 1
            elif kind == "lockup":
                if cell_name not in latch_by_name:
                    raise InputError("chain %d names lockup %s, which is not a latch" % (chain["index"], cell_name))
        if position != chain["length"]:
            raise InputError("chain %d lists %d flops, its header %d" % (chain["index"], position, chain["length"]))


def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                       "length": int(words[4]), "cells": []}
            chains.append(current)
        elif words[0] in ("flop", "lockup"):
            if current is None:
                raise InputError("%s:%d: cell before a chain" % (path, number))
            current["cells"].append((words[0], words[1].replace("\\", "")))
        elif words[0] == "end":
            current = None
        else:
            raise InputError("%s:%d: unread line" % (path, number))
    return chains


def read_tester(path):
    tester = {"constant": {}, "clock": [], "reset": {}, "xinput": [], "group": {}, "order": []}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        if key == "constant":
            tester["constant"][words[1]] = int(words[2])
        elif key == "clock":
            tester["clock"].append(words[1])
        elif key == "scan_enable":
            tester["scan_enable"] = (words[1], int(words[2]))
        elif key == "reset":
            tester["reset"][words[1]] = int(words[2])
        elif key in ("scan_in", "scan_out", "product", "top"):
            tester[key] = words[1]
        elif key == "xinput":
            tester["xinput"].extend(words[1:])
        elif key == "group":
            tester["group"][words[1]] = words[2:]
            tester["order"].append(words[1])
        elif key in ("shift_period_ns", "capture_period_ns"):
            tester[key] = float(words[1])
        else:
            raise InputError("%s:%d: unread line" % (path, number))
    return tester


def write(model, tester, chains, path):
    def port_base(bit):
        return re.sub(r"\[\d+\]$", "", bit)

    roles = {}
    for bit in model.inputs:
        base = port_base(bit)
        if base in tester["constant"]:
            roles[bit] = "constant %d" % tester["constant"][base]
        elif base in tester["clock"]:
            roles[bit] = "clock"
        elif base == tester["scan_enable"][0]:
            roles[bit] = "scan_enable %d" % tester["scan_enable"][1]
        elif base in tester["reset"]:
            roles[bit] = "reset %d" % tester["reset"][base]
        elif base == tester["scan_in"]:
            roles[bit] = "scan_in %s" % re.search(r"\[(\d+)\]$", bit).group(1)
        elif base in tester["xinput"]:
            roles[bit] = "xinput"
        else:
            raise InputError("input port %s has no role in the tester model" % bit)
    group_of = {}
    for group, ports in tester["group"].items():
        for port in ports:
            group_of[port] = group

    with open(path, "w") as out:
        out.write("model 1\n")
        out.write("nodes %d\n" % len(model.ops))
        for index, (op, fanins) in enumerate(zip(model.ops, model.fanins)):
            out.write("%d %s\n" % (op, " ".join(map(str, fanins))) if fanins else "%d\n" % op)
        for bit, node in model.inputs.items():
            out.write("input %d %s %s %s\n" % (node, bit, group_of.get(port_base(bit), "-"), roles[bit]))
        for bit, node in model.outputs.items():
            base = port_base(bit)
            role = "scan_out " + re.search(r"\[(\d+)\]$", bit).group(1) if base == tester["scan_out"] else "functional"
            out.write("output %d %s %s %s\n" % (node, bit, group_of.get(base, "-"), role))
        for node, kind, name in model.sites:
            out.write("site %d %s %s\n" % (node, kind, name))
        for flop in model.flops:
            chain, position = flop.get("chain", (-1, -1))
            out.write("flop %d %d %d %d %d %d %s %s\n" % (flop["state"], flop["clock"], flop["capture"], flop["clear"],
                                                          chain, position, flop["cell"], flop["name"]))
        for latch in model.latches:
            out.write("latch %d %s %s\n" % (latch["state"], latch["cell"], latch["name"]))
        for memory in model.memories:
            out.write("memory %s %s %d %d\n" % (memory["cell"], memory["name"], len(memory["pins"]), len(memory["outputs"])))
            for pin, node in sorted(memory["pins"].items()):
                out.write("mpin %s %d\n" % (pin, node))
            for pin, node in sorted(memory["outputs"].items()):
                out.write("mout %s %d\n" % (pin, node))
        for chain in chains:
            out.write("chain %d %d %s %s\n" % (chain["index"], chain["length"], chain["scan_in"], chain["scan_out"]))
        for cell, count in sorted(model.physical.items()):
            out.write("physical %s %d\n" % (cell, count))
        out.write("cells %d\n" % model.cell_count)
        out.write("end\n")
