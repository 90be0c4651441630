#!/usr/bin/env python3
"""Plan of a functional ECO: the logic of a new synthesized netlist that differs from the old one.

The old netlist is the routed layout's own and the new one comes from synthesis, so registers,
macros and ports keep their names, while gates and nets do not, and synthesis restructures logic
well away from the change.
So nets are compared by function: both netlists are simulated on the same random values at
every register, macro and port, and a net's signature is its values. A register, macro or
output port whose input values changed is an endpoint to rewire. Its new cone is copied gate by
gate, down to nets whose values some net of the old netlist already has: those are taken from
the layout. Random values can make two different functions look equal, so the ECO'd netlist is
proved equal to the new RTL afterwards. The result is a Tcl file for the layout's ECO stage.
"""
import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# Liberty: output pins, bus widths and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        bus = None
        depth = 0
        pin = None
        with open(path) as source:
            for line in source:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = match.group(1)
                    cells[cell] = {"outputs": set(), "state": False, "buses": {}, "functions": {}}
                if cell:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                        if match.group(1) == "bus":
                            bus = pin
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin and match.group(1) == "output":
                        cells[cell]["outputs"].add(pin)
                    match = re.match(r'function\s*:\s*"([^"]+)"', text)
                    if match and pin:
                        cells[cell]["functions"][pin] = match.group(1)
                    if re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                        cells[cell]["state"] = True
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    cell = None
                    pin = None
                    bus = None
    return cells


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    """Random values of a leaf: a quarter of the patterns mostly 0, a quarter mostly 1, so that
    conditions on many bits at once, such as an idle state, are reached too."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    draw = random.Random(seed)
    quarter = PATTERNS // 4
    uniform = draw.getrandbits(2 * quarter)
    sparse = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
    dense = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
    return uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))


FUNCTIONS = {}


def liberty_to_python(text):
    """Liberty's ! (tightest), ^, * and + as Python operators on bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"values['{token}']"

    def both():
        result = primary()
        while peek() in ("*", "^") or (peek() not in (None, "+", ")") and peek() not in ("*", "^")):
            operator = take() if peek() in ("*", "^") else "*"
            result = f"({result} {'&' if operator == '*' else '^'} {primary()})"
        return result

    def either():
        result = both()
        while peek() == "+":
            take()
            result = f"({result} | {both()})"
        return result

    return either()


def compile_function(text):
    """A Liberty function as a Python function of a dict of bit vectors."""
    if text not in FUNCTIONS:
        FUNCTIONS[text] = eval(f"lambda values: ({liberty_to_python(text)}) & MASK", {"MASK": MASK})
    return FUNCTIONS[text]


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\{)|(\})|(,)")


def net_bits(expr):
    """Net bits of a connection, most significant first."""
    bits = []
    for escaped, plain, *_ in TOKEN.findall(expr + " "):
        if escaped:
            bits.append(escaped)
        elif plain:
            bits.append(plain)
    return bits


class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.library = library
        self.port_widths = {}
        text = open(path).read()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{n}]" for n in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        body = text[text.index(");") + 2:]
        for master, name, pins in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "module", "endmodule"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins):
                bits = net_bits(expr)
                if len(bits) == 1 and not expr.strip().startswith("{"):
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            outputs = self.library[master]["outputs"] if master in self.library else set()
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def is_boundary(self, name):
        master = self.cells[name][0]
        info = self.library.get(master)
        return info is None or info["state"] or not master.startswith("sg13g2_") or master.startswith("sg13g2_tie")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.inputs:
            result = leaf_value(f"port {net}")
        elif net not in self.driver:
            sys.exit(f"eco_plan: {net} has no driver")
        else:
            name, pin = self.driver[net]
            master, connections = self.cells[name]
            if master.startswith("sg13g2_tie"):
                result = MASK if "tiehi" in master else 0
            elif self.is_boundary(name):
                result = leaf_value(f"out {name} {pin}")
            else:
                function = compile_function(self.library[master]["functions"][pin])
                inputs = {input_pin: self.value(input_net) for input_pin, input_net in connections.items()
                          if input_pin not in self.library[master]["outputs"]}
                result = function(inputs)
        self.values[net] = result
        return result

    def depends_on(self, net, names, memo):
        """Whether a net's cone reaches the output of one of the named cells."""
        if net in memo:
            return memo[net]
        memo[net] = False
        if net in self.inputs or net not in self.driver:
            return False
        name = self.driver[net][0]
        if name in names:
            memo[net] = True
        elif not self.is_boundary(name):
            master, connections = self.cells[name]
            memo[net] = any(self.depends_on(input_net, names, memo) for input_pin, input_net in connections.items()
                            if input_pin not in self.library[master]["outputs"])
        return memo[net]

    def kind(self, net):
        """How a net is driven: port, tie, boundary, buffer or gate."""
        if net in self.inputs:
            return "port"
        name = self.driver[net][0]
        master = self.cells[name][0]
        if master.startswith("sg13g2_tie"):
            return "tie"
        if self.is_boundary(name):
            return "boundary"
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return "buffer"
        return "gate"

    def kind_of_cell(self, name):
        master = self.cells[name][0]
        if not master.startswith("sg13g2_"):
            return "macro"
        if master.startswith("sg13g2_tie"):
            return "tie"
        if self.library[master]["state"]:
            return "register"
        return "gate"

    def endpoints(self):
        """Inputs of registers, macros and clock gates, and output ports, with their nets."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if master.startswith("sg13g2_tie") or not self.is_boundary(name):
                continue
            outputs = self.library.get(master, {"outputs": set()})["outputs"]
            for pin, net in connections.items():
                if pin not in outputs and pin.split("[")[0] not in outputs:
                    found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def tcl_name(name):
    """A netlist name as the layout database writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the layout that the ECO changes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--scan", action="append", default=[],
                        help="pattern of a port, INSTANCE/PIN or instance that only the layout's scan has")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    layout_nets = set()
    with open(args.layout) as source:
        in_nets = False
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and line.lstrip().startswith("- "):
                layout_nets.add(line.split()[1])
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # Old nets by their values; ports and register outputs first, buffers last, since the
    # layout keeps the names of the first but may have removed synthesis buffers
    rank = {"port": 0, "boundary": 1, "gate": 2, "buffer": 3}
    old_nets = [net for net in set(old.driver) | old.inputs
                if old.kind(net) in rank and (old.kind(net) != "gate" or tcl_name(net) in layout_nets)]
    old_by_value = {}
    for net in sorted(old_nets, key=lambda net: (rank[old.kind(net)], net)):
        value = old.value(net)
        if value not in (0, MASK):
            old_by_value.setdefault(value, net)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    # A net that reads a new register changed, however rarely that shows in the values
    added = sorted(name for name in new.cells if name not in old.cells)
    added_names = {name for name in added if new.kind_of_cell(name) == "register"}
    added_memo = {}

    def scan_only(text):
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in args.scan)

    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key[0] != "port" and key[0] not in old.cells:
            continue
        if scan_only(key[1] if key[0] == "port" else f"{key[0]}/{key[1]}"):
            continue
        if (key not in old_endpoints or old.value(old_endpoints[key]) != new.value(net)
                or new.depends_on(net, added_names, added_memo)):
            changed.append(key)
    removed = sorted(name for name in old.cells if name not in new.cells)
    added_state = [name for name in added if new.is_boundary(name) and new.kind_of_cell(name) == "register"]
    removed_state = [name for name in removed if old.is_boundary(name) and old.kind_of_cell(name) == "register"
                     and not scan_only(name)]
    unexpected = [name for name in added if new.kind_of_cell(name) == "macro"]
    if unexpected:
        sys.exit(f"eco_plan: macros added: {unexpected}")

    # New cells: the cones of changed endpoints and of added registers
    copies = {}
    references = {}

    def old_reference(old_net):
        kind = old.kind(old_net)
        if kind == "port":
            return ("port", old_net)
        if kind == "boundary":
            return ("pin",) + old.driver[old_net]
        return ("net", old_net)

    def reference(net):
        if net in references:
            return references[net]
        kind = new.kind(net)
        value = new.value(net)
        if kind == "port":
            result = ("port", net)
        elif kind == "tie":
            result = ("tie", "hi" if value else "lo")
        elif kind == "boundary" and new.driver[net][0] in old.cells:
            result = ("pin",) + new.driver[net]
        elif kind != "boundary" and value in old_by_value and not new.depends_on(net, added_names, added_memo):
            result = old_reference(old_by_value[value])
        else:
            name, pin = new.driver[net]
            result = ("new", f"{args.prefix}_{name}", pin)
            references[net] = result
            master, connections = new.cells[name]
            outputs = library[master]["outputs"] if master in library else set()
            copies[name] = None
            inputs = {}
            for input_pin, input_net in connections.items():
                if input_pin in outputs or input_pin.split("[")[0] in outputs:
                    continue
                inputs[input_pin] = reference(input_net)
            copies[name] = inputs
        references[net] = result
        return result

    # Cells that a net's copy would add, without adding them
    def copy_cost(net, seen):
        if net in seen or net in references:
            return 0
        seen.add(net)
        kind = new.kind(net)
        if kind in ("port", "tie") or (kind == "boundary" and new.driver[net][0] in old.cells):
            return 0
        if kind != "boundary" and new.value(net) in old_by_value and not new.depends_on(net, added_names, added_memo):
            return 0
        name = new.driver[net][0]
        master, connections = new.cells[name]
        outputs = library[master]["outputs"]
        return 1 + sum(copy_cost(input_net, seen) for input_pin, input_net in connections.items()
                       if input_pin not in outputs)

    def cone(netlist, net, found):
        if net in found or net in netlist.inputs or net not in netlist.driver:
            return
        name = netlist.driver[net][0]
        if netlist.is_boundary(name):
            return
        found.add(net)
        master, connections = netlist.cells[name]
        for input_pin, input_net in connections.items():
            if input_pin not in netlist.library[master]["outputs"]:
                cone(netlist, input_net, found)

    # A changed endpoint whose new function is its old one combined with one net of the new
    # cone (OR, AND or XOR) keeps its old cone and gets one gate in front of it.
    combiners = {"or": ("sg13g2_or2_1", lambda o, m: o | m), "and": ("sg13g2_and2_1", lambda o, m: o & m),
                 "xor": ("sg13g2_xor2_1", lambda o, m: o ^ m)}
    rewires = []
    patched = 0
    patch_anchors = {}
    for key in changed:
        new_net = new_endpoints[key]
        target = new.value(new_net)
        best = None
        if key in old_endpoints:
            before = old.value(old_endpoints[key])
            candidates = set()
            cone(new, new_net, candidates)
            for net in sorted(candidates):
                value = new.value(net)
                for operator, (master, combine) in combiners.items():
                    if combine(before, value) == target:
                        cost = copy_cost(net, set())
                        if best is None or cost < best[0]:
                            best = (cost, operator, net)
            # Or a mux: the old function where a select net of the new cone is at one value,
            # another net (of the new cone, or the register's own output) where it is at the other
            differs = before ^ target
            own = old.cells[key[0]][1].get("Q") if key[0] in old.cells else None
            sources = sorted(candidates) + ([own] if own in new.driver else [])
            for select in sorted(candidates):
                value = new.value(select)
                for polarity in (1, 0):
                    chosen = value if polarity else MASK ^ value
                    if differs & ~chosen & MASK:
                        continue
                    for source in sources:
                        if (new.value(source) ^ target) & chosen:
                            continue
                        cost = 1 + copy_cost(select, set()) + copy_cost(source, set())
                        if best is None or cost < best[0]:
                            best = (cost, "mux" if polarity else "mux_inverted", source, select)
            full = copy_cost(new_net, set())
            if best is not None and best[0] + 1 >= full:
                best = None
        if best is None:
            rewires.append((key, reference(new_net)))
            continue
        name = f"patch_{patched}"
        patched += 1
        endpoint = ("endpoint", key[0], key[1])
        if best[1] in combiners:
            cost, operator, net = best
            new.cells[name] = (combiners[operator][0], {})
            copies[name] = {"A": endpoint, "B": reference(net)}
        else:
            cost, operator, source, select = best
            new.cells[name] = ("sg13g2_mux2_1", {})
            picked = reference(source)
            if operator == "mux":
                copies[name] = {"A0": endpoint, "A1": picked, "S": reference(select)}
            else:
                copies[name] = {"A0": picked, "A1": endpoint, "S": reference(select)}
        rewires.append((key, ("new", f"{args.prefix}_{name}", "X")))
        patch_anchors[name] = key[0]
    for name in added_state:
        if name in copies:
            continue
        reference(new.cells[name][1]["Q"])

    # Anchors: the old endpoints that each copied cell feeds, for its first position
    anchors = defaultdict(set)
    for (name, pin), ref in rewires:
        if name == "port":
            continue
        stack = [new_endpoints[(name, pin)]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in new.driver:
                continue
            seen.add(net)
            driver = new.driver[net][0]
            if driver not in copies:
                continue
            anchors[driver].add(name)
            if copies[driver] is None:
                continue
            for input_pin, input_net in new.cells[driver][1].items():
                if input_pin in copies[driver]:
                    stack.append(input_net)
    for name, anchor in patch_anchors.items():
        anchors[name].add(anchor)
    # Registers and cells that only feed other new cells take their loads' anchors
    changed_anchor = True
    while changed_anchor:
        changed_anchor = False
        for name, inputs in copies.items():
            for pin, ref in inputs.items():
                if ref[0] == "new":
                    driver = ref[1][len(args.prefix) + 1:]
                    before = len(anchors[driver])
                    anchors[driver] |= anchors[name] if anchors[name] else set()
                    if len(anchors[driver]) != before:
                        changed_anchor = True

    def ref_text(ref):
        kind = ref[0]
        if kind == "new":
            return f"new {tcl_word(tcl_name(ref[1]))} {ref[2]}"
        if kind == "pin":
            return f"pin {tcl_word(tcl_name(ref[1]))} {ref[2]}"
        if kind in ("net", "port"):
            return f"{kind} {tcl_word(tcl_name(ref[1]))}"
        if kind == "endpoint":
            return f"endpoint {tcl_word(tcl_name(ref[1]))} {ref[2]}"
        return f"tie {ref[1]}"

    with open(args.out, "w") as out:
        out.write(f"# ECO plan, written by flow/eco/eco_plan.py from {args.old} and {args.new}\n")
        out.write("set eco_cells {\n")
        for name in sorted(copies):
            master = new.cells[name][0]
            pins = " ".join(f"{{{pin} {ref_text(ref)}}}" for pin, ref in sorted(copies[name].items()))
            anchor = " ".join(tcl_word(tcl_name(a)) for a in sorted(anchors[name])[:8])
            state = 1 if new.is_boundary(name) else 0
            out.write(f"  {{{tcl_word(tcl_name(args.prefix + '_' + name))} {master} {state} {{{pins}}} {{{anchor}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for (name, pin), ref in rewires:
            out.write(f"  {{{tcl_word(tcl_name(name))} {pin} {{{ref_text(ref)}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {\n")
        for name in removed_state:
            out.write(f"  {tcl_word(tcl_name(name))}\n")
        out.write("}\n")

    print(f"eco plan: {patched} endpoints patched in front of their old cone")
    print(f"eco plan: {len(changed)} endpoints rewired, {len(added_state)} registers added, "
          f"{len(removed_state)} removed, {len(copies)} cells to place "
          f"({len(copies) - len(added_state)} gates)")
    by_module = defaultdict(int)
    for name, pin in changed:
        by_module[name.split(".")[0] if name != "port" else "port"] += 1
    for module, count in sorted(by_module.items()):
        print(f"eco plan: endpoints in {module}: {count}")


if __name__ == "__main__":
    main()
