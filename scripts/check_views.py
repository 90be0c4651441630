#!/usr/bin/env python3
"""Compare a level's timing views with the port timing of its routed layout, one corner at a time."""

import argparse
import bisect
import re
import sys
from pathlib import Path

from pin_order import read_pins
from power_variant import five_taps

TOLERANCE_NS = 0.010
DELAY_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
               "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall")}
BOUNDED = "bounded"


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"check_views: cannot read {path}: {error.strerror}")


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.finditer(r'\s*(?:(?P<open>[A-Za-z_][\w.]*\s*\([^)]*\)\s*\{)|(?P<close>\})|'
                         r'(?P<complex>[A-Za-z_][\w.]*\s*\([^;]*\)\s*;)|'
                         r'(?P<simple>[A-Za-z_][\w.]*\s*:\s*[^;]*;))', text)
    root = Group("root", "")
    stack = [root]
    position = 0
    for token in tokens:
        if token.start() != position and text[position:token.start()].strip():
            sys.exit(f"check_views: {path}: cannot read '{text[position:token.start()].strip()[:60]}'")
        position = token.end()
        if token.group("open"):
            kind, name = re.match(r"([\w.]+)\s*\(([^)]*)\)", token.group("open")).groups()
            group = Group(kind, name.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif token.group("close"):
            stack.pop()
            if not stack:
                sys.exit(f"check_views: {path}: unbalanced braces")
        elif token.group("complex"):
            key, value = re.match(r"([\w.]+)\s*\((.*)\)\s*;", token.group("complex"), re.S).groups()
            stack[-1].complex.setdefault(key, []).append(value)
        else:
            key, value = re.match(r"([\w.]+)\s*:\s*(.*);", token.group("simple"), re.S).groups()
            stack[-1].attributes[key] = value.strip().strip('"')
    if text[position:].strip() or len(stack) != 1:
        sys.exit(f"check_views: {path}: the file ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        sys.exit(f"check_views: {path}: expected one library with one cell")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def lookup(table, templates, point):
    """The table's value at point (variable name -> value), interpolated linearly."""
    values = numbers(" ".join(table.complex["values"]))
    if table.name == "scalar":
        return values[0]
    template = templates[table.name]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        key = f"index_{index}"
        points = numbers(table.complex.get(key, template.complex.get(key, [""]))[0])
        if variable not in point:
            sys.exit(f"check_views: no operating point for {variable}")
        axes.append((points, point[variable]))
    if len(values) != (len(axes[0][0]) * (len(axes[1][0]) if len(axes) > 1 else 1)):
        sys.exit(f"check_views: table of template {table.name} has {len(values)} values")

    def weights(points, value):
        if len(points) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_right(points, value), 1), len(points) - 1)
        share = (value - points[upper - 1]) / (points[upper] - points[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    columns = len(axes[1][0]) if len(axes) > 1 else 1
    second = weights(*axes[1]) if len(axes) > 1 else [(0, 1.0)]
    return sum(w1 * w2 * values[i1 * columns + i2] for i1, w1 in weights(*axes[0]) for i2, w2 in second)


def view_arcs(library):
    """{(port, clock port, edge, check): [timing groups]} of the view's one cell."""
    cell = library.find("cell")[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = {}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CHECK_TYPES:
                check, edge = CHECK_TYPES[kind]
                arcs.setdefault((pin.name, clock, edge, check), []).append(timing)
            elif kind in DELAY_TYPES:
                check = "early" if "sdf_cond" in timing.attributes else "late"
                arcs.setdefault((pin.name, clock, DELAY_TYPES[kind], check), []).append(timing)
    return arcs


def view_value(key, timings, templates, load):
    port, clock, edge, check = key
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    tables = ("rise_constraint", "fall_constraint") if check in ("setup", "hold") else ("cell_rise", "cell_fall")
    values = [lookup(table, templates, point) for timing in timings for table in timing.groups if table.kind in tables]
    if not values:
        sys.exit(f"check_views: {port} has a {check} arc to {clock} without tables")
    return min(values) if check == "early" else max(values)


def parse_report(path):
    """The report's design, corner and mode, and for each (port, clock port, edge, check) the
    binding clock check, BOUNDED where the constraints bound the paths only by a max or min
    delay, or None where no path is timed."""
    text = read(path)
    header = re.match(r"# (\S+) (\S+) (\S+)\n", text)
    if not header:
        sys.exit(f"check_views: {path} has no header line")
    blocks = re.split(r"^== ", text[header.end():], flags=re.M)
    if blocks[0].strip():
        sys.exit(f"check_views: {path}: text before the first port")
    paths = {}
    for block in blocks[1:]:
        title, _, body = block.partition("\n")
        key = tuple(title.split())
        if len(key) != 4:
            sys.exit(f"check_views: {path}: cannot read '== {title}'")
        found = [summarize(key, "Startpoint" + part, path) for part in body.split("Startpoint")[1:]]
        if not found:
            if "No paths found." not in body:
                sys.exit(f"check_views: {path}: neither a path nor 'No paths found.' under '== {title}'")
            paths[key] = None
            continue
        checks = [summary for summary in found if summary is not BOUNDED]
        if not checks:
            paths[key] = BOUNDED
        else:
            pick = min if key[3] == "early" else max
            paths[key] = pick(checks, key=lambda summary: summary["value"])
    return header.groups(), paths


def report_lines(body):
    """(cap, delay, time, description) of each line of a path; absent columns are None."""
    lines = []
    for line in body.splitlines():
        match = re.match(r"\s*((?:-?\d+\.\d+\s+){1,3})(?:[\^v] )?(\S.*?)\s*$", line)
        if not match:
            continue
        values = [float(value) for value in match.group(1).split()]
        lines.append(tuple([None] * (3 - len(values)) + values) + (match.group(2),))
    return lines


def summarize(key, body, path):
    port, clock, edge, check = key
    lines = report_lines(body)

    # The closing summary repeats the arrival and required times, so each line counts once
    times, delays = {}, {}
    for cap, delay, time, description in lines:
        times.setdefault(description, time)
        if delay is not None:
            delays.setdefault(description, delay)
    edges = [time for cap, delay, time, description in lines if re.match(r"clock \S+ \((rise|fall) edge\)$", description)]
    if "data arrival time" not in times:
        sys.exit(f"check_views: {path}: a path without arrival under {' '.join(key)}")
    if not edges or "max_delay" in times or "min_delay" in times:
        return BOUNDED
    arrival = times["data arrival time"]
    if check in ("late", "early"):
        loads = [cap for cap, delay, time, description in lines if cap is not None]
        if not loads:
            sys.exit(f"check_views: {path}: no load under {' '.join(key)}")
        return {"value": arrival - edges[0], "load": loads[-1]}

    # A requirement as the view states it: from the clock edge at the clock port, without the
    # clock uncertainty and the pessimism credit, which the top applies itself.
    port_time = times.get(f"{port} (in)")
    if len(edges) < 2:
        return BOUNDED
    if port_time is None or "data required time" not in times:
        sys.exit(f"check_views: {path}: incomplete path under {' '.join(key)}")
    required = (times["data required time"] - delays.get("clock uncertainty", 0.0)
                - delays.get("clock reconvergence pessimism", 0.0))
    if check == "setup":
        return {"value": edges[1] + arrival - port_time - required}
    return {"value": required - edges[1] - (arrival - port_time)}


def parse_lef(path):
    """The macro's size, {pin: (use, [(layer, box)])} and the obstructed layers."""
    text = re.sub(r"#.*", "", read(path))
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"check_views: {path}: expected one macro")
    body = macros[0][1]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"check_views: {path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return tuple(float(value) for value in size.groups()), pins, layers


def check_abstract(lef_path, def_path, taps):
    """The abstract against its routed DEF: size, each pin's layer and place, supply pins and taps."""
    (width, height), pins, obstructed = parse_lef(lef_path)
    text = read(def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in
                      re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    signals, supplies = read_pins(def_path)
    problems = []
    if abs(width - (x1 - x0)) > 0.001 or abs(height - (y1 - y0)) > 0.001:
        problems.append(f"size {width} by {height} against the die's {x1 - x0:.3f} by {y1 - y0:.3f}")

    def covers(net, layer, x, y):
        return any(shape_layer == layer and left - 1e-6 <= x <= right + 1e-6 and bottom - 1e-6 <= y <= top + 1e-6
                   for shape_layer, (left, bottom, right, top) in pins.get(net, ("", []))[1])

    for edge, x, y, name, layer, pin_scale in signals:
        if name not in pins:
            problems.append(f"{name} is missing")
        elif not covers(name, layer, x / pin_scale - x0, y / pin_scale - y0):
            problems.append(f"{name} has no {layer} shape at its place on the {edge} edge")
    extra = set(name for name, (use, _) in pins.items() if use == "SIGNAL") - set(pin[3] for pin in signals)
    problems.extend(f"{name} is not in the layout" for name in sorted(extra))
    for net, layer, left, bottom, right, top in supplies:
        if not covers(net, layer, (left + right) / 2 - x0, (bottom + top) / 2 - y0):
            problems.append(f"{net} has no {layer} shape at ({left:.3f}, {bottom:.3f})")
    tap_count = 0
    if taps:
        for net, points in five_taps(Path(def_path)).items():
            for x, y in points:
                tap_count += 1
                if not covers(net, "TopMetal2", x - x0, y - y0):
                    problems.append(f"the {net} tap at ({x:.3f}, {y:.3f}) is on none of its pin shapes")
    if not obstructed:
        problems.append("no obstructions")

    name = Path(lef_path).stem
    nets = sorted(set(supply[0] for supply in supplies))
    print(f"check_views {name} abstract: {len(signals)} signal pins, supply pins {', '.join(nets) or 'none'}"
          f"{f', {tap_count} taps' if taps else ''}, obstructions on {', '.join(sorted(obstructed)) or 'no layer'}")
    if not nets:
        problems.append("no supply pins")
    for problem in problems[:20]:
        print(f"  FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", help="an abstract, checked against its routed DEF instead of a timing view")
    parser.add_argument("--def", dest="def_file", help="the routed DEF of the abstract")
    parser.add_argument("--taps", action="store_true", help="the abstract must carry the chip's five taps per rail")
    parser.add_argument("--view", help="the timing view of one corner")
    parser.add_argument("--report", action="append",
                        help="port report of the same layout and corner; the first in the view's own mode, "
                             "later ones in other modes, for arcs that the first has no clock check for")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="in ns (default %(default)s)")
    args = parser.parse_args()
    if args.lef or args.def_file:
        if not (args.lef and args.def_file):
            parser.error("--lef needs --def")
        return check_abstract(args.lef, args.def_file, args.taps)
    if not (args.view and args.report):
        parser.error("give --view and --report, or --lef and --def")

    library = parse_liberty(args.view)
    templates = {group.name: group for group in library.groups if group.kind.endswith("_template")}
    arcs = view_arcs(library)
    reports = [parse_report(path) for path in args.report]
    design, corner, mode = reports[0][0]
    problems = []
    if library.name != f"{design}_{corner}":
        problems.append(f"view {library.name} against the report of {design} at {corner}")
    for (other_design, other_corner, other_mode), _ in reports[1:]:
        if (other_design, other_corner) != (design, corner):
            problems.append(f"report of {other_design} at {other_corner} ({other_mode}) among those of {design} at {corner}")

    for (_, _, report_mode), paths in reports:
        for key, summary in paths.items():
            if summary not in (None, BOUNDED) and key not in arcs:
                port, clock, edge, check = key
                problems.append(f"{port}: the layout has a {check} path from {clock} {edge} ({report_mode}) that the view lacks")

    # A port and clock pair that the constraints bound by a max delay has its hold check cut with it
    bounded_pairs = {f"{key[0]}:{key[1]}" for _, paths in reports for key, summary in paths.items()
                     if summary is BOUNDED}

    worst = {}
    compared = {}
    bounded = set()
    for key in sorted(arcs):
        port, clock, edge, check = key
        found = [(report_mode, paths[key]) for (_, _, report_mode), paths in reports
                 if paths.get(key) not in (None, BOUNDED)]
        if not found:
            if f"{port}:{clock}" in bounded_pairs:
                bounded.add(f"{port}:{clock}")
            else:
                problems.append(f"{port}: no report has a path for the view's {check} arc from {clock} {edge}")
            continue
        report_mode, summary = found[0]
        compared[report_mode] = compared.get(report_mode, 0) + 1
        value = view_value(key, arcs[key], templates, summary.get("load", 0.0))
        difference = value - summary["value"]
        if abs(difference) >= abs(worst.get(check, (0.0,))[0]):
            worst[check] = (difference, port, value, summary["value"])
        if abs(difference) > args.tolerance:
            problems.append(f"{port}: {check} from {clock} {edge} is {value:.4f} ns in the view and "
                            f"{summary['value']:.4f} ns in the layout ({report_mode}, {difference:+.4f})")

    counts = ", ".join(f"{count} in {report_mode}" for report_mode, count in compared.items())
    print(f"check_views {design} {corner}: {sum(compared.values())} arcs compared ({counts or 'none'}), "
          f"tolerance {args.tolerance:.3f} ns")
    labels = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}
    for check, label in labels.items():
        if check in worst:
            difference, port, value, measured = worst[check]
            print(f"  {label:24} worst {difference:+.4f} ns at {port} (view {value:.4f}, layout {measured:.4f})")
    if bounded:
        names = sorted(bounded)
        print(f"  not compared, bounded by a max or min delay only: {len(names)} port and clock pairs "
              f"({', '.join(names)})")
    if not compared:
        problems.append("nothing compared")
    for problem in problems[:20]:
        print(f"  FAIL {problem}")
    if len(problems) > 20:
        print(f"  FAIL and {len(problems) - 20} more")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
