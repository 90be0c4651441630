#!/usr/bin/env python3
"""Figures of the integration notes, from the routed top and the sign-off reports."""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_variant import five_taps

REQUIREMENT_PCT = 2.0
POWER_SCALE = 1.25
EDGES = ("west", "north", "east", "south")
CORNER_ORDER = ("slow", "typ", "fast")
TAP_NAMES = ("centre", "south-west", "south-east", "north-west", "north-east")
DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)")
SKEW_TEXT = re.compile(r"^(\S+) ns \(at most (\S+)\), .*mean (\S+); (\d+) of (\d+) port registers over")


def fail(message):
    sys.exit(f"integration figures: {message}")


def read_json(path):
    if not path.is_file():
        fail(f"no report {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def check_items(report, path, check):
    section = report.get("checks", {}).get(check)
    if not section or not section.get("items"):
        fail(f"{path} has no {check} check")
    return {item["name"]: item for item in section["items"]}, section.get("notes", [])


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def index_of(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else None


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


# Routed top
def read_def(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    signals = []
    supplies = {}
    for entry in section(text, "PINS", path).split(";\n"):
        name = re.search(r"^\s*- (\S+) \+ NET \S+", entry)
        if not name:
            if entry.strip():
                fail(f"{path}: unparsed pin entry {entry.strip()[:60]}")
            continue
        name = name.group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            fail(f"{path}: pin {name} has no place or shape")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} is placed {place.group(3)}, and only N is read")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes = [(layer, x + int(a) / scale, y + int(b) / scale, x + int(c) / scale, y + int(d) / scale)
                 for layer, a, b, c, d in shapes]
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = boxes
            continue
        if len(boxes) != 1:
            fail(f"{path}: signal pin {name} has {len(boxes)} shapes")
        layer, left, bottom, right, top = boxes[0]
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        x0, y0, x1, y1 = outline
        distances = {"west": left - x0, "east": x1 - right, "south": bottom - y0, "north": y1 - top}
        edge = min(distances, key=distances.get)
        if distances[edge] > 0.001:
            fail(f"{path}: pin {name} is {distances[edge]:.3f} um inside the {edge} edge")
        along = centre_y if edge in ("west", "east") else centre_x
        signals.append({"name": name, "edge": edge, "layer": layer, "along": along,
                        "size": (right - left, top - bottom)})

    blocks = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (rmi_lane|RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS", path), re.M):
        blocks.append((name, master, int(x) / scale, int(y) / scale, orientation))
    return outline, signals, supplies, blocks


def print_outline(outline, report, path):
    x0, y0, x1, y1 = outline
    width, height = x1 - x0, y1 - y0
    for name, value in (("die_width_um", width), ("die_height_um", height)):
        if abs(figure(report, path, name) - value) > 0.01:
            fail(f"{path} gives {name} {figure(report, path, name)}, and the DEF {value:.3f}")
    print(f"outline: {width:.3f} x {height:.3f} um, from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")


def print_pins(signals):
    if not signals:
        fail("no signal pins")
    print(f"\npins: {len(signals)} signal pins (position along the edge, um: y on west and east, x on north and south)")
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        for layer in sorted({pin["layer"] for pin in on_edge}):
            pins = sorted((pin for pin in on_edge if pin["layer"] == layer), key=lambda pin: pin["along"])
            steps = [b["along"] - a["along"] for a, b in zip(pins, pins[1:])]
            sizes = sorted({"%.3f x %.3f" % pin["size"] for pin in pins})
            pitch = f", closest pitch {min(steps):.3f}" if steps else ""
            print(f"  {edge:5s} {layer:9s} {len(pins):4d} pins, {pins[0]['along']:9.3f} to {pins[-1]['along']:9.3f}"
                  f"{pitch}, shape {' / '.join(sizes)} um")
            groups = defaultdict(list)
            for pin in pins:
                groups[base_name(pin["name"])].append(pin)
            for name, members in sorted(groups.items(), key=lambda item: item[1][0]["along"]):
                indices = [index_of(pin["name"]) for pin in members]
                label = name if indices[0] is None else f"{name}[{min(indices)}:{max(indices)}]"
                first = members[0]
                last = members[-1]
                order = ""
                if len(members) > 1:
                    order = ", rising" if index_of(last["name"]) > index_of(first["name"]) else ", falling"
                print(f"      {label:16s} {len(members):4d}  {first['along']:9.3f} to {last['along']:9.3f}{order}")


def print_straps(supplies):
    print("\nsupply pins:")
    for net in ("VDD", "VSS"):
        if net not in supplies:
            fail(f"no {net} pin")
        shapes = defaultdict(list)
        for layer, left, bottom, right, top in supplies[net]:
            shapes[(layer, round(top - bottom, 3), round(left, 3), round(right, 3))].append((bottom + top) / 2)
        for (layer, width, left, right), centres in sorted(shapes.items(), key=lambda item: -len(item[1])):
            centres.sort()
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(centres) == 1:
                where = f"centre y {centres[0]:.3f}"
            elif len(steps) == 1:
                where = f"centres y {centres[0]:.3f} to {centres[-1]:.3f}, pitch {steps.pop():.3f}"
            else:
                where = "centres y " + ", ".join(f"{centre:.3f}" for centre in centres)
            print(f"  {net} {layer}: {len(centres)} x {width:.3f} um, x {left:.3f} to {right:.3f}, {where}")


def print_taps(def_path, config_path):
    taps = five_taps(def_path)
    if not config_path.is_file():
        fail(f"no configuration {config_path} of the five-tap drop run")
    sources = tomllib.loads(config_path.read_text()).get("power", {}).get("sources", {})
    print("\nsupply taps (chip's five per rail, on TopMetal2):")
    for net in ("VDD", "VSS"):
        points = taps.get(net, [])
        if len(points) != len(TAP_NAMES):
            fail(f"{def_path}: {len(points)} taps for {net}")
        used = [(float(x), float(y)) for _, x, y in sources.get(net, [])]
        if len(used) != len(points) or any(abs(a - c) > 0.001 or abs(b - d) > 0.001
                                           for (a, b), (c, d) in zip(points, used)):
            fail(f"{config_path} fed {net} at {used}, not at the DEF's taps {points}")
        for name, (x, y) in zip(TAP_NAMES, points):
            print(f"  {net} {name:10s} TopMetal2 ({x:8.3f}, {y:8.3f})")


def print_blocks(blocks, lane_report, lane_path):
    if sum(1 for block in blocks if block[1] == "rmi_lane") != 4:
        fail(f"{len(blocks)} blocks found, not four lanes among them")
    width = figure(lane_report, lane_path, "die_width_um")
    height = figure(lane_report, lane_path, "die_height_um")
    print(f"\nlanes ({width:.3f} x {height:.3f} um) and spine macros (origin, um, and DEF orientation):")
    for name, master, x, y, orientation in sorted(blocks, key=lambda block: (block[1] != "rmi_lane", block[0])):
        print(f"  {name:14s} {master:32s} ({x:8.3f}, {y:8.3f}) {orientation}")


def print_layers(report, path, lane_report, lane_path):
    print("\nrouted wire by layer (um, top without lanes / lane):")
    names = [key for key in report.get("figures", {}) if re.fullmatch(r"wire_length_\w+_um", key)]
    if not names:
        fail(f"{path} has no wire length by layer")
    for key in names:
        layer = key[len("wire_length_"):-len("_um")]
        print(f"  {layer:10s} {figure(report, path, key):12.1f} {figure(lane_report, lane_path, key):12.1f}")


# Clocks and port budgets
def read_timing(path):
    sinks = defaultdict(list)
    budgets = {}
    latency_bounds = []
    if not path.is_file():
        fail(f"no timing table {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}: unparsed sink line {line[:80]}")
            sinks[fields[1]].append(float(fields[3]))
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
            port = fields[-1]
            bound = "-max" if "-max" in fields else "-min" if "-min" in fields else None
            if len(clock) != 1 or not port.startswith("ports:") or not bound:
                fail(f"{path}: unparsed delay line {line[:80]}")
            if "-reference_pin" not in fields:
                fail(f"{path}: {port} is not timed against a reference pin")
            direction = "in" if fields[1] == "set_input_delay" else "out"
            key = (base_name(port[len("ports:"):]), direction, clock[0])
            budgets.setdefault(key, {})[bound] = float(fields[2])
        elif fields[0] == "sdc" and fields[1] == "set_max_delay" and "-from" in fields:
            start = fields[fields.index("-from") + 1]
            if start.startswith("ports:"):
                latency_bounds.append((start.replace("ports:", ""), float(fields[-1])))
    if not sinks or not budgets:
        fail(f"{path} has no clock sinks or no port delays")
    return sinks, budgets, latency_bounds


def print_clocks_and_budgets(report, path, timing_dir):
    clock_items, _ = check_items(report, path, "clocks")
    if not timing_dir.is_dir():
        fail(f"no timing folder {timing_dir}")
    modes = sorted(entry.name for entry in timing_dir.iterdir() if entry.is_dir())
    if "func" not in modes:
        fail(f"{timing_dir} has no func mode")
    modes.remove("func")
    modes.insert(0, "func")

    print("\nclock arrival at the registers (ns): mean, range, and the port registers' largest offset from the mean")
    budget_lines = []
    for mode in modes:
        corners = sorted((entry.name for entry in (timing_dir / mode).iterdir() if entry.is_dir()),
                         key=lambda name: (CORNER_ORDER.index(name.split("_")[0])
                                           if name.split("_")[0] in CORNER_ORDER else len(CORNER_ORDER), name))
        if not any(corner.startswith("slow") for corner in corners) or \
                not any(corner.startswith("fast") for corner in corners):
            fail(f"{timing_dir / mode} lacks a slow or a fast corner")
        mode_budgets = None
        for corner in corners:
            table = timing_dir / mode / corner / "sta.tsv"
            sinks, budgets, latency_bounds = read_timing(table)
            for clock in sorted(sinks):
                arrivals = sinks[clock]
                mean = sum(arrivals) / len(arrivals)
                recorded = figure(report, path, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if abs(mean - recorded) > 0.001:
                    fail(f"{table}: mean arrival of {clock} is {mean:.4f} ns, and {path} gives {recorded:.4f}")
                item = clock_items.get(f"port_skew/{mode}/{corner}/{clock}")
                if not item:
                    fail(f"{path} has no port_skew/{mode}/{corner}/{clock}")
                skew = SKEW_TEXT.match(item["text"])
                if not skew:
                    fail(f"{path}: unparsed item port_skew/{mode}/{corner}/{clock}: {item['text']}")
                print(f"  {mode:8s} {corner:16s} {clock:8s} mean {recorded:6.3f}, {min(arrivals):6.3f} to "
                      f"{max(arrivals):6.3f} over {len(arrivals):4d} registers, port registers within "
                      f"{float(skew.group(1)):.3f} (limit {float(skew.group(2)):g}, {skew.group(5)} registers)")
            current = (budgets, sorted(latency_bounds))
            if mode_budgets is not None and current != mode_budgets:
                fail(f"{table}: port budgets differ from the mode's other corners")
            mode_budgets = current

        budgets, latency_bounds = mode_budgets
        groups = defaultdict(list)
        for (port, direction, clock), bounds in budgets.items():
            if set(bounds) != {"-max", "-min"}:
                fail(f"{timing_dir / mode}: {port} lacks a -max or a -min delay")
            groups[(direction, clock, bounds["-max"], bounds["-min"])].append(port)
        for (direction, clock, most, least), ports in sorted(groups.items()):
            budget_lines.append(f"  {mode:8s} {direction:3s} {clock:8s} max {most:6.3f} min {least:6.3f}  "
                                f"{' '.join(sorted(ports))}")
        for port, bound in latency_bounds:
            budget_lines.append(f"  {mode:8s} from {port} at most {bound:.3f} (max delay, clock latency left out)")

    print("\nport budgets (ns, against the mean arrival of the clock named):")
    print("\n".join(budget_lines))


# Supply drop
def drops(report, path):
    items, notes = check_items(report, path, "ir")
    found = {}
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if not item:
            fail(f"{path} has no item drop/{net} in its ir check")
        parsed = DROP_TEXT.match(item["text"])
        if not parsed:
            fail(f"{path}: unparsed item drop/{net}: {item['text']}")
        found[net] = {"pct": float(parsed.group(1)), "limit": float(parsed.group(2)), "mv": float(parsed.group(3)),
                      "where": f"{parsed.group(4)} ({parsed.group(5)}, {parsed.group(6)})"}
    return found, notes


def supply_voltage(report_path):
    log = report_path.parent / "ir" / "VDD.log"
    if not log.is_file():
        fail(f"no drop log {log}")
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
    if not found or float(found.group(1)) <= 0:
        fail(f"{log} gives no supply voltage")
    return float(found.group(1))


def print_drop(taps_report, taps_path, lane_report, lane_path, shift_report, shift_path):
    top, notes = drops(taps_report, taps_path)
    lane, _ = drops(lane_report, lane_path)
    for net in ("VDD", "VSS"):
        if not any(f"{net} at the 5 points of power.sources" in note for note in notes):
            fail(f"{taps_path} does not say that {net} was fed at the five taps")
    power = figure(taps_report, taps_path, "power_mw")
    lane_power = figure(lane_report, lane_path, "power_mw")

    print(f"\nstatic drop per rail (% of the supply), top fed at the five taps ({taps_path}),"
          f" lane at its own pins ({lane_path})")
    print(f"  workload power: {power:.1f} mW the block, {lane_power:.2f} mW each lane;"
          f" scan shift {figure(shift_report, shift_path, 'power_mw'):.1f} mW the block")
    # Both rails' percentages are of VDD's voltage
    volts = supply_voltage(taps_path)
    for net in ("VDD", "VSS"):
        block = top[net]["pct"] + lane[net]["pct"]
        scaled = block * POWER_SCALE
        chip = REQUIREMENT_PCT - scaled
        if chip <= 0:
            fail(f"{net}: the block alone takes {scaled:.3f}% of the {REQUIREMENT_PCT}%")
        current = power / volts
        print(f"  {net}: top {top[net]['pct']:.3f} (at {top[net]['where']}), lane {lane[net]['pct']:.3f}"
              f" (at {lane[net]['where']}), block {block:.3f} at the workload, {scaled:.3f} at {POWER_SCALE} times;"
              f" left for the chip {chip:.3f} = {chip / 100 * volts * 1000:.2f} mV of {volts:.2f} V;"
              f" current {current:.1f} mA, {current * POWER_SCALE:.1f} mA at {POWER_SCALE} times")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path,
                        default=Path("build/flow/results/ihp-sg13g2/ascella_rmi/base/6_final.def"))
    parser.add_argument("--top-report", type=Path, default=Path("build/signoff/ascella_rmi/report.json"))
    parser.add_argument("--lane-report", type=Path, default=Path("build/signoff/rmi_lane/report.json"))
    parser.add_argument("--timing", type=Path, default=Path("build/signoff/ascella_rmi/timing"))
    parser.add_argument("--taps-report", type=Path, default=Path("build/final/ascella_rmi_taps/report.json"),
                        help="report of the drop run fed at the five taps")
    parser.add_argument("--shift-report", type=Path, default=Path("build/final/ascella_rmi_shift/report.json"),
                        help="report of the drop run in scan shift")
    parser.add_argument("--taps-config", type=Path, default=Path("build/final/variants/ascella_rmi_taps.toml"),
                        help="configuration of that run")
    args = parser.parse_args()

    top = read_json(args.top_report)
    lane = read_json(args.lane_report)
    taps = read_json(args.taps_report)
    shift = read_json(args.shift_report)
    print(f"read {args.top_report} ({top.get('verdict')}), {args.lane_report} ({lane.get('verdict')}), "
          f"{args.taps_report} ({taps.get('verdict')}), {args.def_path}")

    outline, signals, supplies, blocks = read_def(args.def_path)
    print_outline(outline, top, args.top_report)
    print_pins(signals)
    print_straps(supplies)
    print_taps(args.def_path, args.taps_config)
    print_blocks(blocks, lane, args.lane_report)
    print_layers(top, args.top_report, lane, args.lane_report)
    print_clocks_and_budgets(top, args.top_report, args.timing)
    print_drop(taps, args.taps_report, lane, args.lane_report, shift, args.shift_report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
