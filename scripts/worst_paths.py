#!/usr/bin/env python3
"""Worst setup and hold paths of each level's sign-off run and of the flat timing runs."""
import argparse
import json
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^(setup|hold|output_setup|output_hold|recovery|removal)/(\w+)/(\S+)$")
# Port and reset checks count with the register checks of their kind
KIND = {"setup": "setup", "output_setup": "setup", "recovery": "setup",
        "hold": "hold", "output_hold": "hold", "removal": "hold"}
ITEM_TEXT = re.compile(r"^(-?[\d.]+) ns \(at least [\d.-]+\), (.+?) to (.+)$")
FLAT_REPORT = re.compile(r"^(\w+)_(slow|fast)\.(setup|hold)\.rpt$")


def signoff_paths(level, path):
    """(level, kind, mode, corner, slack, start, end) for every setup and hold item of a report."""
    if not path.is_file():
        sys.exit(f"worst paths: no report {path}")
    report = json.loads(path.read_text())
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        sys.exit(f"worst paths: {path} has no slack items")
    paths = []
    for item in items:
        name = ITEM.match(item["name"])
        if not name:
            continue
        text = ITEM_TEXT.match(item["text"])
        if not text:
            sys.exit(f"worst paths: {path}: cannot read '{item['text']}'")
        check, mode, corner = name.groups()
        paths.append((level, KIND[check], f"{mode}", corner, float(text.group(1)), text.group(2),
                      f"{text.group(3)} ({check})"))
    kinds = {p[1] for p in paths}
    if kinds != {"setup", "hold"}:
        sys.exit(f"worst paths: {path} lacks {' and '.join(sorted({'setup', 'hold'} - kinds))} items")
    return paths


def flat_paths(folder):
    """The same from the flat timing reports, one file for each mode, corner and kind."""
    if not folder.is_dir():
        sys.exit(f"worst paths: no flat timing folder {folder}")
    paths = []
    for report in sorted(folder.iterdir()):
        name = FLAT_REPORT.match(report.name)
        if not name:
            continue
        mode, corner, kind = name.groups()
        start = end = None
        found = 0
        for line in report.read_text().splitlines():
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
                if start is None or end is None:
                    sys.exit(f"worst paths: {report}: a slack without its start and end")
                paths.append(("flat", kind, mode, corner, float(line.split()[0]), start, end))
                start = end = None
                found += 1
        if not found:
            sys.exit(f"worst paths: {report} has no path")
    if not paths:
        sys.exit(f"worst paths: no flat timing report in {folder}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's sign-off report.json")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing reports")
    args = parser.parse_args()
    if not args.report and not args.flat:
        sys.exit("worst paths: nothing to read")

    paths = []
    for pair in args.report:
        level, _, report = pair.partition("=")
        paths += signoff_paths(level, Path(report))
    if args.flat:
        paths += flat_paths(args.flat)

    negative = False
    print(f"{'source':12s} {'check':6s} {'mode':8s} {'corner':16s} {'slack ns':>9s}  path")
    for source in dict.fromkeys(p[0] for p in paths):
        for kind in ("setup", "hold"):
            group = [p for p in paths if p[0] == source and p[1] == kind]
            worst = min(group, key=lambda p: p[4])
            print(f"{source:12s} {kind:6s} {worst[2]:8s} {worst[3]:16s} {worst[4]:+9.3f}  {worst[5]} -> {worst[6]}")
            negative |= worst[4] < 0

    print(f"worst paths: {'FAIL, negative slack' if negative else 'PASS'}")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()
