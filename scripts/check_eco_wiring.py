#!/usr/bin/env python3
"""Wiring of a metal-only ECO's final DEF against the DEF it started from."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Sections and header statements
COUNTED_SECTIONS = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                    "SCANCHAINS", "GROUPS")
HEADER_KEYWORDS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
                   "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                   "COMPONENTMASKSHIFT"}
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")

# Sections that may gain entries, because new supply metal can need new generated vias and
# a rerouted net a new spacing rule; an entry of the start DEF must stay as it was.
ADDITIVE_SECTIONS = ("VIAS", "NONDEFAULTRULES")

NET_ATTRIBUTES = {"SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP",
                  "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SPECIAL_ATTRIBUTES = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP",
                      "WEIGHT", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}

# ROUTED and FIXED describe the same metal; only the router treats them differently
WIRING_CLASS = {"ROUTED": "wire", "FIXED": "wire", "COVER": "cover", "NOSHIELD": "noshield"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW",
           "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}

STATEMENT_END = re.compile(r"\s;(?=\s|\Z)")
COMMENT = re.compile(r"(?m)(^|\s)#.*$")
SECTION_START = re.compile(r"(?m)^[ \t]*(?:(" + "|".join(COUNTED_SECTIONS)
                           + r")[ \t]+(\d+)[ \t]*;|(PROPERTYDEFINITIONS)[ \t]*$)")
DESIGN_END = re.compile(r"(?m)^[ \t]*END[ \t]+DESIGN\s*\Z")
LEF_VIA = re.compile(r"(?im)^[ \t]*VIA[ \t]+(\S+)(?:[ \t]+DEFAULT|[ \t]+GENERATE)?[ \t]*$")
CLOCK_PORT = re.compile(r"create_clock\b[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\s*\]")


class DefError(Exception):
    pass


class Net:
    __slots__ = ("connections", "attributes", "shapes", "states")

    def __init__(self, connections, attributes, shapes, states):
        self.connections = connections
        self.attributes = attributes
        self.shapes = shapes
        self.states = states

    def use(self):
        return next((args[0] for keyword, args in self.attributes if keyword == "USE" and args), "")


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.header = {}
        self.sections = {}
        self.nets = {}
        self.special = {}


def statements(text, where):
    pieces = STATEMENT_END.split(text)
    if pieces[-1].strip():
        raise DefError(f"{where}: statement without ';' ({' '.join(pieces[-1].split()[:6])} ...)")
    return [piece for piece in pieces[:-1] if piece.strip()]


def plural(count, noun, nouns=None):
    return f"{count} {noun if count == 1 else nouns or noun + 's'}"


def clip(statement, words=8):
    tokens = statement.split()
    return " ".join(tokens[:words]) + (" ..." if len(tokens) > words else "")


# Routing points

def coordinate(value, previous):
    if value == "*":
        if previous is None:
            raise DefError("'*' without a previous point")
        return previous
    return int(value)


def routing_points(tokens, i, layer, head, special, shapes, vias):
    """Adds the shapes of one wiring statement, from its first point to NEW, '+' or the end."""
    count = len(tokens)
    x = y = None
    start = None
    mask = ""
    emitted = False
    while i < count:
        token = tokens[i]
        if token == "NEW" or token == "+":
            break
        if token == "MASK":
            mask = tokens[i + 1]
            i += 2
            continue
        if token == "(":
            if tokens[i + 3] == ")":
                extension, close = "", i + 3
            elif tokens[i + 4] == ")":
                extension, close = tokens[i + 3], i + 4
            else:
                raise DefError(f"bad point at '{' '.join(tokens[i:i + 5])}'")
            x, y = coordinate(tokens[i + 1], x), coordinate(tokens[i + 2], y)
            point = (x, y, extension)
            if start is not None:
                shapes.append(("wire", layer, head, mask) + ((start, point) if start <= point else (point, start)))
                emitted = True
            start = point
            mask = ""
            i = close + 1
            continue
        if start is None:
            raise DefError(f"'{token}' before the first point")
        if token == "RECT" and not special:
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise DefError("bad RECT")
            left, bottom, right, top = (int(value) for value in tokens[i + 2:i + 6])
            box = (x + min(left, right), y + min(bottom, top), x + max(left, right), y + max(bottom, top))
            shapes.append(("rect", layer, head, mask, box))
            emitted = True
            mask = ""
            i += 7
            continue
        if token == "VIRTUAL" and not special:
            if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                raise DefError("bad VIRTUAL point")
            target = (coordinate(tokens[i + 2], x), coordinate(tokens[i + 3], y))
            shapes.append(("virtual", layer, head, (x, y), target))
            x, y = target
            start = (x, y, "")
            i += 5
            continue
        if token in ("RECT", "VIRTUAL", "(", ")", "DO"):
            raise DefError(f"unexpected '{token}'")
        if token not in vias:
            raise DefError(f"unknown via or keyword '{token}'")
        via = token
        i += 1
        orient = ""
        if i < count and tokens[i] in ORIENTS:
            orient = tokens[i]
            i += 1
        array = ()
        if special and i < count and tokens[i] == "DO":
            if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                raise DefError("bad via array")
            array = tuple(int(value) for value in (tokens[i + 1], tokens[i + 3], tokens[i + 5], tokens[i + 6]))
            i += 7
        shapes.append(("via", layer, head, mask, via, orient, (x, y), array))
        emitted = True
        mask = ""
        # Wiring that goes on after a via lies on the via's other layer
        layer = f"{layer}>{via}"
    if start is None:
        raise DefError("wiring without a point")
    if not emitted:
        shapes.append(("point", layer, head, mask, start))
    return i


def point_list(tokens, i):
    points = []
    x = y = None
    while i < len(tokens) and tokens[i] == "(":
        if tokens[i + 3] != ")":
            raise DefError("bad point")
        x, y = coordinate(tokens[i + 1], x), coordinate(tokens[i + 2], y)
        points.append((x, y))
        i += 4
    return points, i


# Nets

def connections(tokens, i, connected):
    count = len(tokens)
    while i < count and tokens[i] != "+":
        joined = ""
        if tokens[i] == "MUSTJOIN":
            joined = "MUSTJOIN"
            i += 1
        if tokens[i] != "(":
            raise DefError(f"unexpected '{tokens[i]}' in the connections")
        close = tokens.index(")", i)
        inner = tokens[i + 1:close]
        if len(inner) == 2:
            connected.append((inner[0], inner[1], joined))
        elif len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
            connected.append((inner[0], inner[1], joined + "SYNTHESIZED"))
        else:
            raise DefError(f"bad connection '( {' '.join(inner)} )'")
        i = close + 1
    return i


def attribute(tokens, i, attributes):
    keyword = tokens[i]
    end = i + 1
    while end < len(tokens) and tokens[end] != "+":
        end += 1
    attributes.append((keyword, tuple(tokens[i + 1:end])))
    return end


def regular_net(tokens, vias):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError("a net must start with '- name'")
    connected, attributes, shapes, states = [], [], [], set()
    i = connections(tokens, 2, connected)
    count = len(tokens)
    while i < count:
        if tokens[i] != "+":
            raise DefError(f"unexpected '{tokens[i]}'")
        keyword = tokens[i + 1]
        i += 2
        if keyword in WIRING_CLASS:
            states.add(keyword)
            while True:
                layer = tokens[i]
                i += 1
                options = []
                while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                    if tokens[i] == "TAPER":
                        options.append(("TAPER",))
                        i += 1
                    else:
                        options.append((tokens[i], tokens[i + 1]))
                        i += 2
                head = (WIRING_CLASS[keyword],) + tuple(options)
                i = routing_points(tokens, i, layer, head, False, shapes, vias)
                if i < count and tokens[i] == "NEW":
                    i += 1
                    continue
                break
        elif keyword in NET_ATTRIBUTES:
            i = attribute(tokens, i - 1, attributes)
        elif keyword == "SUBNET":
            raise DefError("SUBNET is not supported")
        else:
            raise DefError(f"unknown net keyword '{keyword}'")
    return tokens[1], Net(frozenset(connected), tuple(sorted(attributes)), Counter(shapes), frozenset(states))


def special_net(tokens, vias):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError("a special net must start with '- name'")
    connected, attributes, shapes = [], [], []
    i = connections(tokens, 2, connected)
    count = len(tokens)
    state, shield, shape, mask = "wire", "", "", ""
    while i < count:
        if tokens[i] != "+":
            raise DefError(f"unexpected '{tokens[i]}'")
        keyword = tokens[i + 1]
        i += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            state = WIRING_CLASS.get(keyword, "shield")
            shield = ""
            if keyword == "SHIELD":
                shield = tokens[i]
                i += 1
            if tokens[i] == "+":
                continue
            while True:
                layer, width = tokens[i], int(tokens[i + 1])
                i += 2
                shape = style = ""
                while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                    if tokens[i + 1] == "SHAPE":
                        shape = tokens[i + 2]
                    else:
                        style = tokens[i + 2]
                    i += 3
                head = (state, shield, width, shape, style)
                i = routing_points(tokens, i, layer, head, True, shapes, vias)
                if i < count and tokens[i] == "NEW":
                    i += 1
                    continue
                break
            state, shield, shape, mask = "wire", "", "", ""
        elif keyword == "SHAPE":
            shape = tokens[i]
            i += 1
        elif keyword == "MASK":
            mask = tokens[i]
            i += 1
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[i]
            i += 1
            if tokens[i] == "+" and tokens[i + 1] == "MASK":
                mask = tokens[i + 2]
                i += 3
            points, i = point_list(tokens, i)
            head = (state, shield, 0, shape, "")
            if keyword == "RECT":
                if len(points) != 2:
                    raise DefError("a RECT needs two points")
                (ax, ay), (bx, by) = points
                shapes.append(("rect", layer, head, mask, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
            else:
                if len(points) < 3:
                    raise DefError("a POLYGON needs three points or more")
                shapes.append(("polygon", layer, head, mask, tuple(points)))
            state, shield, shape, mask = "wire", "", "", ""
        elif keyword == "VIA":
            via = tokens[i]
            if via not in vias:
                raise DefError(f"unknown via '{via}'")
            i += 1
            if tokens[i] == "+" and tokens[i + 1] == "MASK":
                mask = tokens[i + 2]
                i += 3
            orient = ""
            if tokens[i] in ORIENTS:
                orient = tokens[i]
                i += 1
            points, i = point_list(tokens, i)
            if not points:
                raise DefError("a VIA needs a point")
            head = (state, shield, 0, shape, "")
            for point in points:
                shapes.append(("via", "", head, mask, via, orient, point, ()))
            state, shield, shape, mask = "wire", "", "", ""
        elif keyword in SPECIAL_ATTRIBUTES:
            i = attribute(tokens, i - 1, attributes)
        else:
            raise DefError(f"unknown special net keyword '{keyword}'")
    return tokens[1], Net(frozenset(connected), tuple(sorted(attributes)), Counter(shapes), frozenset())


# Reading a DEF

def read_def(path, lef_vias):
    design = Design(path)
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read: {error}")
    text = COMMENT.sub(r"\1", text)
    end = DESIGN_END.search(text)
    if not end:
        raise DefError("no END DESIGN at the end of the file")
    body = text[:end.start()]

    header = []
    position = 0
    while True:
        found = SECTION_START.search(body, position)
        if not found:
            header.append(body[position:])
            break
        header.append(body[position:found.start()])
        name = found.group(1) or found.group(3)
        closing = re.compile(r"(?m)^[ \t]*END[ \t]+" + name + r"[ \t]*$").search(body, found.end())
        if not closing:
            raise DefError(f"{name} has no END {name}")
        if name in design.sections:
            raise DefError(f"{name} appears twice")
        items = statements(body[found.end():closing.start()], name)
        if found.group(2) is not None and int(found.group(2)) != len(items):
            raise DefError(f"{name} declares {found.group(2)} entries and holds {len(items)}")
        design.sections[name] = items
        position = closing.end()

    for statement in statements("".join(header), "header"):
        tokens = statement.split()
        if tokens[0] not in HEADER_KEYWORDS:
            raise DefError(f"unknown statement '{clip(statement)}'")
        if tokens[0] == "DESIGN":
            design.name = tokens[1]
        design.header.setdefault(tokens[0], Counter())[" ".join(tokens)] += 1
    missing = [name for name in REQUIRED_SECTIONS if name not in design.sections]
    if missing or not design.name:
        raise DefError("missing " + ", ".join(missing or ["DESIGN"]))

    vias = lef_vias | {item.split()[1] for item in design.sections.get("VIAS", [])}
    for name, reader, table in (("NETS", regular_net, design.nets), ("SPECIALNETS", special_net, design.special)):
        for statement in design.sections.pop(name):
            tokens = statement.split()
            try:
                net, parsed = reader(tokens, vias)
            except (DefError, IndexError, ValueError) as error:
                detail = str(error) if isinstance(error, DefError) else "statement ends too early"
                raise DefError(f"{name} '{clip(statement, 3)}': {detail}")
            if net in table:
                raise DefError(f"{name}: net {net} appears twice")
            table[net] = parsed
    for name, items in design.sections.items():
        design.sections[name] = Counter(" ".join(item.split()) for item in items)
    return design


# Describing differences

def describe(shape):
    kind, layer, head = shape[0], shape[1], shape[2]
    extra = "" if head[0] == "wire" else f" {head[0]}"
    if kind == "wire":
        (ax, ay, ae), (bx, by, be) = shape[4], shape[5]
        text = f"{layer} ( {ax} {ay}{' ' + ae if ae else ''} ) ( {bx} {by}{' ' + be if be else ''} )"
    elif kind == "via":
        text = f"{shape[4]} at ( {shape[6][0]} {shape[6][1]} ) on {layer or 'its own layers'}"
    elif kind == "rect":
        text = f"{layer} rect {' '.join(str(value) for value in shape[4])}"
    elif kind == "polygon":
        text = f"{layer} polygon " + " ".join(f"( {x} {y} )" for x, y in shape[4])
    elif kind == "virtual":
        text = f"{layer} virtual ( {shape[3][0]} {shape[3][1]} ) to ( {shape[4][0]} {shape[4][1]} )"
    else:
        text = f"{layer} point ( {shape[4][0]} {shape[4][1]} )"
    if len(head) == 5 and head[2]:
        text += f" width {head[2]}"
    if len(head) == 5 and head[3]:
        text += f" {head[3]}"
    return text + extra


def shape_layer(shape):
    return shape[1].split(">")[0] or "via"


def compare_nets(start, final, clock_ports, report):
    changed = {}
    states_only = 0
    for name in sorted(start.nets.keys() | final.nets.keys()):
        before, after = start.nets.get(name), final.nets.get(name)
        reasons = []
        if after is None:
            reasons.append("missing from the final DEF")
            report.append((name, "missing", "net"))
        elif before is None:
            reasons.append("not in the start DEF")
            report.append((name, "added", "net"))
        else:
            if before.connections != after.connections:
                lost = sorted(before.connections - after.connections)
                gained = sorted(after.connections - before.connections)
                reasons.append(f"connections changed ({len(lost)} removed, {len(gained)} added)")
                report.extend((name, "removed", f"connection {item[0]} {item[1]}") for item in lost)
                report.extend((name, "added", f"connection {item[0]} {item[1]}") for item in gained)
            if before.attributes != after.attributes:
                reasons.append("attributes changed")
                for keyword, args in sorted(set(before.attributes) ^ set(after.attributes)):
                    change = "removed" if (keyword, args) in before.attributes else "added"
                    report.append((name, change, f"+ {keyword} {' '.join(args)}"))
            if before.shapes != after.shapes:
                lost = sorted((before.shapes - after.shapes).elements(), key=str)
                gained = sorted((after.shapes - before.shapes).elements(), key=str)
                first = describe(lost[0]) if lost else describe(gained[0])
                reasons.append(f"wiring changed ({plural(len(lost), 'shape')} removed, {len(gained)} added; "
                               f"first {'removed' if lost else 'added'}: {first})")
                report.extend((name, "removed", describe(shape)) for shape in lost)
                report.extend((name, "added", describe(shape)) for shape in gained)
            elif before.states != after.states:
                states_only += 1
        if reasons:
            nets = [net for net in (before, after) if net is not None]
            clock = (name.startswith("clknet_") or name in clock_ports
                     or any(net.use() == "CLOCK" for net in nets)
                     or any(pin[0] == "PIN" and pin[1] in clock_ports for net in nets for pin in net.connections))
            changed[name] = (clock, "; ".join(reasons))
    return changed, states_only


def compare_special(start, final, report):
    failures = []
    added = Counter()
    for name in sorted(start.special.keys() | final.special.keys()):
        before, after = start.special.get(name), final.special.get(name)
        if before is None or after is None:
            where = "missing from the final DEF" if after is None else "not in the start DEF"
            failures.append(f"special net {name}: {where}")
            report.append(("special", name, "missing" if after is None else "added", "net"))
            continue
        supply = before.use() in SUPPLY_USES
        lost = before.shapes - after.shapes
        gained = after.shapes - before.shapes
        reasons = []
        if before.connections != after.connections:
            reasons.append("connections changed")
        if before.attributes != after.attributes:
            reasons.append("attributes changed")
        if lost:
            first = sorted(lost.elements(), key=str)[0]
            reasons.append(f"{plural(sum(lost.values()), 'shape')} of the start DEF missing or changed "
                           f"(first: {describe(first)})")
        if gained and not supply:
            reasons.append(f"{plural(sum(gained.values()), 'shape')} added")
        for shape in sorted(lost.elements(), key=str):
            report.append(("special", name, "removed", describe(shape)))
        for shape in sorted(gained.elements(), key=str):
            report.append(("supply" if supply else "special", name, "added", describe(shape)))
        if supply:
            for shape, count in gained.items():
                added[shape_layer(shape)] += count
        if reasons:
            failures.append(f"{'supply' if supply else 'special'} net {name}: " + "; ".join(reasons))
    return failures, added


def compare_sections(start, final, report):
    failures, notes = [], []
    missing = sorted(start.sections.keys() - final.sections.keys())
    if missing:
        raise DefError(f"{final.path}: no {', '.join(missing)}, which the start DEF has")

    # Cells are compared here as well as in sign-off's frozen check, so that this check alone
    # never passes a moved, swapped, added or removed cell.
    blocks = [(name, start.header.get(name, Counter()), final.header.get(name, Counter()))
              for name in sorted(start.header.keys() | final.header.keys())]
    blocks += [(name, start.sections.get(name), final.sections[name]) for name in sorted(final.sections)]
    for name, before, after in blocks:
        if before is None:
            failures.append(f"section {name}: not in the start DEF")
            continue
        if before == after:
            continue
        lost = sorted((before - after).elements())
        gained = sorted((after - before).elements())
        report.extend(("section", name, "removed", item) for item in lost)
        report.extend(("section", name, "added", item) for item in gained)
        if name in ADDITIVE_SECTIONS and not lost:
            notes.append(f"{name}: {plural(len(gained), 'entry', 'entries')} added, every entry of the start DEF kept")
            continue
        labels_lost = {item.split()[1] if item.startswith("- ") else item for item in lost}
        labels_gained = {item.split()[1] if item.startswith("- ") else item for item in gained}
        altered = labels_lost & labels_gained
        failures.append(f"section {name}: {len(labels_lost - altered)} removed, {len(labels_gained - altered)} added, "
                        f"{len(altered)} changed (first: {clip((lost or gained)[0])})")
    return failures, notes


def read_lef_vias(paths):
    vias = set()
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise DefError(f"cannot read the LEF: {error}")
        vias.update(LEF_VIA.findall(text))
    if not vias:
        raise DefError("no via in " + " ".join(paths))
    return vias


def read_list(path):
    names = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise DefError(f"cannot read the net list: {error}")
    for line in lines:
        line = COMMENT.sub(r"\1", line).strip()
        if line:
            names.append(line.split()[0])
    return names


def read_clock_ports(paths, extra):
    ports = set(extra)
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise DefError(f"cannot read the constraints: {error}")
        for found in CLOCK_PORT.finditer(text):
            ports.update(found.group(1).split())
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the final DEF of the release the ECO starts from")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="the ECO's net list, one DEF net name a line")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with the vias that the DEFs name")
    parser.add_argument("--report", help="a TSV of every changed item")
    parser.add_argument("--level", help="name in the verdict, the final DEF's design by default")
    parser.add_argument("--sdc", action="append", default=[], help="constraints whose create_clock ports are clocks")
    parser.add_argument("--clock-port", action="append", default=[], help="a further clock port")
    args = parser.parse_args()

    # Inputs
    try:
        listed = read_list(args.nets)
        clock_ports = read_clock_ports(args.sdc, args.clock_port)
        lef_vias = read_lef_vias(args.lef)
    except DefError as error:
        print(f"eco wiring: ERROR {error}")
        return 2
    designs = []
    for path in (args.start, args.final):
        try:
            designs.append(read_def(path, lef_vias))
        except DefError as error:
            print(f"eco wiring: ERROR {path}: {error}")
            return 2
    start, final = designs
    if start.name != final.name:
        print(f"eco wiring: ERROR the start DEF is of {start.name} and the final DEF of {final.name}")
        return 2
    level = args.level or final.name
    print(f"eco wiring: {level}: start {args.start} ({start.name}, {len(start.nets)} nets), "
          f"final {args.final} ({final.name}, {len(final.nets)} nets), {len(set(listed))} listed nets, "
          f"clock ports {' '.join(sorted(clock_ports)) or 'none'}")

    # Comparison
    report = []
    net_report = []
    changed, states_only = compare_nets(start, final, clock_ports, net_report)
    special_failures, added = compare_special(start, final, report)
    try:
        section_failures, notes = compare_sections(start, final, report)
    except DefError as error:
        print(f"eco wiring: ERROR {error}")
        return 2

    # Net list
    list_failures = []
    counts = Counter(listed)
    for name in sorted(name for name, count in counts.items() if count > 1):
        list_failures.append(f"list: net {name} is listed {counts[name]} times")
    for name in sorted(set(listed) - start.nets.keys() - final.nets.keys()):
        list_failures.append(f"list: net {name} is in neither DEF")

    # Findings, clock nets first
    on_list = set(listed)
    offending = sorted((name for name in changed if name not in on_list), key=lambda name: (not changed[name][0], name))
    for name in offending:
        clock, reasons = changed[name]
        print(f"FAIL {'clock net' if clock else 'net'} {name}: {reasons}")
    for line in special_failures + section_failures + list_failures:
        print(f"FAIL {line}")

    listed_changed = sorted(name for name in changed if name in on_list)
    for name in listed_changed:
        if changed[name][0]:
            print(f"note: listed net {name} is a clock net and changed")
    for name in sorted(on_list - changed.keys()):
        if name in start.nets or name in final.nets:
            print(f"note: listed net {name} did not change")
    if states_only:
        print(f"note: {plural(states_only, 'net')} changed only between ROUTED and FIXED")
    for note in notes:
        print(f"note: {note}")

    if args.report:
        rows = []
        for name, change, item in net_report:
            kind = "listed" if name in on_list else ("clock" if changed.get(name, (False,))[0] else "net")
            rows.append((kind, name, change, item))
        rows.extend(report)
        with open(args.report, "w") as handle:
            handle.write("class\tname\tchange\titem\n")
            handle.writelines("\t".join(row) + "\n" for row in rows)

    # Verdict
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(added.items())) or "none"
    shields = sum(added.values())
    failures = len(offending) + len(special_failures) + len(section_failures) + len(list_failures)
    if failures:
        clocks = sum(1 for name in offending if changed[name][0])
        print(f"eco wiring: FAIL {level}: {plural(len(offending), 'changed net')} off the list ({clocks} clock), "
              f"{plural(len(special_failures), 'special net')}, {plural(len(section_failures), 'section')}, "
              f"{plural(len(list_failures), 'list entry', 'list entries')}")
        return 1
    print(f"eco wiring: PASS {level}: {len(final.nets)} nets, {len(listed_changed)} on the list of "
          f"{len(on_list)} changed, {shields} supply shapes added (per layer {layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
