"""Coverage report of a generator run: classes, collapsing, groups, patterns and test time."""

import re
from collections import Counter, defaultdict

from netlist import InputError, parse_function

CLASSES = ["DT", "PT", "TI", "BL", "UO", "RE", "AU", "ND"]


def _equivalences(function):
    """Pairs (pin, stuck) equivalent to the output stuck at a value, per output value."""
    tree = parse_function(function)
    inverted = False
    while tree[0] == "not":
        inverted = not inverted
        tree = tree[1]
    if tree[0] == "pin":
        return {0 ^ inverted: [(tree[1], 0)], 1 ^ inverted: [(tree[1], 1)]}
    kind = tree[0]
    if kind not in ("and", "or"):
        return {}
    leaves = []
    stack = [tree]
    while stack:
        node = stack.pop()
        if node[0] == kind:
            stack.extend(node[1:])
        elif node[0] == "pin":
            leaves.append(node[1])
        else:
            return {}
    controlling = 0 if kind == "and" else 1
    return {controlling ^ inverted: [(leaf, controlling) for leaf in leaves]}


def collapse(faults, modules, top, cells):
    """Groups of equivalent faults within a logic cell; returns a representative per fault."""
    cell_of = {}

    def walk(module, prefix):
        for cell_type, instance, _ in module.instances:
            if cell_type in modules:
                walk(modules[cell_type], prefix + instance + "/")
            else:
                cell_of[prefix + instance] = cell_type

    walk(modules[top], "")
    rules = {}
    for name, cell in cells.items():
        outputs = {pin: f for pin, f in cell.outputs.items() if f}
        if len(outputs) == 1 and cell.ff is None and cell.latch is None and cell.statetable is None:
            pin, function = next(iter(outputs.items()))
            rules[name] = (pin, _equivalences(function))
    representative = {}
    for key in faults:
        site, stuck = key
        representative[key] = key
    for key in faults:
        site, stuck = key
        instance, _, pin = site.rpartition("/")
        cell_type = cell_of.get(instance)
        if cell_type not in rules:
            continue
        output, table = rules[cell_type]
        for output_value, members in table.items():
            for member_pin, member_stuck in members:
                if member_pin == pin and member_stuck == stuck:
                    target = (instance + "/" + output, output_value)
                    if target in faults:
                        representative[key] = target
    return representative


def read_faults(path):
    faults = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 5 or words[0] not in CLASSES:
            raise InputError("unread fault line: " + line.strip())
        faults[(words[3], int(words[1]))] = (words[0], words[2], " ".join(words[4:]))
    return faults


def table_summary(path):
    kinds = Counter()
    captures = 0
    resets = 0
    chains = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains[int(words[1])] = int(words[2])
        elif words[0] == "pattern":
            kinds[words[2]] += 1
        elif words[0] == "capture":
            captures += int(words[1])
        elif words[0] == "reset":
            resets += 1
    return kinds, captures, resets, chains


def write_report(out_path, product, faults_path, table_path, modules, top, cells, flat, memories, tester, threads, seed, limit):
    faults = read_faults(faults_path)
    representative = collapse(faults, modules, top, cells)
    uncollapsed = Counter(value[0] for value in faults.values())
    groups = defaultdict(list)
    for key, rep in representative.items():
        groups[rep].append(key)
    collapsed = Counter(faults[rep][0] for rep in groups)
    disagreeing = sum(1 for rep, members in groups.items() if len({faults[m][0] for m in members}) > 1)

    def coverage(counts):
        total = sum(counts.values())
        denominator = total - counts["TI"] - counts["BL"] - counts["RE"]
        return (100.0 * counts["DT"] / denominator if denominator else 0.0,
                100.0 * counts["DT"] / total if total else 0.0)

    kinds, captures, resets, chains = table_summary(table_path)
    longest = max(chains.values())
    patterns = sum(kinds.values())
    shift_period = tester.get("shift_period_ns", 40.0)
    capture_period = tester.get("capture_period_ns", 8.5)
    # setup (resets low, then high), then per load_unload: scan enable on, the shifts, scan
    # enable off; events; a last unload
    cycles = 2 + (patterns + 1) * (longest + 2) + 2 * resets
    time_ns = cycles * shift_period + captures * capture_period

    physical = sum(flat.physical.values())
    lines = ["# Stuck-at coverage; written by atpg/generate.py", "product %s" % product,
             "cells %d with_fault_sites %d srams %d" % (flat.cell_count, flat.cell_count - physical - len(flat.memories),
                                                       len(flat.memories))]
    lines.append("physical_only_cells %d %s" % (physical, " ".join("%s=%d" % item for item in sorted(flat.physical.items()))))
    lines.append("scan_flops %d" % sum(chains.values()))
    lines.append("chains %d longest %d" % (len(chains), longest))
    lines.append("faults uncollapsed %d collapsed %d" % (len(faults), len(groups)))
    lines.append("class CLASS uncollapsed collapsed")
    for name in CLASSES:
        lines.append("class %s %d %d" % (name, uncollapsed[name], collapsed[name]))
    test_u, fault_u = coverage(uncollapsed)
    test_c, fault_c = coverage(collapsed)
    lines.append("test_coverage uncollapsed %.3f collapsed %.3f" % (test_u, test_c))
    lines.append("fault_coverage uncollapsed %.3f collapsed %.3f" % (fault_u, fault_c))
    lines.append("collapsed_groups_with_differing_classes %d" % disagreeing)

    by_kind = defaultdict(Counter)
    for (site, stuck), (cls, kind, detail) in faults.items():
        by_kind[kind][cls] += 1
    lines.append("by_pin_kind KIND " + " ".join(CLASSES))
    for kind in sorted(by_kind):
        lines.append("by_pin_kind %s %s" % (kind, " ".join(str(by_kind[kind][c]) for c in CLASSES)))

    unobservable = Counter()
    for (site, stuck), (cls, kind, detail) in faults.items():
        if cls == "UO":
            unobservable[detail] += 1
    for group in sorted(unobservable):
        lines.append("UO_group %s %d" % (group, unobservable[group]))

    macro = defaultdict(Counter)
    for (site, stuck), (cls, kind, detail) in faults.items():
        if kind == "macro":
            macro[site.rpartition("/")[0]][cls] += 1
    lines.append("macro NAME " + " ".join(CLASSES))
    for name in sorted(macro):
        lines.append("macro %s %s" % (name, " ".join(str(macro[name][c]) for c in CLASSES)))

    reasons = Counter()
    for (site, stuck), (cls, kind, detail) in faults.items():
        if cls in ("AU", "ND", "RE", "TI", "BL"):
            reasons["%s %s" % (cls, detail.split()[0])] += 1
    for reason in sorted(reasons):
        lines.append("reason %s %d" % (reason, reasons[reason]))

    lines.append("patterns %s total %d" % (" ".join("%s=%d" % (k, kinds[k]) for k in ("chain", "reset", "single", "multi")), patterns))
    lines.append("capture_pulses %d" % captures)
    lines.append("shift_clocks %d" % ((patterns + 1) * longest))
    lines.append("test_time_ms %.2f at %.0f MHz shift" % (time_ns / 1e6, 1000.0 / shift_period))
    lines.append("generator threads %d seed %d backtrack_limit %d" % (threads, seed, limit))
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return test_u
