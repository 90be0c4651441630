#!/usr/bin/env python3
"""Check pattern generator runs on the test circuits against the classes worked out by hand."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = ("DT", "PT", "TI", "BL", "UO", "RE", "AU", "ND")
KINDS = ("out", "in", "scan", "macro", "port", "seq")
PATTERN_KINDS = ("chain", "single", "reset", "multi")
DETECTION_KINDS = {
    "chain": ("chain",),
    "single": ("single",),
    "multi": ("multi",),
    "capture": ("single", "multi"),
    "reset": ("reset",),
}


class InputError(Exception):
    pass


def records(path):
    try:
        text = path.read_text(encoding="ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            yield number, words


def read_patterns(path):
    lines = list(records(path))
    if not lines or lines[0][1] != ["table", "1"]:
        raise InputError(f"{path}: does not start with 'table 1'")
    if lines[-1][1] != ["end"]:
        raise InputError(f"{path}: no 'end' line, the table is cut short")
    chains = {}
    declared = None
    patterns = {}
    current = None
    for number, words in lines[1:-1]:
        where = f"{path}:{number}"
        key = words[0]
        if key == "product":
            continue
        if key == "chains":
            declared = int(words[1])
        elif key == "setup":
            if current is not None or len(words) < 3 or words[1] != "reset":
                raise InputError(f"{where}: the setup line comes before the patterns and names the resets it pulses")
        elif key == "chain":
            if len(words) != 5:
                raise InputError(f"{where}: chain line needs index, flops and two ports")
            chains[int(words[1])] = int(words[2])
        elif key == "pattern":
            if len(words) != 3 or words[2] not in PATTERN_KINDS:
                raise InputError(f"{where}: bad pattern line '{' '.join(words)}'")
            index = int(words[1])
            if index in patterns or (patterns and index < max(patterns)):
                raise InputError(f"{where}: pattern {index} out of order")
            current = {"kind": words[2], "event": None, "load": {}, "expect": {}}
            patterns[index] = current
        elif key in ("load", "expect"):
            if current is None or len(words) != 3:
                raise InputError(f"{where}: '{key}' outside a pattern or malformed")
            chain = int(words[1])
            if chain not in chains:
                raise InputError(f"{where}: chain {chain} not declared")
            if len(words[2]) != chains[chain]:
                raise InputError(f"{where}: {len(words[2])} bits for chain {chain} of {chains[chain]} flops")
            allowed = "01" if key == "load" else "01X"
            if set(words[2]) - set(allowed):
                raise InputError(f"{where}: {key} string holds characters other than {allowed}")
            current[key][chain] = words[2]
        elif key in ("capture", "reset"):
            if current is None or current["event"] is not None or len(words) != 2:
                raise InputError(f"{where}: a pattern has exactly one event line")
            current["event"] = (key, words[1])
        else:
            raise InputError(f"{where}: unknown record '{key}'")
    if declared is None or declared != len(chains) or not chains:
        raise InputError(f"{path}: 'chains' does not match the chain lines")
    if 0 not in patterns or patterns[0]["kind"] != "chain":
        raise InputError(f"{path}: pattern 0 is not the chain test")
    for index, pattern in patterns.items():
        check_pattern(path, index, pattern, chains)
    return patterns


def check_pattern(path, index, pattern, chains):
    where = f"{path}: pattern {index}"
    if set(pattern["load"]) != set(chains) or set(pattern["expect"]) != set(chains):
        raise InputError(f"{where}: load and expect must cover every chain once")
    kind, event = pattern["kind"], pattern["event"]
    if kind == "chain":
        if event is not None:
            raise InputError(f"{where}: the chain test has no event")
        for chain, flops in chains.items():
            flush = ("0011" * (flops // 4 + 1))[:flops]
            if pattern["load"][chain] != flush or pattern["expect"][chain] != flush:
                raise InputError(f"{where}: chain {chain} does not load and expect the flush 0011")
        return
    if event is None:
        raise InputError(f"{where}: no event line")
    if kind == "reset":
        if event[0] != "reset":
            raise InputError(f"{where}: a reset pattern must pulse a reset")
        return
    if event[0] != "capture" or not event[1].isdigit():
        raise InputError(f"{where}: a {kind} pattern must capture")
    pulses = int(event[1])
    if (kind == "single") != (pulses == 1) or pulses < 1:
        raise InputError(f"{where}: {kind} pattern with capture {pulses}")


def read_faults(path, patterns):
    faults = {}
    for number, words in records(path):
        where = f"{path}:{number}"
        if len(words) < 4:
            raise InputError(f"{where}: a fault line needs class, stuck value, kind and site")
        fault_class, stuck, kind, site = words[:4]
        detail = words[4:]
        if fault_class not in CLASSES or stuck not in ("0", "1") or kind not in KINDS:
            raise InputError(f"{where}: bad fault line '{' '.join(words)}'")
        if (site, stuck) in faults:
            raise InputError(f"{where}: {site} stuck-at-{stuck} listed twice")
        if fault_class in ("DT", "PT"):
            match = re.fullmatch(r"p(\d+)", detail[0]) if detail else None
            if not match or int(match.group(1)) not in patterns:
                raise InputError(f"{where}: {fault_class} names no pattern of the table")
        faults[(site, stuck)] = (fault_class, detail)
    if not faults:
        raise InputError(f"{path}: no faults")
    return faults


def check_coverage(path, faults):
    try:
        text = path.read_text(encoding="ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    counts = {name: 0 for name in CLASSES}
    for fault_class, _ in faults.values():
        counts[fault_class] += 1
    total = len(faults)
    testable = total - counts["TI"] - counts["BL"] - counts["RE"]
    expected = {
        "test": 100.0 * counts["DT"] / testable if testable else 0.0,
        "fault": 100.0 * counts["DT"] / total,
    }
    problems = []
    for name, value in expected.items():
        match = re.search(name + r"[ _]coverage\D*?(\d+(?:\.(\d+))?)\s*(%?)", text, re.I)
        if not match:
            raise InputError(f"{path}: no {name} coverage figure")
        figure = float(match.group(1))
        if not match.group(3) and figure <= 1.0 and value > 1.0:
            figure *= 100.0
        decimals = len(match.group(2) or "")
        if abs(figure - value) > 0.5 * 10 ** -decimals + 1e-9:
            problems.append(f"{path}: {name} coverage {match.group(1)}{match.group(3)} against {value:.4f}% from the fault list")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in CLASSES and words[1].isdigit() and int(words[1]) != counts[words[0]]:
            problems.append(f"{path}: {words[0]} {words[1]} against {counts[words[0]]} in the fault list")
    return problems


def read_run(folder):
    folder = Path(folder)
    patterns = read_patterns(folder / "patterns.txt")
    faults = read_faults(folder / "faults.txt", patterns)
    problems = check_coverage(folder / "coverage.txt", faults)
    return patterns, faults, problems


def read_expect(path):
    expected, counts, absent = {}, {}, []
    for number, words in records(path):
        where = f"{path}:{number}"
        if words[0] == "count":
            if len(words) != 3 or words[1] not in CLASSES or not words[2].isdigit():
                raise InputError(f"{where}: count line is 'count CLASS N'")
            counts[words[1]] = int(words[2])
        elif words[0] == "absent":
            if len(words) != 2:
                raise InputError(f"{where}: absent line is 'absent SITE'")
            absent.append(words[1])
        else:
            if len(words) < 3 or words[0] not in CLASSES or words[1] not in ("0", "1"):
                raise InputError(f"{where}: expected 'CLASS STUCK SITE [DETAIL]'")
            if words[0] == "DT" and len(words) > 3 and words[3] not in DETECTION_KINDS:
                raise InputError(f"{where}: DT detail must be one of {', '.join(DETECTION_KINDS)}")
            key = (words[2], words[1])
            if key in expected:
                raise InputError(f"{where}: {words[2]} stuck-at-{words[1]} listed twice")
            expected[key] = (words[0], words[3:])
    if not expected:
        raise InputError(f"{path}: no expected faults")
    return expected, counts, absent


def detail_matches(wanted, given):
    if len(given) < len(wanted):
        return False
    return all(g == w or g.startswith(w + "/") for w, g in zip(wanted, given))


def compare(name, expected, counts, absent, faults, patterns):
    problems = []
    for (site, stuck), (want_class, want_detail) in expected.items():
        label = f"{name}: {site} stuck-at-{stuck}"
        if (site, stuck) not in faults:
            problems.append(f"{label}: missing from the fault list")
            continue
        got_class, got_detail = faults[(site, stuck)]
        shown = " ".join([got_class] + got_detail)
        if got_class != want_class:
            problems.append(f"{label}: expected {want_class}, generator gives {shown}")
        elif want_class == "DT" and want_detail:
            pattern = patterns[int(got_detail[0][1:])]
            event = pattern["event"][1] if pattern["event"] else None
            if pattern["kind"] not in DETECTION_KINDS[want_detail[0]]:
                problems.append(f"{label}: expected detection by a {want_detail[0]} pattern, {got_detail[0]} is {pattern['kind']}")
            elif len(want_detail) > 1 and event != want_detail[1]:
                problems.append(f"{label}: expected a reset of {want_detail[1]}, {got_detail[0]} pulses {event}")
        elif want_detail and not detail_matches(want_detail, got_detail):
            problems.append(f"{label}: expected {want_class} {' '.join(want_detail)}, generator gives {shown}")
    for fault_class, number in counts.items():
        found = sum(1 for value in faults.values() if value[0] == fault_class)
        if found != number:
            problems.append(f"{name}: {found} {fault_class} faults, expected {number}")
    for site in absent:
        listed = [key for key in faults if key[0] == site or key[0].startswith(site + "/")]
        if listed:
            problems.append(f"{name}: {listed[0][0]} is physical-only and must not be a fault site")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="generator output folders")
    parser.add_argument("--expect", type=Path, help="hand-worked classes of the one circuit given")
    parser.add_argument("--classes", help="comma-separated classes that must occur across the runs")
    args = parser.parse_args()
    if args.expect and len(args.runs) != 1:
        parser.error("--expect takes exactly one output folder")

    problems = []
    checked = 0
    try:
        runs = [(Path(folder).name, *read_run(folder)) for folder in args.runs]
        for name, _, _, run_problems in runs:
            problems += run_problems
        if args.expect:
            expected, counts, absent = read_expect(args.expect)
            name, patterns, faults, _ = runs[0]
            problems += compare(name, expected, counts, absent, faults, patterns)
            checked = len(expected)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL unreadable input ({error})")
        return 1

    if args.classes:
        wanted = [name for name in args.classes.split(",") if name]
        for fault_class in wanted:
            if fault_class not in CLASSES:
                print(f"FAIL unknown class {fault_class}")
                return 1
            if not any(value[0] == fault_class for run in runs for value in run[2].values()):
                problems.append(f"class {fault_class} occurs in none of {', '.join(run[0] for run in runs)}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    total = sum(len(run[2]) for run in runs)
    if args.expect:
        print(f"{runs[0][0]}: {checked} hand-worked faults of {total} as expected")
    if args.classes:
        print(f"classes {args.classes} all occur across {len(runs)} runs ({total} faults)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
