#!/usr/bin/env python3
"""Static IR drop of the top and the lane together, per rail, against the chip's budget."""
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")
TAPS = 5

# Static drop is linear in the current, so the drop at 1.25 times a run's power is exactly
# 1.25 times the drop that the run found. Shift gets the same margin as the workload.
SCALE = {"workload": 1.25, "shift": 1.25}
MODE = {"workload": "func", "shift": "shift"}


def fail(text):
    print(f"ir budget: {text}")
    print("ir budget: FAIL")
    sys.exit(1)


def item(check, name, path):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    fail(f"{path} has no {name} item")


def read_run(folder, case, level):
    """Drop per rail in % of the supply. The run's power and its window are printed."""
    path = folder / "report.json" if folder.is_dir() else folder
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"no report in {folder} ({error})")
    checks = report.get("checks", {})
    if not isinstance(checks, dict) or "power" not in checks or "ir" not in checks:
        fail(f"{path} holds no power and ir checks")
    power, ir = checks["power"], checks["ir"]

    total = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+),", item(power, "total", path))
    if not total:
        fail(f"{path}: unparsed power total")
    if total.group(3) != MODE[case]:
        fail(f"{path} ran mode {total.group(3)}, not {MODE[case]} for the {case}")
    windows = [found.groups() for note in power.get("notes", [])
               if (found := re.search(r"activity is counted from (\S+) to (\S+) ns", note))]
    if not windows:
        fail(f"{path}: the power of its run {total.group(2)} is not counted over a window")

    # The top must be fed at the chip's taps, not over its own pins
    if level == "top":
        feeds = " ".join(ir.get("notes", []))
        for rail in RAILS:
            found = re.search(rf"\b{rail} at the (\d+) points of power\.sources", feeds)
            if not found or int(found.group(1)) != TAPS:
                fail(f"{path}: {rail} is not fed at the {TAPS} taps")

    drops = {}
    for rail in RAILS:
        found = re.match(r"([\d.eE+-]+) % ", item(ir, f"drop/{rail}", path))
        if not found:
            fail(f"{path}: unparsed drop/{rail}")
        drops[rail] = float(found.group(1))
    print(f"ir budget: {case} {level} from {path}, {float(total.group(1)):.1f} mW on {total.group(2)}, "
          f"counted from {windows[0][0]} to {windows[0][1]} ns")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=2, required=True, type=Path, metavar=("TOP", "LANE"),
                        help="sign-off runs (folders or report.json) of the top with its taps and of the lane")
    parser.add_argument("--shift", nargs=2, required=True, type=Path, metavar=("TOP", "LANE"),
                        help="the same in scan shift")
    args = parser.parse_args()

    failed = False
    for case, (top_path, lane_path) in (("workload", args.workload), ("shift", args.shift)):
        top = read_run(top_path, case, "top")
        lane = read_run(lane_path, case, "lane")
        for rail in RAILS:
            total = SCALE[case] * (top[rail] + lane[rail])
            verdict = "ok" if total <= LIMIT_PCT else "OVER"
            failed |= verdict != "ok"
            print(f"ir budget: {case} {rail}: top {top[rail]:.4f} % + lane {lane[rail]:.4f} %, "
                  f"x{SCALE[case]:.2f} = {total:.4f} % (at most {LIMIT_PCT} %) {verdict}")
            print(f"FIGURE ir_budget_{case}_{rail.lower()}_pct {total:.4f}")

    print(f"ir budget: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
