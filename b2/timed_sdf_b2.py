#!/usr/bin/env python3
"""What B2's timed runs leave out of the SDF, and an SDF copy with the SRAMs' BIST clock arcs."""

import argparse
import re
import sys
from collections import defaultdict

TRIPLET = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
SDF_LINE = re.compile(r"^\[sdf\] (\S+) \(\w+, scope (\S+)\): (.*)$")
CLOCK_ARC = re.compile(r"^(\s*)\(IOPATH (\w)_CLK (\S+) (.*)$")


def cell_blocks(lines):
    """(cell type, instance, lines) of every CELL entry, and the lines outside them."""
    cells = []
    current = None
    depth = 0
    for line in lines:
        if current is None and depth == 1 and line.lstrip().startswith("(CELL"):
            current = []
        if current is not None:
            current.append(line)
        depth += line.count("(") - line.count(")")
        if current is not None and depth == 1:
            text = "".join(current[:3])
            celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', text).group(1)
            instance = re.search(r"\(INSTANCE ?([^)]*)\)", text).group(1)
            cells.append((celltype, instance, current))
            current = None
    return cells


def largest(text):
    """Largest value of the triplets in a row, in ns."""
    values = [float(value) for triplet in TRIPLET.findall(text) for value in triplet if value]
    return max(values) if values else 0.0


def corner_paths(items, name):
    paths = {}
    for item in items or []:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"timed sdf: {name} wants CORNER=PATH, not {item}")
        paths.setdefault(corner, []).append(path)
    return paths


def read_annotation(logs):
    """Each SDF file's annotation figures, the same in every log that reads it."""
    figures = {}
    for log in logs:
        found = False
        for line in open(log):
            match = SDF_LINE.match(line.strip())
            if not match:
                continue
            found = True
            path, text = match.group(1), match.group(3)
            numbers = {
                "wires": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
                "infeasible": r"(\d+) infeasible",
                "coverage": r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)",
            }
            row = {}
            for key, pattern in numbers.items():
                hit = re.search(pattern, text)
                if not hit:
                    sys.exit(f"timed sdf: {log}: no {key} figures in '{line.strip()}'")
                row[key] = tuple(int(value) for value in hit.groups())
            if path in figures and figures[path] != row:
                sys.exit(f"timed sdf: {path} is annotated differently in {log}")
            figures[path] = row
        if not found:
            sys.exit(f"timed sdf: no annotation lines in {log}")
    return figures


def partition_instances(netlist, partition):
    text = open(netlist).read()
    instances = re.findall(r"^\s*" + re.escape(partition) + r"\s+(\S+)\s*\(", text, re.M)
    if not instances:
        sys.exit(f"timed sdf: no instance of {partition} in {netlist}")
    return instances


def left_out(args):
    top = corner_paths(args.top_sdf, "--top-sdf")
    lane = corner_paths(args.lane_sdf, "--lane-sdf")
    logs = corner_paths(args.log, "--log")
    lanes = partition_instances(args.top_netlist, args.partition)
    failed = False

    print(f"timed sdf: {len(lanes)} instances of {args.partition} ({' '.join(lanes)})")
    for corner in sorted(top, reverse=True):
        figures = read_annotation(logs.get(corner, []))
        top_sdf, lane_sdf = top[corner][0], lane[corner][0]
        for path in (top_sdf, lane_sdf):
            if path not in figures:
                sys.exit(f"timed sdf: no log of the {corner} corner reads {path}")

        # Wires from the top into the lanes' pins, which the simulator cannot annotate
        into = [largest(line) for line in open(top_sdf)
                if line.lstrip().startswith("(INTERCONNECT") and line.split()[2].split("/")[0] in lanes]
        total, applied, unresolved = figures[top_sdf]["wires"]
        print(f"timed sdf {corner}: {len(into)} wires into the lanes' pins, longest {max(into, default=0):.4f} ns; "
              f"the simulator left {unresolved} unresolved")
        if len(into) != unresolved:
            print(f"timed sdf {corner}: FAIL, {len(into)} wires end on lane pins but {unresolved} are unresolved")
            failed = True

        # Rows counted but not applied, and the output-port wires that round to nothing at 1 ps
        for name, path in (("top", top_sdf), ("lane", lane_sdf)):
            total, applied, unresolved = figures[path]["wires"]
            short = [largest(line) for line in open(path) if line.lstrip().startswith("(INTERCONNECT")
                     and "/" not in line.split()[2] and largest(line) < 0.0005]
            print(f"timed sdf {corner}: {name}, {total - applied - unresolved} of {total} wires neither applied nor "
                  f"unresolved; {len(short)} wires to output ports are below 0.5 ps "
                  f"(longest {max(short, default=0) * 1000:.1f} ps)")

        # SRAM read arcs: the functional clocks' against the BIST clocks' (none in the kit's Liberty)
        for path in (top_sdf, lane_sdf):
            arcs = defaultdict(list)
            for celltype, _, lines in cell_blocks(open(path).readlines()):
                if not celltype.startswith("RM_IHPSG13"):
                    continue
                for line in lines:
                    match = re.match(r"\s*\(IOPATH (\w+) (\w+)", line)
                    if match:
                        arcs[(celltype, match.group(1))].append(largest(line))
            for (celltype, clock), values in sorted(arcs.items()):
                print(f"timed sdf {corner}: {celltype} {clock} to read data {min(values):.3f} to {max(values):.3f} ns "
                      f"({len(values)} rows)")
            for celltype in sorted({key[0] for key in arcs}):
                bist = sum(len(values) for (kind, clock), values in arcs.items() if kind == celltype and "BIST" in clock)
                print(f"timed sdf {corner}: {celltype} BIST clock to read data: {bist} rows, the model's 1.0 ns applies")

        # Negative limits the simulator could not turn into delays, and paths left at the model's values
        for name, path in (("top", top_sdf), ("lane", lane_sdf)):
            partial, _, default_rows = figures[path]["coverage"]
            print(f"timed sdf {corner}: {name}, {figures[path]['infeasible'][0]} infeasible sets of negative limits, "
                  f"{partial} partly annotated instances, {default_rows} path rows at the model's values")

    if failed:
        sys.exit(1)


def bist_arcs(args):
    lines = open(args.source).readlines()
    if not lines or not lines[0].startswith("(DELAYFILE"):
        sys.exit(f"timed sdf: {args.source} is no SDF file")
    added = 0
    output = []
    inside_sram = False
    for line in lines:
        match = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
        if match:
            inside_sram = match.group(1).startswith("RM_IHPSG13")
        output.append(line)
        arc = CLOCK_ARC.match(line)
        if inside_sram and arc:
            indent, port, pin, rest = arc.groups()
            output.append(f"{indent}(IOPATH {port}_BIST_CLK {pin} {rest}\n")
            added += 1
    if added == 0:
        sys.exit(f"timed sdf: {args.source} has no SRAM clock arc to copy")
    with open(args.target, "w") as handle:
        handle.writelines(output)
    print(f"timed sdf: wrote {args.target}, {added} functional clock arcs copied to the BIST clocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    figures = commands.add_parser("left-out", help="figures of what the timed runs leave out")
    figures.add_argument("--top-sdf", action="append", required=True, help="CORNER=PATH")
    figures.add_argument("--lane-sdf", action="append", required=True, help="CORNER=PATH")
    figures.add_argument("--log", action="append", required=True, help="CORNER=PATH of a timed run")
    figures.add_argument("--top-netlist", required=True)
    figures.add_argument("--partition", default="rmi_lane_b2")

    copy = commands.add_parser("bist-arcs", help="copy each SRAM clock-to-data arc to its BIST clock")
    copy.add_argument("source")
    copy.add_argument("target")

    args = parser.parse_args()
    if args.command == "left-out":
        left_out(args)
    else:
        bist_arcs(args)


if __name__ == "__main__":
    main()
