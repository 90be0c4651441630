#!/usr/bin/env python3
"""Crosstalk on the reset, set, enable and test-control nets of a routed level."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Shares of the supply that the summary counts nets above
THRESHOLDS = (0.30, 0.35, 0.40, 0.45)

# Pins of macros and hardened blocks that carry control signals
CONTROL_PINS = {
    "rst_n": "reset",
    "scan_en": "scan-enable",
    "test_mode": "test-mode",
    "mbist_start": "mbist",
    "A_BIST_EN": "mbist",
    "B_BIST_EN": "mbist",
}

# Ports whose nets, and the buffer trees behind them, are control nets
CONTROL_PORTS = {
    "rst_n": "reset",
    "cfg_rst_n": "reset",
    "trst_n": "tap-reset",
    "scan_en": "scan-enable",
    "test_mode": "test-mode",
    "mbist_start": "mbist",
}

# Capacitance units in fF, time units in ps and resistance units in ohm
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
TIME_UNITS = {"FS": 1e-3, "PS": 1.0, "NS": 1e3, "US": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

LOAD_VARIABLE = "total_output_net_capacitance"
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")


class InputError(Exception):
    pass


def plain(name):
    """DEF and SPEF escape brackets, dots and dollars differently, so names are compared bare."""
    return name.replace("\\", "")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
LIBERTY_KEEP = {"library", "cell", "pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "test_cell",
                "type", "statetable", "timing", "cell_rise", "cell_fall", "rise_transition", "fall_transition",
                "lu_table_template"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                stack.pop()
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            follow = tokens[index + 1]
            if follow == ":":
                if stack[-1] is not None:
                    stack[-1].attrs.setdefault(token, tokens[index + 2])
                index += 3
                continue
            if follow != "(":
                raise InputError(f"{path}: unexpected '{token} {follow}'")
            close = tokens.index(")", index + 2)
            args = [arg for arg in tokens[index + 2:close] if arg != ","]
            index = close + 1
            parent = stack[-1]
            if index < count and tokens[index] == "{":
                group = Group(token, args) if parent is not None and token in LIBERTY_KEEP else None
                if group is not None:
                    parent.groups.append(group)
                stack.append(group)
                index += 1
            elif parent is not None:
                parent.attrs.setdefault(token, args)
    except (IndexError, ValueError):
        raise InputError(f"{path}: Liberty ends inside a statement") from None
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries[0]


def bus_bits(group, types):
    """Bit indices of a bus group from its bus_type."""
    kind = types.get(group.attrs.get("bus_type"))
    if kind is None:
        raise InputError(f"bus {group.args[0]} has no type")
    first, last = int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def pin_range(name):
    """Bit indices that a pin group inside a bus names, or None for all of them."""
    found = re.fullmatch(r"(.+)\[(\d+)(?::(\d+))?\]", name)
    if not found:
        return None
    first = int(found.group(2))
    last = int(found.group(3)) if found.group(3) is not None else first
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_curve(group, templates, time_scale, cap_scale):
    """A delay or transition table at its smallest input transition, as (loads in fF, values in ps).

    Loads is None where the table does not depend on the load.
    """
    template = templates.get(group.args[0]) if group.args else None
    attrs = dict(template.attrs) if template is not None else {}
    attrs.update(group.attrs)
    rows = [numbers([row]) for row in attrs.get("values", [])]
    if not rows or not all(rows):
        raise InputError(f"table {group.kind} without values")
    variables = [attrs.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [numbers(attrs[f"index_{axis}"]) if f"index_{axis}" in attrs else None for axis in (1, 2)]
    if LOAD_VARIABLE not in variables:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        first = 0
        if variables[0] in SLEW_VARIABLES and indices[0] and len(indices[0]) == len(values):
            first = min(range(len(values)), key=lambda at: indices[0][at])
        return None, [values[first] * time_scale]
    axis = variables.index(LOAD_VARIABLE)
    loads = indices[axis]
    if loads is None:
        raise InputError(f"table {group.kind} without load index")
    if variables[1 - axis] in SLEW_VARIABLES:
        slews = indices[1 - axis]
        first = min(range(len(slews)), key=lambda at: slews[at])
        values = rows[first] if axis == 1 else [row[first] for row in rows]
    elif variables[1 - axis] is None:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
    else:
        raise InputError(f"table {group.kind} over {variables[1 - axis]}")
    if len(values) != len(loads):
        raise InputError(f"table {group.kind} has {len(values)} values for {len(loads)} loads")
    pairs = sorted(zip(loads, values))
    if any(later[0] <= earlier[0] for earlier, later in zip(pairs, pairs[1:])):
        raise InputError(f"table {group.kind} repeats a load index")
    return [load * cap_scale for load, _ in pairs], [value * time_scale for _, value in pairs]


def at_load(curve, load):
    """Linear in the load, held at the first point and extended past the last."""
    loads, values = curve
    if loads is None or len(loads) == 1 or load <= loads[0]:
        return values[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            step = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return values[index - 1] + step * (values[index] - values[index - 1])


def ramp_factor(library, edge):
    """Full 0 to 100% ramp over the Liberty's transition value."""
    try:
        lower = float(library.attrs.get(f"slew_lower_threshold_pct_{edge}", 20))
        upper = float(library.attrs.get(f"slew_upper_threshold_pct_{edge}", 80))
        derate = float(library.attrs.get("slew_derate_from_library", 1))
    except ValueError:
        raise InputError(f"cannot read the slew thresholds of {library.args[0]}") from None
    if not 0 <= lower < upper <= 100 or derate <= 0:
        raise InputError(f"slew thresholds {lower} and {upper}, derate {derate} in {library.args[0]}")
    return derate * 100 / (upper - lower)


def library_scale(path, library):
    load_unit = library.attrs.get("capacitive_load_unit")
    if not isinstance(load_unit, list) or len(load_unit) != 2 or load_unit[1].upper() not in CAP_UNITS:
        raise InputError(f"{path}: no capacitive_load_unit")
    found = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", str(library.attrs.get("time_unit", "")))
    if not found or found.group(2).upper() not in TIME_UNITS:
        raise InputError(f"{path}: no time_unit")
    return (float(found.group(1)) * TIME_UNITS[found.group(2).upper()],
            float(load_unit[0]) * CAP_UNITS[load_unit[1].upper()])


def read_cells(paths):
    """Pin directions, capacitances, roles and output tables of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        time_scale, scale = library_scale(path, library)
        ramps = {edge: ramp_factor(library, edge) for edge in ("rise", "fall")}
        templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
        types = {group.args[0]: group for group in library.children("type")}
        for cell in library.children("cell"):
            cell_types = dict(types)
            cell_types.update({group.args[0]: group for group in cell.children("type")})
            pins = {}
            arcs = defaultdict(list)
            for group in cell.children("pin"):
                for name in group.args:
                    pins[name] = dict(group.attrs)
                    arcs[name].extend(group.children("timing"))
            for bus in cell.children("bus") + cell.children("bundle"):
                name = bus.args[0]
                bits = bus_bits(bus, cell_types) if bus.kind == "bus" else []
                for bit in bits:
                    pins[f"{name}[{bit}]"] = dict(bus.attrs)
                    arcs[f"{name}[{bit}]"].extend(bus.children("timing"))
                for group in bus.children("pin"):
                    indices = pin_range(group.args[0])
                    for bit in indices if indices is not None else bits:
                        pins.setdefault(f"{name}[{bit}]", dict(bus.attrs)).update(group.attrs)
                        arcs[f"{name}[{bit}]"].extend(group.children("timing"))
            roles = {}
            for group in cell.children("ff") + cell.children("latch"):
                for attribute, role in (("clear", "reset"), ("preset", "set")):
                    for name in re.findall(r"[A-Za-z_]\w*", group.attrs.get(attribute, "")):
                        roles[name] = role
            for test in cell.children("test_cell"):
                for group in test.children("pin"):
                    if group.attrs.get("signal_type") == "test_scan_enable":
                        for name in group.args:
                            roles[name] = "scan-enable"
            for name, attrs in pins.items():
                if attrs.get("clock_gate_enable_pin") == "true":
                    roles[name] = "cg-enable"
                elif attrs.get("clock_gate_test_pin") == "true":
                    roles[name] = "scan-enable"
            inputs = [name for name, attrs in pins.items() if attrs.get("direction") == "input"]
            outputs = [name for name, attrs in pins.items() if attrs.get("direction") == "output"]
            repeater = None
            sequential = any(cell.children(kind) for kind in ("ff", "latch", "statetable"))
            if len(inputs) == 1 and len(outputs) == 1 and not sequential:
                function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
                if function == inputs[0]:
                    repeater = "buffer"
                elif function in ("!" + inputs[0], inputs[0] + "'"):
                    repeater = "inverter"
            # Delay and full-ramp transition against load of every output pin
            delays = {}
            edges = {}
            for name in outputs:
                delays[name] = []
                edges[name] = []
                for timing in arcs[name]:
                    for kind in ("cell_rise", "cell_fall"):
                        delays[name].extend(table_curve(group, templates, time_scale, scale)
                                            for group in timing.children(kind))
                    for kind, edge in (("rise_transition", "rise"), ("fall_transition", "fall")):
                        for group in timing.children(kind):
                            loads, values = table_curve(group, templates, time_scale, scale)
                            edges[name].append((loads, [value * ramps[edge] for value in values]))
            cells[cell.args[0]] = {
                "delays": delays,
                "edges": edges,
                "direction": {name: attrs.get("direction", "") for name, attrs in pins.items()},
                "cap": {name: float(attrs["capacitance"]) * scale for name, attrs in pins.items()
                        if "capacitance" in attrs},
                "roles": roles,
                "input": inputs[0] if repeater else None,
                "repeater": repeater,
            }
    return cells


# DEF

ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def def_statements(lines):
    """Statements of one DEF section, as token lists."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            if tokens:
                raise InputError("DEF section ends inside a statement")
            return
        for token in line.split():
            if token == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise InputError("DEF ends inside a section")


def routed_length(tokens, start):
    """Length of a net's regular wiring, in DEF units, from the token after + ROUTED."""
    length = 0
    previous = None
    index = start
    skip_next_point = False
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ROUTE_KINDS:
            break
        if token == "NEW" or token in ROUTE_KINDS:
            previous = None
        elif token == "RECT":
            skip_next_point = True
        elif token == "VIRTUAL":
            virtual = True
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close
            if skip_next_point:
                skip_next_point = False
            else:
                if len(values) < 2:
                    raise InputError(f"bad DEF point {values}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and not virtual:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                virtual = False
        index += 1
    return length


def read_def(path):
    design = {"components": {}, "ports": {}, "nets": {}}
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(handle):
                    design["components"][plain(tokens[1])] = tokens[2]
            elif words[0] == "PINS":
                for tokens in def_statements(handle):
                    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else ""
                    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
                    design["ports"][plain(tokens[1])] = {"net": plain(net), "direction": direction}
            elif words[0] == "NETS":
                for tokens in def_statements(handle):
                    name = plain(tokens[1])
                    pins = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        close = tokens.index(")", index)
                        pins.append((plain(tokens[index + 1]), tokens[index + 2]))
                        index = close + 1
                    length = 0
                    for position, token in enumerate(tokens):
                        if token in ROUTE_KINDS and tokens[position - 1] == "+":
                            length += routed_length(tokens, position)
                            break
                    design["nets"][name] = {"pins": pins, "length": length}
    if units is None or "name" not in design or not design["nets"]:
        raise InputError(f"{path}: no units, design name or nets")
    for net in design["nets"].values():
        net["length"] /= units
    return design


# SPEF

def read_spef(path, wanted):
    """Total and coupling capacitance of every net in fF, and the node map and parasitics of the wanted nets.

    Nodes are kept as the file writes them, so a name shared by a net and an instance stays apart.
    """
    names = {}
    nets = {}
    detail = {}
    node_net = {}
    net_id = {}
    unit = None
    ohms = None
    delimiter = ":"
    section = None
    current = None
    kept = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                unit = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                if len(words) != 3 or words[2].upper() not in RES_UNITS:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                ohms = float(words[1]) * RES_UNITS[words[2].upper()]
            elif head == "*DELIMITER":
                delimiter = words[1]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*D_NET", "*R_NET"):
                if unit is None or ohms is None:
                    raise InputError(f"{path}: nets before *C_UNIT and *R_UNIT")
                name = plain(names.get(words[1], words[1]))
                current = nets[name] = {"total": float(words[2]) * unit, "coupling": 0.0}
                net_id[words[1]] = name
                kept = None
                if name in wanted:
                    kept = detail[name] = {"id": words[1], "conn": [], "couplings": [], "res": None}
                section = "net"
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
                if kept is not None:
                    kept["res"] = []
            elif head == "*INDUC":
                section = "net"
            elif head == "*END":
                section = None
                current = None
                kept = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "conn" and head in ("*I", "*P"):
                if len(words) < 3:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                node_net[words[1]] = name
                if kept is not None:
                    owner, _, pin = words[1].rpartition(delimiter) if head == "*I" else ("", "", words[1])
                    kept["conn"].append((words[1], plain(names.get(owner, owner)), plain(names.get(pin, pin)),
                                         words[2]))
            elif section == "cap":
                if len(words) == 4:
                    current["coupling"] += float(words[3]) * unit
                    if kept is not None:
                        kept["couplings"].append((words[1], words[2], float(words[3]) * unit))
                elif len(words) != 3:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
            elif section == "res":
                if len(words) != 4:
                    raise InputError(f"{path}:{number}: cannot read {line.strip()}")
                if kept is not None:
                    kept["res"].append((words[1], words[2], float(words[3]) * ohms))
            elif head == "*PORTS":
                section = None
    if not nets:
        raise InputError(f"{path}: no nets")
    if current is not None:
        raise InputError(f"{path}: ends inside a net")
    for name, net in nets.items():
        if net["coupling"] > net["total"] * (1 + 1e-6) + 1e-9:
            raise InputError(f"{path}: {name} couples {net['coupling']:.4f} fF of {net['total']:.4f} fF")
    return {"path": path, "nets": nets, "detail": detail, "node_net": node_net, "net_id": net_id,
            "delimiter": delimiter}


def node_owner(spef, node):
    """Net of a node: a pin or port in some net's *CONN, or an internal node named after its net."""
    if node in spef["node_net"]:
        return spef["node_net"][node]
    owner, found, _ = node.rpartition(spef["delimiter"])
    return spef["net_id"].get(owner) if found else None


# Router's named nets

def read_router(path):
    named = {}
    summary = None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["net", "figure"]:
        raise InputError(f"{path}: no header 'net<TAB>figure'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        if fields[0] == "summary":
            summary = dict(item.partition("=")[::2] for item in fields[1].split())
            continue
        try:
            named[plain(fields[0])] = float(fields[1])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'") from None
    keys = ("found", "flip", "named", "unnamed")
    if summary is None or not all(summary.get(key, "").isdigit() for key in keys):
        raise InputError(f"{path}: no summary row with the router's counts")
    summary = {key: int(summary[key]) for key in keys}
    if summary["named"] != len(named):
        raise InputError(f"{path}: the summary says {summary['named']} named nets, the file lists {len(named)}")
    return named, summary


# Control nets

def connect(design, cells):
    """Driver and load pins of every net, and the net on each input pin."""
    components = design["components"]
    driver_of = {}
    loads_of = defaultdict(list)
    net_at = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port = design["ports"].get(pin)
                if port is None:
                    raise InputError(f"net {name} names the unknown port {pin}")
                if port["direction"] == "INPUT":
                    driver_of[name] = ("PIN", pin)
                continue
            master = components.get(instance)
            if master is None:
                raise InputError(f"net {name} names the unknown instance {instance}")
            cell = cells.get(master)
            if cell is None:
                raise InputError(f"no Liberty cell for {master} ({instance})")
            direction = cell["direction"].get(pin)
            if direction is None:
                raise InputError(f"{master} has no pin {pin} ({instance})")
            if direction == "output":
                driver_of[name] = (instance, pin)
            elif direction == "input":
                loads_of[name].append((instance, pin))
                net_at[(instance, pin)] = name
    return driver_of, loads_of, net_at


def classify(design, cells, driver_of, loads_of, net_at):
    """Classes of every control net: those at control pins and ports, and their buffer trees."""
    components = design["components"]
    classes = defaultdict(set)
    for name, loads in loads_of.items():
        for instance, pin in loads:
            role = cells[components[instance]]["roles"].get(pin) or CONTROL_PINS.get(pin)
            if role:
                classes[name].add(role)

    output_of = {instance: name for name, (instance, pin) in driver_of.items() if instance != "PIN"}

    # Forward from the control ports through buffers and inverters
    for port, role in CONTROL_PORTS.items():
        entry = design["ports"].get(port)
        if entry is None or entry["direction"] != "INPUT":
            continue
        pending = [entry["net"]]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            classes[name].add(role)
            for instance, pin in loads_of.get(name, []):
                if cells[components[instance]]["repeater"] and instance in output_of:
                    pending.append(output_of[instance])

    # Back through the buffers and inverters that drive each control net
    pending = [name for name in classes if classes[name]]
    while pending:
        name = pending.pop()
        instance, pin = driver_of.get(name, ("PIN", None))
        if instance == "PIN":
            continue
        cell = cells[components[instance]]
        upstream = net_at.get((instance, cell["input"])) if cell["repeater"] else None
        if upstream is None:
            continue
        added = classes[name] - classes[upstream]
        if added:
            classes[upstream] |= added
            pending.append(upstream)
    return {name: roles for name, roles in classes.items() if roles}


# Figures

def hold_resistance(cell, pin, load):
    """Largest slope of delay against load at the net's own load over every arc to the pin, in ohm.

    The slope of the delay against load is the usual effective drive resistance of a cell output.
    It is taken on the table segment that holds the load (the first one below it, the last one above),
    since the slope at small loads also holds the output's own swing and is several times larger.
    None without a table.
    """
    slopes = []
    for loads, values in cell["delays"].get(pin, []):
        if loads is None or len(loads) < 2:
            continue
        index = 1
        while index < len(loads) - 1 and loads[index] < load:
            index += 1
        slopes.append((values[index] - values[index - 1]) / (loads[index] - loads[index - 1]))
    return max(slopes) * 1e3 if slopes else None


def fastest_edge(fast_cells):
    """Fastest full-ramp output transition of any cell in the fast Liberty, at its smallest load."""
    best = None
    for master, cell in fast_cells.items():
        for pin, curves in cell["edges"].items():
            for _, values in curves:
                if values[0] > 0 and (best is None or values[0] < best[0]):
                    best = (values[0], f"{master}/{pin}")
    if best is None:
        raise InputError("no output transition table in the fast Liberty")
    return best


def wire_tree(detail, driver):
    """Resistance from the driver node to every node of the net's RC tree, or a reason to go without it."""
    if detail["res"] is None:
        return None, "no *RES section"
    if driver not in {node for resistor in detail["res"] for node in resistor[:2]}:
        return None, "driver node missing"
    links = defaultdict(list)
    for number, (first, second, ohms) in enumerate(detail["res"]):
        links[first].append((second, ohms, number))
        links[second].append((first, ohms, number))
    distance = {driver: 0.0}
    used = set()
    pending = [driver]
    while pending:
        node = pending.pop()
        for other, ohms, number in links[node]:
            if number in used:
                continue
            used.add(number)
            if other in distance:
                return None, "resistor loop"
            distance[other] = distance[node] + ohms
            pending.append(other)
    return distance, None


class Aggressors:
    """Full-ramp edge in ps of the net on the far side of a coupling capacitor, at the fast corner."""

    def __init__(self, design, cells, fast_cells, driver_of, port_driver):
        self.design = design
        self.cells = cells
        self.fast_cells = fast_cells
        self.driver_of = driver_of
        self.port_driver = port_driver
        self.fastest, self.fastest_pin = fastest_edge(fast_cells)
        self.known = {}
        self.defaulted = defaultdict(set)

    def pin_cap(self, name):
        total = 0.0
        for instance, pin in self.design["nets"][name]["pins"]:
            if instance != "PIN":
                master = self.design["components"][instance]
                cell = self.fast_cells.get(master) or self.cells[master]
                total += cell["cap"].get(pin, 0.0)
        return total

    def edge(self, spef, node):
        name = node_owner(spef, node)
        key = (spef["path"], name or node)
        if key in self.known:
            return self.known[key]
        instance, pin = self.driver_of.get(name, (None, None))
        reason = None
        if name is None or name not in self.design["nets"]:
            reason = "not in the layout"
        elif instance is None:
            reason = "no driver"
        elif instance == "PIN" and self.port_driver is None:
            reason = "port"
        else:
            master, pin = self.port_driver if instance == "PIN" else (self.design["components"][instance], pin)
            cell = self.fast_cells.get(master)
            if cell is None:
                reason = "no fast Liberty"
            elif not cell["edges"].get(pin):
                reason = "no transition table"
        if reason:
            self.defaulted[reason].add(key)
            value = self.fastest
        else:
            load = spef["nets"][name]["total"] + self.pin_cap(name)
            value = min(at_load(curve, load) for curve in cell["edges"][pin])
            if value <= 0:
                raise InputError(f"{master}/{pin} gives an edge of {value:.2f} ps at {load:.2f} fF ({name})")
        self.known[key] = value
        return value


def driven_figure(spef, name, driver, hold, aggressors):
    """Devgan's bound: every coupling capacitor times the resistance up to the driver, over the aggressor's edge.

    Returns the share of the supply, or None and the reason that the net takes the charge-sharing figure alone.
    """
    detail = spef["detail"][name]
    instance, pin = driver
    owner_name = "" if instance == "PIN" else instance
    nodes = [node for node, owner, port, _ in detail["conn"] if owner == owner_name and port == pin]
    if len(nodes) != 1:
        return None, "driver node missing"
    distance, reason = wire_tree(detail, nodes[0])
    if distance is None:
        return None, reason
    own = {node for node, _, _, _ in detail["conn"]}
    delimiter = spef["delimiter"]

    def mine(node):
        return node in own or node.rpartition(delimiter)[0] == detail["id"]

    total = 0.0
    for first, second, coupled in detail["couplings"]:
        if mine(first) and not mine(second):
            victim, other = first, second
        elif mine(second) and not mine(first):
            victim, other = second, first
        elif mine(first):
            continue
        else:
            raise InputError(f"{spef['path']}: coupling {first} {second} of {name} touches no node of it")
        if victim not in distance:
            return None, "node off the tree"
        total += (hold + distance[victim]) * coupled / aggressors.edge(spef, other)
    # ohm times fF over ps
    return total * 1e-3, None


def figures(design, cells, spefs, router, driver_of, loads_of, classes, aggressors):
    """One row a net, from the extraction that gives it the largest coupling figure."""
    rows = []
    missing = []
    components = design["components"]
    for name, roles in classes.items():
        found = [spef for spef in spefs if name in spef["nets"]]
        missing.extend((name, spef["path"]) for spef in spefs if name not in spef["nets"])
        if not found:
            continue
        pin_cap = 0.0
        for instance, pin in design["nets"][name]["pins"]:
            if instance != "PIN":
                pin_cap += cells[components[instance]]["cap"].get(pin, 0.0)
        instance, pin = driver_of.get(name, (None, None))
        hold = None
        if instance is None:
            driver = "-"
        elif instance == "PIN":
            driver = f"port {pin}"
        else:
            driver = components[instance]

        # Each extraction's two figures, the smaller of which decides
        # A port's net is held by the driver that the constraints give the port.
        candidates = []
        for spef in found:
            entry = spef["nets"][name]
            total = entry["total"] + pin_cap
            charge = entry["coupling"] / total if total > 0 else 0.0
            hold = None
            if instance == "PIN" and aggressors.port_driver is not None:
                master, port_pin = aggressors.port_driver
                hold = hold_resistance(cells[master], port_pin, total)
            elif instance not in (None, "PIN"):
                hold = hold_resistance(cells[driver], pin, total)
            if instance is None:
                driven, alone = None, "no driver"
            elif instance == "PIN" and aggressors.port_driver is None:
                driven, alone = None, "port driver"
            elif hold is None:
                driven, alone = None, "driver without delay table"
            else:
                driven, alone = driven_figure(spef, name, (instance, pin), hold, aggressors)
            coupling = charge if driven is None else min(charge, driven)
            candidates.append((coupling, total, charge, driven, alone, entry, hold))
        coupling, total, charge, driven, alone, parasitics, hold = max(candidates, key=lambda item: item[0])

        routed = router.get(name)
        rows.append({
            "net": name,
            "class": ",".join(sorted(roles)),
            "driver": driver,
            "loads": len(loads_of.get(name, [])),
            "length": design["nets"][name]["length"],
            "coupling_ff": parasitics["coupling"],
            "total_ff": total,
            "hold": hold,
            "charge": charge,
            "driven": driven,
            "alone": alone,
            "coupling": coupling,
            "router": routed,
            "figure": max(coupling, routed or 0.0),
        })
    rows.sort(key=lambda row: (-row["figure"], row["net"]))
    return rows, sorted(missing)


def cells_of(row):
    """Hold resistance, driven figure and router figure as printed, with - where there is none."""
    hold = f"{row['hold']:.0f}" if row["hold"] is not None else "-"
    driven = f"{row['driven']:.3f}" if row["driven"] is not None else "-"
    router = f"{row['router']:.2f}" if row["router"] is not None else "-"
    return hold, driven, router


def write_table(rows, bound, out):
    width = max([len(row["net"]) for row in rows] + [3])
    out.write(f"{'net':<{width}}  {'class':<24} {'driver':<22} {'loads':>5} {'length_um':>9} {'coupling_fF':>11} "
              f"{'total_fF':>9} {'hold_ohm':>8} {'charge':>6} {'driven':>6} {'coupling':>8} {'router':>6} "
              f"{'figure':>6}  verdict\n")
    for row in rows:
        hold, driven, router = cells_of(row)
        verdict = "over" if row["figure"] > bound else "ok"
        out.write(f"{row['net']:<{width}}  {row['class']:<24} {row['driver']:<22} {row['loads']:>5} "
                  f"{row['length']:>9.1f} {row['coupling_ff']:>11.2f} {row['total_ff']:>9.2f} {hold:>8} "
                  f"{row['charge']:>6.3f} {driven:>6} {row['coupling']:>8.3f} {router:>6} {row['figure']:>6.3f}  "
                  f"{verdict}\n")


def write_tsv(rows, bound, path):
    with open(path, "w") as out:
        out.write("net\tclass\tdriver\tloads\tlength_um\tcoupling_fF\ttotal_fF\thold_ohm\tcharge\tdriven\t"
                  "coupling\trouter\tfigure\tverdict\n")
        for row in rows:
            hold, _, router = cells_of(row)
            driven = f"{row['driven']:.4f}" if row["driven"] is not None else "-"
            verdict = "over" if row["figure"] > bound else "ok"
            out.write(f"{row['net']}\t{row['class']}\t{row['driver']}\t{row['loads']}\t{row['length']:.1f}\t"
                      f"{row['coupling_ff']:.3f}\t{row['total_ff']:.3f}\t{hold}\t{row['charge']:.4f}\t{driven}\t"
                      f"{row['coupling']:.4f}\t{router}\t{row['figure']:.4f}\t{verdict}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the level")
    parser.add_argument("--spef", type=Path, action="append", required=True,
                        help="extracted parasitics of the same layout; with several, each net takes the worst")
    parser.add_argument("--liberty", type=Path, action="append", required=True,
                        help="slow Liberty of the cells, macros and blocks, once a file")
    parser.add_argument("--fast-liberty", type=Path, action="append", required=True,
                        help="fast Liberty of the same, for the aggressors' edges, once a file")
    parser.add_argument("--port-driver", metavar="CELL/PIN",
                        help="the driving cell that the constraints give every input port, such as sg13g2_buf_4/X")
    parser.add_argument("--router", type=Path, required=True, help="the router's named nets (tools/router_noise.tcl)")
    parser.add_argument("--bound", type=float, required=True, help="largest share of the supply that a net may move")
    parser.add_argument("--tsv", type=Path, help="also write the table here")
    parser.add_argument("--rows", type=int, help="print only this many rows of the table")
    parser.add_argument("--record-only", action="store_true",
                        help="list the nets over the bound without failing on them")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.router] + args.spef + args.liberty + args.fast_liberty:
            if not path.is_file():
                raise InputError(f"no file {path}")
        cells = read_cells(args.liberty)
        fast_cells = read_cells(args.fast_liberty)
        design = read_def(args.def_file)
        router, summary = read_router(args.router)
        driver_of, loads_of, net_at = connect(design, cells)
        classes = classify(design, cells, driver_of, loads_of, net_at)
        spefs = [read_spef(path, classes) for path in args.spef]
        port_driver = None
        if args.port_driver:
            master, _, pin = args.port_driver.partition("/")
            if master not in cells or master not in fast_cells or not pin:
                raise InputError(f"no port driver {args.port_driver} in the Liberty files")
            port_driver = (master, pin)
        aggressors = Aggressors(design, cells, fast_cells, driver_of, port_driver)
        strays = sorted(name for name in router if name not in classes)
        rows, missing = figures(design, cells, spefs, router, driver_of, loads_of, classes, aggressors)
    except (InputError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"control noise: ERROR {error}")
        return 1

    level = design["name"]
    print(f"control noise: {level}, {len(rows)} control nets, bound {args.bound:.2f} of the supply")
    print("Charge is coupling over total capacitance, as if nothing held the net. Driven is Devgan's bound for the")
    print("RC tree held by its driver, the sum of R times Cc over the aggressor's full-ramp edge, with R the slow")
    print("driver's hold_ohm plus the wire up to the capacitor. Both are upper bounds of the same peak glitch, so the")
    print("smaller one is a bound too and is the coupling figure. The figure of a net is the larger of that and the")
    print("router's estimate, where the router names the net. Aggressors driven by a port, by nothing, or by a cell")
    print("or block without a fast transition table take the fastest edge of the fast Liberty at its smallest load,")
    print(f"{aggressors.fastest:.1f} ps ({aggressors.fastest_pin}).")
    print()
    shown = rows[:args.rows] if args.rows else rows
    write_table(shown, args.bound, sys.stdout)
    if len(shown) < len(rows):
        print(f"... {len(rows) - len(shown)} more rows")
    print()
    if args.tsv:
        write_tsv(rows, args.bound, args.tsv)

    counts = defaultdict(int)
    for row in rows:
        for role in row["class"].split(","):
            counts[role] += 1
    print("control noise: nets by class: " + ", ".join(f"{role} {count}" for role, count in sorted(counts.items())))
    print("control noise: nets above " + ", ".join(
        f"{threshold:.2f}: {sum(row['figure'] > threshold for row in rows)}" for threshold in THRESHOLDS))
    alone = defaultdict(int)
    for row in rows:
        if row["alone"]:
            alone[row["alone"]] += 1
    print(f"control noise: {sum(alone.values())} nets take the charge figure alone"
          + "".join(f", {reason} {count}" for reason, count in sorted(alone.items())))
    print(f"control noise: {sum(len(keys) for keys in aggressors.defaulted.values())} aggressor nets take the fastest "
          "edge" + "".join(f", {reason} {len(keys)}" for reason, keys in sorted(aggressors.defaulted.items())))
    named = ", ".join(f"{name} {figure:.2f}" for name, figure in router.items()) or "none"
    print(f"control noise: router found {summary['found']}, could flip {summary['flip']}, named {named}")

    failed = False
    for name in strays:
        print(f"FAIL: the router names {name}, which is not a control net of {args.def_file}")
        failed = True
    for name, path in missing:
        print(f"FAIL: control net {name} is not in {path}")
        failed = True
    over = [row for row in rows if row["figure"] > args.bound]
    for row in over:
        if row["router"] is not None and row["router"] >= row["coupling"]:
            source = "router"
        elif row["driven"] is None:
            source = "coupling, charge alone"
        else:
            source = f"coupling, charge {row['charge']:.3f} and driven {row['driven']:.3f}"
        message = (f"{row['net']} ({row['class']}) may move by {row['figure']:.3f} of the supply ({source}), "
                   f"over the bound {args.bound:.2f}")
        print(("over: " if args.record_only else "FAIL: ") + message)
    # Nets that the router counts as flippable but never named are taken as over the bound
    unnamed = summary["unnamed"]
    if unnamed:
        message = f"the router counts {unnamed} more nets that could flip and names none of them"
        print(("over: " if args.record_only else "FAIL: ") + message)
    if failed:
        print(f"control noise: ERROR {level}, inputs do not match")
        return 1
    if args.record_only:
        print(f"control noise: RECORD {level}, {len(over) + unnamed} of {len(rows)} nets over {args.bound:.2f}, "
              "not judged")
        return 0
    if over or unnamed:
        print(f"control noise: FAIL {level}, {len(over) + unnamed} of {len(rows)} nets over {args.bound:.2f}")
        return 1
    print(f"control noise: PASS {level}, every one of {len(rows)} nets at or under {args.bound:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
