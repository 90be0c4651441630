#!/usr/bin/env python3
"""Hold the scan chains of a placed or final layout to the specification's scan rules.

The chains are traced from the DEF netlist itself, from each scan_in port to a scan_out port,
and compared with the chain definition file when one is given.
"""

import argparse
import re
import sys

LENGTH_MARGIN = 0.05
LINK_LIMIT = 200.0
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LOCKUP = re.compile(r"^sg13g2_dllrq")
PASS_THROUGH = re.compile(r"buf|inv|dlygate")
TIE_HIGH = re.compile(r"tiehi")
CLOCK_GATE = re.compile(r"lgcp")
CLOCK_MUX = re.compile(r"mux2")
FIRST_STAGE = re.compile(r"\.stage1(\$|$)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef(paths):
    """Cell sizes and output pins, by macro name."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": (0.0, 0.0), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "SIZE" and macro["size"] == (0.0, 0.0):
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro is not None and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif macro is not None and pin and words == ["END", pin]:
                    pin = None
    return macros


def statements(text):
    statement = []
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        statement.extend(line.split())
        if statement and statement[-1].endswith(";"):
            yield statement
            statement = []


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    def section(name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                               text).groups()]
    layout = {"die": die, "components": {}, "pins": {}, "nets": {}, "pin_net": {}, "net_of": {}}

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place, orient = None, "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                place = (int(words[i + 2]) / units, int(words[i + 3]) / units)
                orient = words[i + 5]
        layout["components"][name] = {"master": master, "place": place, "orient": orient}

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "place": None}
        for i, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word in ("PLACED", "FIXED") and words[i + 1] == "(":
                pin["place"] = (int(words[i + 2]) / units, int(words[i + 3]) / units)
        layout["pins"][name] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        layout["nets"][name] = connections
        for connection in connections:
            layout["net_of"][connection] = name
    return layout


def orient_point(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "S":
        return width - x, height - y
    raise ValueError(f"lane orientation {orient} is not handled")


class Level:
    """One layout: its netlist, and where each cell's centre lies."""

    def __init__(self, path, macros):
        self.layout = read_def(path)
        self.macros = macros
        self.path = path

    def master(self, component):
        return self.layout["components"][component]["master"]

    def centre(self, component):
        entry = self.layout["components"][component]
        width, height = self.macros.get(entry["master"], {"size": (0.0, 0.0)})["size"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = entry["place"]
        return (x + width / 2.0, y + height / 2.0)

    def is_output(self, component, pin):
        master = self.master(component)
        if master not in self.macros:
            raise SystemExit(f"check_chains: no LEF for {master}")
        return pin in self.macros[master]["outputs"]

    def net(self, component, pin):
        return self.layout["net_of"].get((component, pin))

    def driver(self, net):
        for component, pin in self.layout["nets"].get(net, []):
            if component == "PIN":
                if self.layout["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.is_output(component, pin):
                return (component, pin)
        return None

    def clock_root(self, net, mode):
        """Port at the root of a clock net; the test clock mux passes A1 in test mode."""
        for _ in range(100):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return pin
            master = self.master(component)
            if CLOCK_GATE.search(master):
                net = self.net(component, "CLK")
            elif CLOCK_MUX.search(master):
                if self.clock_root(self.net(component, "S"), "func") != "test_mode":
                    return None
                net = self.net(component, "A1" if mode == "test" else "A0")
            elif PASS_THROUGH.search(master):
                net = self.net(component, "A")
            else:
                return None
        return None

    def reaches(self, net, port):
        """Whether a net carries the given input port, through buffers and pairs of inverters."""
        inversions = 0
        for _ in range(100):
            driver = self.driver(net) if net else None
            if driver is None:
                return False
            if driver[0] == "PIN":
                return driver[1] == port and inversions % 2 == 0
            master = self.master(driver[0])
            if not PASS_THROUGH.search(master):
                return False
            inversions += "inv" in master
            net = self.net(driver[0], "A")
        return False

    def successors(self, net):
        """Scan cells that a net feeds, through buffers and inverters, with the inversions."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for component, pin in self.layout["nets"].get(net, []):
                if component == "PIN":
                    if pin.startswith("scan_out") and self.layout["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("port", pin, inversions))
                    continue
                master = self.master(component)
                if self.is_output(component, pin):
                    continue
                if SCAN_FLOP.search(master) and pin == "SCD":
                    found.append(("flop", component, inversions))
                elif LOCKUP.search(master) and pin == "D":
                    found.append(("lockup", component, inversions))
                elif pin.startswith("scan_in") and self.macros[master].get("block"):
                    found.append(("lane", (component, pin), inversions))
                elif PASS_THROUGH.search(master):
                    output = "Y" if "inv" in master else "X"
                    queue.append((self.net(component, output), inversions + ("inv" in master)))
        return found


def trace_level(level, failures, lane_chains=None, where=""):
    """Chains of one level from each scan_in port; each cell is (kind, name, domain, place)."""
    chains = {}
    inputs = sorted((int(m.group(1)), name) for name in level.layout["pins"]
                    for m in [re.match(r"^scan_in\[(\d+)\]$", name)] if m)
    for index, port in inputs:
        cells = []
        inversions = 0
        net = level.layout["net_of"].get(("PIN", port))
        end = None
        while end is None:
            following = level.successors(net) if net else []
            if len(following) != 1:
                names = ", ".join(str(f[1]) for f in following) or "nothing"
                failures.check(False, f"{where}chain from {port} goes on to {names} after {len(cells)} cells")
                break
            kind, name, flips = following[0]
            inversions += flips
            if kind == "port":
                end = name
            elif kind in ("flop", "lockup"):
                clock_pin = "CLK" if kind == "flop" else "GATE_N"
                domain = level.clock_root(level.net(name, clock_pin), "func")
                cells.append({"kind": kind, "name": name, "domain": domain, "place": level.centre(name),
                              "lane": None})
                net = level.net(name, "Q")
            else:
                lane, pin = name
                lane_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                if lane_chains is None or lane_index not in lane_chains:
                    failures.check(False, f"{where}chain from {port} enters {lane} with no lane chain")
                    break
                entry = level.layout["components"][lane]
                width, height = level.macros[entry["master"]]["size"]
                for cell in lane_chains[lane_index]["cells"]:
                    x, y = orient_point(entry["orient"], cell["place"][0], cell["place"][1], width, height)
                    cells.append(dict(cell, name=f"{lane}/{cell['name']}",
                                      place=(entry["place"][0] + x, entry["place"][1] + y), lane=lane))
                cells.append({"kind": "lane_exit", "name": lane, "domain": None, "place": None, "lane": lane,
                              "pin": pin.replace("scan_in", "scan_out")})
                net = level.net(lane, pin.replace("scan_in", "scan_out"))
        chains[index] = {"scan_in": port, "scan_out": end, "cells": cells, "inversions": inversions}
    return chains


def scan_cells(chain):
    return [cell for cell in chain["cells"] if cell["kind"] in ("flop", "lockup")]


def check_level(level, chains, expected, failures, where):
    # Chains and their ports
    failures.check(len(chains) == expected, f"{where}{len(chains)} chains, expected {expected}")
    for index, chain in chains.items():
        failures.check(chain["scan_out"] == f"scan_out[{index}]",
                       f"{where}chain {index} from {chain['scan_in']} ends at {chain['scan_out']}")
        failures.check(chain["inversions"] % 2 == 0, f"{where}chain {index} inverts its data")

    # Every flop that the scan clock drives in test mode is on a chain, with its enable
    on_chain = {cell["name"] for chain in chains.values() for cell in chain["cells"]}
    left_out = 0
    for name, component in level.layout["components"].items():
        master = component["master"]
        if SCAN_FLOP.search(master):
            failures.check(name in on_chain, f"{where}scan flop {name} is on no chain")
            failures.check(level.reaches(level.net(name, "SCE"), "scan_en"),
                           f"{where}SCE of {name} does not come from scan_en")
        elif PLAIN_FLOP.search(master):
            clock = level.clock_root(level.net(name, "CLK"), "test")
            failures.check(clock != "clk", f"{where}flop {name} runs on clk in test mode but has no scan")
            left_out += 1
        elif LOCKUP.search(master):
            failures.check(name in on_chain, f"{where}lockup latch {name} is on no chain")
            driver = level.driver(level.net(name, "RESET_B"))
            failures.check(driver is not None and driver[0] != "PIN" and
                           TIE_HIGH.search(level.master(driver[0])) is not None,
                           f"{where}lockup latch {name} has RESET_B not tied high")
    return left_out


def check_order(chains, failures, where, lane_level):
    """Lockups, synchronizer stages and link lengths along each chain."""
    longest = {}
    for index, chain in chains.items():
        cells = chain["cells"]
        longest[index] = 0.0
        previous = None
        for position, cell in enumerate(cells):
            if cell["kind"] == "lane_exit":
                continue
            if previous is not None:
                gap = abs(cell["place"][0] - previous["place"][0]) + abs(cell["place"][1] - previous["place"][1])
                longest[index] = max(longest[index], gap)
                failures.check(gap <= LINK_LIMIT, f"{where}chain {index}: {previous['name']} to {cell['name']} "
                                                  f"is {gap:.1f} um, over {LINK_LIMIT:g}")
            previous = cell

        # A lockup wherever the clock changes, on the launching clock
        sequence = [c for c in cells if c["kind"] in ("flop", "lockup")]
        for first, second in zip(sequence, sequence[1:]):
            if first["kind"] == "flop" and second["kind"] == "flop":
                failures.check(first["domain"] == second["domain"],
                               f"{where}chain {index}: {first['name']} ({first['domain']}) to {second['name']} "
                               f"({second['domain']}) changes clock without a lockup latch")
            if first["kind"] == "flop" and second["kind"] == "lockup":
                failures.check(first["domain"] == second["domain"],
                               f"{where}chain {index}: lockup {second['name']} is not on the clock of "
                               f"{first['name']}")

        # A lockup before each lane, and at the end of each lane chain
        for position, cell in enumerate(cells):
            if cell["lane"] and (position == 0 or not cells[position - 1]["lane"]):
                before = cells[position - 1] if position else None
                failures.check(before is not None and before["kind"] == "lockup",
                               f"{where}chain {index} enters {cell['lane']} without a lockup latch")
        if lane_level:
            last = sequence[-1] if sequence else None
            failures.check(last is not None and last["kind"] == "lockup",
                           f"{where}chain {index} leaves the lane without a lockup latch")

        # A synchronizer's first stage is followed by its second, never by the chain's end
        for position, cell in enumerate(sequence):
            if cell["kind"] == "flop" and FIRST_STAGE.search(cell["name"]):
                following = sequence[position + 1] if position + 1 < len(sequence) else None
                partner = cell["name"].replace("stage1", "stage2").split("$")[0]
                failures.check(following is not None and following["name"].startswith(partner),
                               f"{where}chain {index}: synchronizer stage {cell['name']} is not followed "
                               f"by its second stage")
    return longest


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"scan_in": words[2], "scan_out": words[3], "flops": int(words[4]), "cells": []}
                chains[int(words[1])] = current
            elif words[0] in ("flop", "lockup"):
                current["cells"].append({"kind": words[0], "name": words[1], "domain": words[2],
                                         "place": (float(words[3]), float(words[4])), "lane": None})
    return chains


def compare_file(chains, listed, failures, where):
    failures.check(sorted(chains) == sorted(listed), f"{where}chain file lists chains {sorted(listed)}")
    for index in sorted(set(chains) & set(listed)):
        traced = [cell["name"] for cell in scan_cells(chains[index])]
        written = [cell["name"] for cell in listed[index]["cells"]]
        if traced != written:
            first = next((i for i, (a, b) in enumerate(zip(traced, written)) if a != b), min(len(traced), len(written)))
            failures.check(False, f"{where}chain {index} differs from the chain file at cell {first}")
        flops = sum(1 for cell in chains[index]["cells"] if cell["kind"] == "flop")
        failures.check(flops == listed[index]["flops"],
                       f"{where}chain {index} has {flops} flops, the chain file says {listed[index]['flops']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes and pin directions")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--chain-file", help="chain definitions to compare with the traced chains")
    parser.add_argument("--lane-def", help="lane DEF, for a top whose chains run through the lanes")
    parser.add_argument("--lane-chains", type=int, default=5, help="chains of each lane")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    failures = Failures()
    lane_chains = None
    lane_level = args.lane_def is None

    if args.lane_def:
        lane = Level(args.lane_def, macros)
        lane_chains = trace_level(lane, failures, where="lane: ")
        check_level(lane, lane_chains, args.lane_chains, failures, "lane: ")
        check_order(lane_chains, failures, "lane: ", lane_level=True)

    # Blocks whose scan_in pins the top's nets reach are the lanes
    level = Level(args.layout, macros)
    for component, pin in level.layout["net_of"]:
        if component != "PIN" and pin.startswith("scan_in"):
            master = level.master(component)
            if master not in macros:
                raise SystemExit(f"check_chains: no LEF for {master}")
            macros[master]["block"] = True

    chains = trace_level(level, failures, lane_chains)
    left_out = check_level(level, chains, args.chains, failures, "")
    longest = check_order(chains, failures, "", lane_level)
    if args.chain_file:
        compare_file(chains, read_chain_file(args.chain_file), failures, "")

    # Lengths, counting the lane chains inside the top's
    lengths = {index: sum(1 for cell in chain["cells"] if cell["kind"] == "flop") for index, chain in chains.items()}
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        worst = max(lengths.values())
        failures.check(worst <= (1.0 + LENGTH_MARGIN) * mean,
                       f"longest chain has {worst} flops, over {100 * LENGTH_MARGIN:g}% above the mean {mean:.1f}")
        print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'longest link (um)':>18}")
        for index in sorted(chains):
            lockups = sum(1 for cell in chains[index]["cells"] if cell["kind"] == "lockup")
            print(f"{index:>5} {lengths[index]:>6} {lockups:>7} {longest[index]:>18.1f}")
        print(f"{len(chains)} chains, {sum(lengths.values())} flops, mean {mean:.1f}, longest {worst} "
              f"({100.0 * (worst / mean - 1.0):+.1f}%), longest link {max(longest.values()):.1f} um, "
              f"{left_out} flops left out of scan")

    if failures.items:
        for item in failures.items[:50]:
            print(f"FAIL: {item}")
        if len(failures.items) > 50:
            print(f"FAIL: and {len(failures.items) - 50} more")
        print(f"scan chains: {len(failures.items)} failures")
        return 1
    print("scan chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
