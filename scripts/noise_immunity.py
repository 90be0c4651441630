#!/usr/bin/env python3
"""DC noise bound of the reset, clock-gate enable and scan-enable pins, from the kit's cell netlists."""

import argparse
import collections
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = "ihp-sg13g2"
CELL_NETLIST = "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
CELL_LEF = "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SPICE_INIT = "libs.tech/ngspice/.spiceinit"
MOS_LIBRARY = "cornerMOSlv.lib"

# name, process corner, supply (V), temperature (C)
# The skewed process corners at both ends of supply and temperature are swept too, since a slow
# NMOS against a fast PMOS sits lower on a reset input than either plain corner.
CORNERS = [("slow", "mos_ss", 1.08, 125), ("typical", "mos_tt", 1.20, 25), ("fast", "mos_ff", 1.32, -40),
           ("sf_slow", "mos_sf", 1.08, 125), ("fs_slow", "mos_fs", 1.08, 125),
           ("sf_fast", "mos_sf", 1.32, -40), ("fs_fast", "mos_fs", 1.32, -40)]

# cell, pin and the pin's quiet level
CONTROL_PINS = [
    (r"sg13g2_s?dfrbpq?_\d+", "RESET_B", "high"),
    (r"sg13g2_dllrq_\d+", "RESET_B", "high"),
    (r"sg13g2_sdfrbpq?_\d+", "SCE", "low"),
    (r"sg13g2_s?lgcp_\d+", "GATE", "low"),
    (r"sg13g2_slgcp_\d+", "SCE", "low"),
]
TREE_CELL = r"sg13g2_(buf|inv)_\d+"
TREE_PIN = "A"

MOVE_LIMIT = 0.10
STEPS = 250
PRESET_STEPS = 5
JUMP = 0.25
RETRIES = 8
ROUNDING = 0.05
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"noise_immunity: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def natural(key):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", field)] for field in key]


def control_quiet(cell, pin):
    for pattern, name, quiet in CONTROL_PINS:
        if pin == name and re.fullmatch(pattern, cell):
            return quiet
    return None


# Layout census

def pin_directions(lef_path):
    directions = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(lef_path), re.S | re.M):
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            directions[(macro.group(1), pin.group(1))] = direction.group(1) if direction else "INPUT"
    return directions


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[start:end]


def read_layout(path, directions):
    text = read(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        fail(f"{path} has no DESIGN line")
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS", path), re.M))
    driver, net_of = {}, {}
    for net in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.S | re.M):
        connections = net.group(2).split("\n      +")[0].split(" + ")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net.group(1)
            if directions.get((cells.get(instance), pin)) == "OUTPUT":
                driver[net.group(1)] = instance
    return design.group(1), cells, driver, net_of


def census(layout_paths, directions):
    """Control pins, and the buffers and inverters that drive them, per level."""
    layouts = {}
    for path in layout_paths:
        design, cells, driver, net_of = read_layout(path, directions)
        pins = collections.Counter()
        front = set()
        for (instance, pin), net in net_of.items():
            cell = cells.get(instance, "")
            quiet = control_quiet(cell, pin)
            if quiet:
                pins[(cell, pin, quiet)] += 1
                front.add(net)

        # distribution trees, back through buffers and inverters
        seen, tree = set(), set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            instance = driver.get(net)
            if instance and re.fullmatch(TREE_CELL, cells[instance]) and (instance, TREE_PIN) in net_of:
                tree.add(instance)
                front.add(net_of[(instance, TREE_PIN)])
        for instance in tree:
            for quiet in ("low", "high"):
                pins[(cells[instance], TREE_PIN, quiet)] += 1
        layouts[design] = (pins, collections.Counter(cells.values()))

    # a level placed inside another counts once a placement
    roots = [design for design in layouts if not any(used[design] for _, used in layouts.values())]
    if len(roots) != 1:
        fail(f"expected one top among {sorted(layouts)}")
    placements = {design: 0 for design in layouts}

    def place(design, times):
        placements[design] += times
        for inner in layouts:
            if inner != design and layouts[design][1][inner]:
                place(inner, times * layouts[design][1][inner])

    place(roots[0], 1)
    counts = collections.defaultdict(dict)
    for design, (pins, _) in layouts.items():
        for key, number in pins.items():
            counts[key][design] = number
    return counts, placements


# Cell netlists

def read_subcircuits(path, names):
    text = read(path).replace("\n+", " ")
    found = {}
    for name in names:
        match = re.search(rf"^\.subckt {re.escape(name)} (.*?)\n(.*?)^\.ends", text, re.S | re.M | re.I)
        if not match:
            fail(f"{path} has no netlist of {name}")
        devices = []
        for line in match.group(2).splitlines():
            fields = line.split()
            if fields and fields[0][0] in "Xx" and len(fields) > 5 and "mos" in fields[5]:
                devices.append(fields[1:5])
        if not devices:
            fail(f"{name} in {path} has no transistors")
        found[name] = (match.group(1).split(), devices, match.group(0))
    return found


def storage_nodes(ports, devices, outputs):
    """Nets on a feedback loop through gates, found from channel-connected groups, and their latch pairs."""
    group = {}

    def root(net):
        while group.setdefault(net, net) != net:
            net = group[net]
        return net

    for drain, _, source, _ in devices:
        if drain not in RAILS and source not in RAILS:
            group[root(drain)] = root(source)
    gates = {gate for _, gate, _, _ in devices}
    driven = collections.defaultdict(set)
    for drain, _, source, _ in devices:
        for net in (drain, source):
            if net not in RAILS:
                driven[root(net)].add(net)
    edges = collections.defaultdict(set)
    for drain, gate, source, _ in devices:
        for net in (drain, source):
            if net in RAILS:
                continue
            for target in driven[root(net)]:
                if target in gates or target in outputs:
                    edges[gate].add(target)

    # strongly connected components, iteratively
    index, low, stack, on_stack, loops = {}, {}, [], set(), set()
    for start in list(edges):
        if start in index:
            continue
        work = [(start, iter(sorted(edges[start])))]
        index[start] = low[start] = len(index)
        stack.append(start)
        on_stack.add(start)
        while work:
            node, children = work[-1]
            child = next(children, None)
            if child is None:
                work.pop()
                if work:
                    low[work[-1][0]] = min(low[work[-1][0]], low[node])
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack.discard(member)
                        component.append(member)
                        if member == node:
                            break
                    if len(component) > 1 or node in edges[node]:
                        loops.update(component)
            elif child not in index:
                index[child] = low[child] = len(index)
                stack.append(child)
                on_stack.add(child)
                work.append((child, iter(sorted(edges.get(child, ())))))
            elif child in on_stack:
                low[node] = min(low[node], index[child])
    storage = sorted(net for net in loops if net not in ports)

    # nodes that drive each other make one latch
    pairs, paired = [], set()
    for net in storage:
        for other in storage:
            if net not in paired and other not in paired and other != net \
                    and other in edges[net] and net in edges[other]:
                pairs.append((net, other))
                paired.update((net, other))
    return storage, pairs


# Decks

class Case:
    """One cell, pin and quiet level at one corner."""

    def __init__(self, cell, pin, quiet, corner, subcircuit, directions, folder):
        self.cell, self.pin, self.quiet = cell, pin, quiet
        self.corner, self.process, self.supply, self.temperature = corner
        self.ports, devices, self.text = subcircuit
        self.outputs = [port for port in self.ports if directions.get((cell, port)) == "OUTPUT"]
        self.inputs = [port for port in self.ports if port not in self.outputs and port not in RAILS]
        if pin not in self.inputs or not self.outputs:
            fail(f"{cell} has no input {pin} or no output in the kit's netlist")
        self.storage, self.pairs = storage_nodes(self.ports, devices, self.outputs)
        self.watched = self.outputs + self.storage
        self.folder = folder / f"{cell}.{pin}.{quiet}.{self.corner}"

    def input_levels(self):
        """Every level of the other inputs, with reset held inactive."""
        free = [port for port in self.inputs if port != self.pin]
        choices = [("1",) if port == "RESET_B" else ("0", "1") for port in free]
        return [dict(zip(free, levels)) for levels in itertools.product(*choices)]

    def presets(self):
        """Storage presets, each latch's two nodes opposite."""
        paired = {net for pair in self.pairs for net in pair}
        groups = self.pairs + [(net,) for net in self.storage if net not in paired]
        presets = []
        for values in itertools.product((0, 1), repeat=len(groups)):
            preset = {}
            for group, value in zip(groups, values):
                preset[group[0]] = value
                if len(group) == 2:
                    preset[group[1]] = 1 - value
            presets.append(preset)
        return presets

    def instances(self):
        return [(levels, {net: value * self.supply for net, value in preset.items()})
                for levels in self.input_levels() for preset in self.presets()]

    def deck(self, name, levels, preset, start, stop):
        """One cell alone, released from its preset at point start and swept from there to point stop."""
        step = self.supply / STEPS
        lines = [f"* {self.cell} {self.pin} quiet {self.quiet}, {self.corner} corner",
                 f".lib {MOS_LIBRARY} {self.process}", f".temp {self.temperature}",
                 f"VDD vdd 0 {self.supply:.4g}", "VSS vss 0 0", "VX excursion 0 0"]
        excursion = f"max(v(excursion), {start * step:.6g})"
        if self.quiet == "high":
            lines.append(f"BX pin 0 V = v(vdd) - {excursion}")
        else:
            lines.append(f"BX pin 0 V = {excursion}")

        nets = []
        for port in self.ports:
            if port == self.pin:
                nets.append("pin")
            elif port in RAILS:
                nets.append(port.lower())
            elif port in levels:
                nets.append("vdd" if levels[port] == "1" else "vss")
            else:
                nets.append(node(port))
        nets += [node(net) for net in self.storage]
        lines.append(f"X1 {' '.join(nets)} probe")

        # The first points tie every storage node to its preset through a switch, at the start
        # excursion. The switches open at the start, and from there the cell holds its state alone.
        lines.append(f".model release sw vt={step / 2:.6g} vh=0 ron=10 roff=1e12")
        lines.append(f"BH hold 0 V = {start * step:.6g} - v(excursion)")
        for net, volts in preset.items():
            lines.append(f"VP{net} preset_{net.lower()} 0 {volts:.6g}")
            lines.append(f"S{net} {node(net)} preset_{net.lower()} hold 0 release")
        vectors = [f"v({node(net)})" for net in self.watched]
        lines += [f".save {vector}" for vector in vectors]

        body = self.text.splitlines()
        body[0] = f".subckt probe {' '.join(self.ports + self.storage)}"
        lines += body
        sweep = f"dc VX {(start - PRESET_STEPS) * step:.6g} {(stop + 0.5) * step:.6g} {step:.6g}"
        lines += [".control", "set filetype=ascii", sweep, f"write {name}.raw", "quit", ".endc", ".end", ""]
        (self.folder / f"{name}.sp").write_text("\n".join(lines))
        return vectors


def node(net):
    return f"cell_{net.lower()}"


def run_deck(case, name, vectors, points):
    environment = dict(os.environ, PDK=KIT, OMP_NUM_THREADS="1", OMP_THREAD_LIMIT="1")
    result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=case.folder, env=environment,
                            capture_output=True, text=True)
    (case.folder / f"{name}.log").write_text(result.stdout + result.stderr)
    raw = case.folder / f"{name}.raw"
    if result.returncode != 0 or not raw.exists():
        fail(f"deck {case.folder}/{name}.sp failed (exit {result.returncode}), see its log")
    header, _, body = raw.read_text().partition("\nValues:\n")
    names = re.findall(r"^\t\d+\t(\S+)\t", header.partition("\nVariables:\n")[2], re.M)
    values = [float(field) for field in body.split()]
    width = len(names) + 1
    if not names or len(values) % width:
        fail(f"{raw} is cut short")
    rows = [values[start + 1:start + width] for start in range(0, len(values), width)]
    if len(rows) != points:
        fail(f"{raw} has {len(rows)} points, expected {points}")
    columns = {}
    for position, vector in enumerate(names):
        columns[vector.lower()] = [row[position] for row in rows]
    for vector in vectors:
        if vector not in columns or any(math.isnan(value) for value in columns[vector]):
            fail(f"{raw} has no values for {vector}")
    return columns


def sweep_from(case, name, levels, preset, start, stop=STEPS):
    vectors = case.deck(name, levels, preset, start, stop)
    columns = run_deck(case, name, vectors, PRESET_STEPS + stop - start + 1)
    return {net: columns[f"v({node(net)})"][PRESET_STEPS:] for net in case.watched}


def simulate(job):
    """Start levels of one case and the first point where it moves, as (share, net) or None.

    A DC sweep of a bistable cell can land on the other state, or on an unstable balance, when
    another node switches hard within one step. So every jump is tried again by releasing the cell
    at the jump's excursion from the state just before it. A jump that does not come back was the
    solver's, and the sweep goes on from the retried point. One that does is taken from the retry.
    """
    case, number, levels, preset = job
    traces = sweep_from(case, f"{number}", levels, preset, 0)
    reference = {net: trace[0] for net, trace in traces.items()}
    limit = MOVE_LIMIT * case.supply
    offset, step, retries = 0, 1, 0
    while offset + step <= STEPS:
        moved = {net: abs(trace[step] - reference[net]) for net, trace in traces.items()}
        if max(moved.values()) <= limit:
            step += 1
            continue

        jump = max(abs(trace[step] - trace[step - 1]) for trace in traces.values())
        if jump > JUMP * case.supply:
            if retries == RETRIES:
                fail(f"{case.folder}/{number}.sp still jumps after {RETRIES} retries")
            retries += 1
            point = offset + step
            previous = {net: traces[net][step - 1] for net in case.storage}
            name = f"{number}.{retries}"
            retried = sweep_from(case, name, levels, previous, point, point)
            if max(abs(trace[0] - reference[net]) for net, trace in retried.items()) <= limit:
                retried = sweep_from(case, name, levels, previous, point)
                traces = {net: [traces[net][step - 1]] + trace for net, trace in retried.items()}
                offset, step = point - 1, 2
                continue
            moved = {net: abs(trace[0] - reference[net]) for net, trace in retried.items()}

        shares = []
        for net, trace in traces.items():
            if moved[net] > limit:
                before = abs(trace[step - 1] - reference[net])
                shares.append(((offset + step - 1 + (limit - before) / (moved[net] - before)) / STEPS, net))
        return reference, min(shares), retries
    return reference, None, retries


def evaluate(case, instances, outcomes):
    """Smallest excursion that moves each distinct held state."""
    results, seen = [], set()
    for (levels, _), (reference, first, _) in zip(instances, outcomes):
        # A preset that fights a transparent latch can release into an unstable balance.
        # That is no held state, and the preset that agrees with the latch covers the real one.
        starts = {net: volts / case.supply for net, volts in reference.items()}
        if any(MOVE_LIMIT < share < 1 - MOVE_LIMIT for share in starts.values()):
            continue
        logic = {net: int(share > 0.5) for net, share in starts.items()}
        key = (tuple(sorted(levels.items())), tuple(sorted(logic.items())))
        if key in seen:
            continue
        seen.add(key)
        state = [f"{port}={value}" for port, value in sorted(levels.items())]
        state += [f"{net}={logic[net]}" for net in case.outputs]
        if not case.storage:
            state = [f"{case.pin} {case.quiet}"]
        results.append((first, " ".join(state)))

    held = collections.Counter(key[0] for key in seen)
    if len(held) < len(case.input_levels()):
        fail(f"{case.cell} holds no logic state for some inputs at the {case.corner} corner")
    if case.storage and max(held.values()) < 2:
        fail(f"{case.cell} holds a single state at the {case.corner} corner, its storage nodes are not found")
    if all(first is None for first, _ in results):
        fail(f"{case.cell} {case.pin} ({case.quiet}) never moves over the whole supply at the {case.corner} corner")
    return results


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", action="append", required=True,
                        help="routed DEF of a level, once a level")
    parser.add_argument("--out", required=True, help="folder for the decks, table.tsv and bound.txt")
    parser.add_argument("--netlist", help="cell netlist (the kit's by default)")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / KIT
    netlist = arguments.netlist or kit / CELL_NETLIST
    started = time.time()

    directions = pin_directions(kit / CELL_LEF)
    counts, placements = census(arguments.layouts, directions)
    if not any(pin != TREE_PIN for _, pin, _ in counts):
        fail("no reset, clock-gate enable or scan-enable pin in the layouts")
    subcircuits = read_subcircuits(netlist, sorted({cell for cell, _, _ in counts}))

    out = Path(arguments.out)
    shutil.rmtree(out / "decks", ignore_errors=True)
    for name in ("bound.txt", "table.tsv"):
        (out / name).unlink(missing_ok=True)
    cases = [Case(cell, pin, quiet, corner, subcircuits[cell], directions, out / "decks")
             for cell, pin, quiet in sorted(counts) for corner in CORNERS]
    jobs = []
    for case in cases:
        case.folder.mkdir(parents=True)
        shutil.copy(kit / SPICE_INIT, case.folder / ".spiceinit")
        jobs += [(case, number, levels, preset) for number, (levels, preset) in enumerate(case.instances())]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, job) for job in jobs]
        try:
            outcomes = [future.result() for future in futures]
        except BaseException:
            pool.shutdown(cancel_futures=True)
            raise
    finished = []
    for case in cases:
        mine = [outcome for job, outcome in zip(jobs, outcomes) if job[0] is case]
        finished.append((case, evaluate(case, case.instances(), mine)))

    # smallest excursion per cell, pin and corner
    designs = sorted(placements, key=lambda design: placements[design] != 1)
    rows, worst = [], None
    for cell, pin, quiet in sorted(counts, key=lambda key: (key[1] == TREE_PIN, natural(key))):
        figures = {}
        for case, results in finished:
            if (case.cell, case.pin, case.quiet) != (cell, pin, quiet):
                continue
            share, net, state = min((first[0], first[1], state) for first, state in results if first)
            state = f"{state} (moves {net})"
            figures[case.corner] = (share, case.corner, state)
            if worst is None or share < worst[0]:
                worst = (share, cell, pin, quiet, case.corner, state)
        number = {design: counts[(cell, pin, quiet)].get(design, 0) for design in designs}
        total = sum(number[design] * placements[design] for design in designs)
        limiting = min(figures.values())
        rows.append([cell, pin, quiet] + [str(number[design]) for design in designs] + [str(total)]
                    + [f"{figures[name][0]:.3f}" for name, _, _, _ in CORNERS] + [f"{limiting[1]}: {limiting[2]}"])

    out.mkdir(parents=True, exist_ok=True)
    header = ["cell", "pin", "quiet"] + designs + ["total"] + [name for name, _, _, _ in CORNERS] + ["limiting state"]
    (out / "table.tsv").write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")

    share, cell, pin, quiet, corner, state = worst
    bound = math.floor(share / ROUNDING + 1e-9) * ROUNDING
    lines = [f"bound {bound:.2f} of the supply (DC, quasi-static sweep)",
             f"smallest excursion {share:.3f} of the supply: {cell} {pin} quiet {quiet}, {corner} corner, {state}",
             f"margin {share - bound:.3f} of the supply",
             f"criterion: an output or storage node moves by more than {MOVE_LIMIT:.2f} of the supply",
             "corners: " + ", ".join(f"{name} {process} {supply:.2f} V {temperature} C"
                                      for name, process, supply, temperature in CORNERS),
             f"rows {len(rows)}, cases {len(cases)}, sweeps {len(jobs)}, jumps retried "
             f"{sum(retries for _, _, retries in outcomes)}, run time {time.time() - started:.0f} s"]
    (out / "bound.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
