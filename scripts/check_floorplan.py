#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan targets."""

import argparse
import os
import re
import sys

CHANNEL_LIMIT = 40.0
START_UTILIZATION = 53.0
# The floorplan step sizes cells up after the core is drawn, about 1.2 points on the lane
UTILIZATION_TOLERANCE = 2.0
TOP_ASPECT = (1.1, 1.3)
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0
TOLERANCE = 0.01
ROW_HEIGHT = 3.78

# DEF orientations under their usual names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
          "FW": "MX90", "FE": "MY90"}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

LANE_MAIN_GROUPS = ["clk", "rst_n", "mag_", "bcast_", "hyp_", "tbl_", "mbist_", "scan_in",
                    "scan_en", "test_mode"]

TOP_WEST = ["clk", "rst_n", "smp_", "cfg_", "tck", "tms", "tdi", "tdo", "trst_n", "scan_",
            "test_mode"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro, width, height, cls = None, None, None, "CORE"
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro, width, height, cls = words[1], None, None, "CORE"
                elif macro and words[:1] == ["SIZE"] and width is None:
                    width, height = float(words[1]), float(words[3])
                elif macro and words[:1] == ["CLASS"]:
                    cls = words[1]
                elif macro and words == ["END", macro]:
                    if width is not None:
                        sizes[macro] = (width, height, cls)
                    macro = None
    return sizes


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    layout = {"rows": [], "components": [], "pins": {}, "blockages": [], "special": [],
              "wired_layers": set()}
    section = None
    with open(path) as handle:
        lines = handle.readlines()
    body = {}
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and section is None:
            section = word
            body[section] = []
            continue
        if word == "END" and section is not None and line.split()[1:2] == [section]:
            section = None
            continue
        if section is not None:
            body[section].append(line)
            continue
        if word == "UNITS":
            layout["dbu"] = float(line.split()[3])
        elif word == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            layout["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                             max(numbers[0::2]), max(numbers[1::2]))
        elif word == "ROW":
            parts = line.split()
            x, y = float(parts[3]), float(parts[4])
            count, step = int(parts[7]), float(parts[11])
            layout["rows"].append((x, y, x + count * step, None))

    dbu = layout["dbu"]
    layout["die"] = tuple(v / dbu for v in layout["die"])
    layout["rows"] = [(x / dbu, y / dbu, ux / dbu) for x, y, ux, _ in layout["rows"]]

    for text in statements(body.get("COMPONENTS", [])):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"].append((name.replace("\\", ""), master, float(x) / dbu,
                                         float(y) / dbu, orient))
        elif text.startswith("-"):
            parts = text.split()
            layout["components"].append((parts[1].replace("\\", ""), parts[2], None, None, None))

    for text in statements(body.get("PINS", [])):
        name = text.split()[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / dbu if place else None,
            "y": float(place.group(2)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for text in statements(body.get("BLOCKAGES", [])):
        if "PLACEMENT" in text:
            numbers = []
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                numbers += [float(x) / dbu, float(y) / dbu]
            layout["blockages"].append({"soft": "SOFT" in text, "partial": "PARTIAL" in text,
                                        "box": (min(numbers[0::2]), min(numbers[1::2]),
                                                max(numbers[0::2]), max(numbers[1::2]))})

    for text in statements(body.get("SPECIALNETS", [])):
        net = text.split()[1]
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
            parts = segment.split()
            if len(parts) < 2 or not re.match(r"^\d+$", parts[1]):
                continue
            layer, width = parts[0], float(parts[1]) / dbu
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", segment)
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (float(v) / dbu for v in (x1, y1, x2, y2))
            half = width / 2.0
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            layout["special"].append({"net": net, "layer": layer, "width": width, "box": box})

    for text in statements(body.get("NETS", [])):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text):
            layout["wired_layers"].add(layer)
    return layout


def read_settings(config):
    settings = {}
    folder = os.path.dirname(os.path.abspath(config))
    paths = [config]
    with open(config) as handle:
        for line in handle:
            include = re.match(r"^\s*include\s+\$\(FLOW_DIR\)/(\S+)", line)
            if include:
                paths.insert(0, os.path.join(os.path.dirname(folder), include.group(1)))
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height, _ = sizes[master]
    if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def interface_of(name, prefixes):
    for prefix in prefixes:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)) or \
                name.startswith(prefix + "["):
            return prefix
    return None


def macros_of(layout, sizes, master):
    return [c for c in layout["components"] if c[1] == master]


def named(components, pattern, failures, what):
    found = [c for c in components if re.search(pattern, c[0])]
    failures.check(len(found) == 1, f"{what}: expected one instance matching {pattern}, found {len(found)}")
    return found[0] if found else None


def check_orientation(component, expected, failures):
    if component is None:
        return
    actual = ORIENT.get(component[4], component[4])
    failures.check(actual == expected,
                   f"{component[0]} is placed {actual}, the floorplan wants {expected}")


def check_halo(layout, sizes, macros, halo, failures):
    worst = {}
    boxes = [(m[0], box_of(m, sizes)) for m in macros]
    for component in layout["components"]:
        master = component[1]
        if component[2] is None or master not in sizes or sizes[master][2] == "BLOCK":
            continue
        cell = box_of(component, sizes)
        for name, box in boxes:
            distance = gap(cell, box)
            if distance < halo - TOLERANCE and distance < worst.get(name, (halo, ""))[0]:
                worst[name] = (distance, component[0])
    for name, (distance, cell) in sorted(worst.items()):
        failures.check(False, f"cell {cell} is {distance:.2f} um from {name}, inside its {halo:g} um halo")


def check_layers(settings, layout, top_signal, top_supply, failures):
    failures.check(settings.get("MIN_ROUTING_LAYER") == "Metal2",
                   f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, expected Metal2")
    failures.check(settings.get("MAX_ROUTING_LAYER") == top_signal,
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {top_signal}")
    limit = LAYER_ORDER.index(top_signal)
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        failures.check(LAYER_ORDER.index(pin["layer"]) <= limit,
                       f"signal pin {name} is on {pin['layer']}, above {top_signal}")
    for layer in layout["wired_layers"]:
        if layer in LAYER_ORDER:
            failures.check(LAYER_ORDER.index(layer) <= limit,
                           f"signal wires on {layer}, above {top_signal}")
    supply_layers = {s["layer"] for s in layout["special"]}
    failures.check(top_supply in supply_layers, f"no supply straps on {top_supply}")
    die = layout["die"]
    outside = [s for s in layout["special"] if s["box"][0] < die[0] - TOLERANCE or
               s["box"][1] < die[1] - TOLERANCE or s["box"][2] > die[2] + TOLERANCE or
               s["box"][3] > die[3] + TOLERANCE]
    if outside:
        failures.check(False, f"{len(outside)} supply wires reach outside the die, such as "
                              f"{outside[0]['layer']} of {outside[0]['net']}")
    for layer in supply_layers:
        failures.check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_supply),
                       f"supply wires on {layer}, above {top_supply}")


def check_tm2_spacing(layout, failures):
    straps = [s for s in layout["special"] if s["layer"] == "TopMetal2"]
    for i, a in enumerate(straps):
        for b in straps[i + 1:]:
            if max(a["width"], b["width"]) <= TM2_WIDE:
                continue
            first, second = a["box"], b["box"]
            run_x = min(first[2], second[2]) - max(first[0], second[0])
            run_y = min(first[3], second[3]) - max(first[1], second[1])
            if run_x > TM2_RUN and run_y < 0:
                space = -run_y
            elif run_y > TM2_RUN and run_x < 0:
                space = -run_x
            else:
                continue
            failures.check(space >= TM2_SPACING - TOLERANCE,
                           f"TopMetal2 straps of {a['net']} and {b['net']} stand {space:.2f} um apart "
                           f"near ({a['box'][0]:.1f}, {a['box'][1]:.1f}), under {TM2_SPACING:g} um")


def utilization(layout, sizes):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in layout["components"] if c[1] in sizes)
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1])), core



def check_contiguous(ordered_names, prefixes, failures, where):
    runs = []
    for name in ordered_names:
        interface = interface_of(name, prefixes)
        if not runs or runs[-1] != interface:
            runs.append(interface)
    for interface in set(runs):
        failures.check(runs.count(interface) == 1,
                       f"{where}: pins of {interface} are split by other interfaces")


def check_lane(layout, floorplan, settings, sizes, failures):
    die = layout["die"]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])

    failures.check(settings.get("CORE_UTILIZATION") == "53",
                   f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, the lane starts at 53")
    start, core = utilization(floorplan, sizes)
    failures.check(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"lane starts at {start:.1f}% utilization, target {START_UTILIZATION:g}%")
    placed, _ = utilization(layout, sizes)
    print(f"lane: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core "
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {start:.1f}% at the "
          f"floorplan, {placed:.1f}% placed")

    banks = macros_of(layout, sizes, "RM_IHPSG13_1P_512x64_c2_bm_bist")
    bank0 = named(banks, r"bank0", failures, "lane")
    bank1 = named(banks, r"bank1", failures, "lane")
    check_orientation(bank0, "R0", failures)
    check_orientation(bank1, "MX", failures)
    if bank0 and bank1:
        box0, box1 = box_of(bank0, sizes), box_of(bank1, sizes)
        failures.check(core[3] - box0[3] < ROW_HEIGHT, f"{bank0[0]} is not against the north edge")
        failures.check(box1[1] - core[1] < ROW_HEIGHT, f"{bank1[0]} is not against the south edge")
        # A soft strip must reach at least 5 um past the halo on each bank's pin side
        beyond = {bank0[0]: lambda b: b[3] >= box0[1] - halo - TOLERANCE and b[1] < box0[1] - halo - 5.0,
                  bank1[0]: lambda b: b[1] <= box1[3] + halo + TOLERANCE and b[3] > box1[3] + halo + 5.0}
        for name, box in ((bank0[0], box0), (bank1[0], box1)):
            strips = [b for b in layout["blockages"] if b["soft"] and beyond[name](b["box"]) and
                      b["box"][0] <= box[0] + TOLERANCE and b["box"][2] >= box[2] - TOLERANCE]
            failures.check(bool(strips), f"no soft blockage strip beyond the halo on {name}'s pin side")
    check_halo(layout, sizes, banks, halo, failures)

    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    main = sorted((p["y"], n) for n, p in signal.items() if not n.startswith("scan_out"))
    scan_out = [(p["y"], n) for n, p in signal.items() if n.startswith("scan_out")]
    height = die[3] - die[1]
    for y, name in main:
        failures.check(edge_of(signal[name], die) == "east", f"lane pin {name} is not on the east edge")
        failures.check(y - die[1] < 0.3 * height, f"lane pin {name} is not near the south-east corner")
    # The exit group sits level with the top's band, which covers the top fifth of the lane.
    for y, name in scan_out:
        failures.check(edge_of(signal[name], die) == "east", f"lane pin {name} is not on the east edge")
        failures.check(die[3] - y < 0.2 * height, f"lane pin {name} is not near the north-east corner")
    failures.check(len(scan_out) == 5, f"lane has {len(scan_out)} scan_out pins, expected 5")
    check_contiguous([n for _, n in main], LANE_MAIN_GROUPS, failures, "lane main group")

    supply_layers = {s["layer"] for s in layout["special"] if s["net"] in ("VDD", "VSS") and
                     s["box"][3] - s["box"][1] > 0.9 * height}
    failures.check("TopMetal1" in supply_layers, "the lane's TopMetal1 supply straps are missing")
    check_layers(settings, layout, "Metal5", "TopMetal1", failures)


def check_top(layout, settings, sizes, failures):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    print(f"top: die {width:.2f} x {height:.2f} um, {width / height:.3f} to 1")
    failures.check(TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1],
                   f"outline is {width / height:.3f} to 1, outside {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

    lanes = macros_of(layout, sizes, "rmi_lane")
    expected = {"lane0": ("R0", "west", "north"), "lane1": ("MY", "east", "north"),
                "lane2": ("MX", "west", "south"), "lane3": ("R180", "east", "south")}
    boxes = {}
    for key, (orient, side, level) in expected.items():
        lane = named(lanes, key + r"$", failures, "top")
        if lane is None:
            continue
        check_orientation(lane, orient, failures)
        box = box_of(lane, sizes)
        boxes[key] = box
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        failures.check((centre[0] < width / 2.0) == (side == "west") and
                       (centre[1] > height / 2.0) == (level == "north"),
                       f"{lane[0]} is not in the {level}-{side} quarter")
    if len(boxes) < 4:
        return

    # Channels
    channels = {
        "west channel": (die[0], boxes["lane2"][1], boxes["lane2"][0], boxes["lane0"][3]),
        "west middle channel": (boxes["lane2"][0], boxes["lane2"][3], boxes["lane2"][2], boxes["lane0"][1]),
        "east middle channel": (boxes["lane3"][0], boxes["lane3"][3], boxes["lane3"][2], boxes["lane1"][1]),
        "east edge": (boxes["lane3"][2], boxes["lane3"][1], die[2], boxes["lane1"][3]),
        "north edge": (boxes["lane0"][0], max(boxes["lane0"][3], boxes["lane1"][3]), boxes["lane1"][2], die[3]),
        "south edge": (boxes["lane2"][0], die[1], boxes["lane3"][2], min(boxes["lane2"][1], boxes["lane3"][1])),
    }
    spine = (boxes["lane0"][2], die[1], boxes["lane1"][0], die[3])
    sram = [c for c in layout["components"] if c[1].startswith("RM_IHPSG13_")]
    for macro in sram:
        box = box_of(macro, sizes)
        channels[f"strip west of {macro[0]}"] = (spine[0], box[1], box[0], box[3])
        channels[f"strip east of {macro[0]}"] = (box[2], box[1], spine[2], box[3])
    for name, box in channels.items():
        across = min(box[2] - box[0], box[3] - box[1])
        if across <= CHANNEL_LIMIT + TOLERANCE:
            print(f"  {name}: {across:.2f} um")
            continue
        rows = [r for r in layout["rows"] if box[1] - TOLERANCE <= r[1] and r[1] + ROW_HEIGHT <= box[3] + TOLERANCE
                and r[0] < box[2] and r[2] > box[0]]
        failures.check(bool(rows), f"{name} is {across:.2f} um wide with no rows: a plain channel over "
                                   f"{CHANNEL_LIMIT:g} um")
        print(f"  {name}: {across:.2f} um, placement area")

    # Spine order and orientation, north to south
    order = [("buf0", "MX"), ("max0", "R0"), ("max1", "MX"), ("buf1", "R0")]
    tops = []
    for key, orient in order:
        macro = named(sram, key, failures, "spine")
        if macro is None:
            continue
        check_orientation(macro, orient, failures)
        box = box_of(macro, sizes)
        tops.append(box[3])
        failures.check(box[0] >= spine[0] - TOLERANCE and box[2] <= spine[2] + TOLERANCE,
                       f"{macro[0]} is not inside the spine")
    failures.check(tops == sorted(tops, reverse=True), "spine macros are not in order from north to south")
    check_halo(layout, sizes, sram + lanes, halo, failures)

    # Pins
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    middle_low, middle_high = boxes["lane2"][3], boxes["lane0"][1]
    for name, pin in signal.items():
        edge = edge_of(pin, die)
        if name.startswith("bus_in"):
            want = "south"
        elif name.startswith("bus_out"):
            want = "north"
        elif name.startswith("res_"):
            want = "east"
        elif interface_of(name, TOP_WEST):
            want = "west"
        else:
            failures.check(False, f"top pin {name} belongs to no interface")
            continue
        failures.check(edge == want, f"top pin {name} is on the {edge} edge, expected {want}")
        if want in ("north", "south"):
            failures.check(spine[0] <= pin["x"] <= spine[2], f"top pin {name} is not over the spine")
        if want == "east":
            failures.check(middle_low <= pin["y"] <= middle_high,
                           f"top pin {name} is not at the east middle channel")
    if "clk" in signal:
        failures.check(middle_low <= signal["clk"]["y"] <= middle_high, "clk is not beside the middle channel")
    for name, pin in signal.items():
        if name.startswith("bus_in"):
            partner = signal.get(name.replace("bus_in", "bus_out"))
            failures.check(partner is not None and abs(partner["x"] - pin["x"]) < TOLERANCE,
                           f"{name} and its bus_out bit do not line up")
    west = sorted((p["y"], n) for n, p in signal.items() if edge_of(p, die) == "west")
    check_contiguous([n for _, n in west], TOP_WEST, failures, "west edge")

    check_layers(settings, layout, "TopMetal1", "TopMetal2", failures)
    check_tm2_spacing(layout, failures)

    # Supply taps: the chip feeds each rail at the die centre and each quadrant's centre, on a
    # VDD strap with its VSS strap beside it
    straps = [s for s in layout["special"] if s["layer"] == "TopMetal2"]
    taps = [(0.5, 0.5), (0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75)]
    for fx, fy in taps:
        x, y = die[0] + fx * width, die[1] + fy * height
        vdd = [s for s in straps if s["net"] == "VDD" and s["box"][0] <= x <= s["box"][2] and
               s["box"][1] <= y <= s["box"][3]]
        vss = [s for s in straps if s["net"] == "VSS" and s["box"][0] <= x <= s["box"][2] and
               any(gap(s["box"], v["box"]) <= 2.0 * TM2_SPACING for v in vdd)]
        failures.check(vdd and vss, f"no VDD strap with VSS beside it at the tap ({x:.0f}, {y:.0f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan", help="DEF after floorplan initialization (lane)")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    args = parser.parse_args()

    failures = Failures()
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.config)
        layout = read_def(args.placed)
        unknown = {c[1] for c in layout["components"]} - set(sizes)
        failures.check(not unknown, f"no LEF size for {', '.join(sorted(unknown))}")
        if unknown:
            raise ValueError("missing LEF")
        if args.level == "lane":
            if not args.floorplan:
                raise ValueError("the lane check needs --floorplan")
            check_lane(layout, read_def(args.floorplan), settings, sizes, failures)
        else:
            check_top(layout, settings, sizes, failures)
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.check(False, f"check could not run: {error!r}")

    for message in failures.items:
        print(f"FAIL {message}")
    print(f"{args.level} floorplan: {'FAIL' if failures.items else 'PASS'} "
          f"({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
