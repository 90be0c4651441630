#!/usr/bin/env python3
"""Utilization of the routed lane and top, and the clock arrival figures of the flat timing runs."""
import argparse
import re
import sys
from pathlib import Path

CLOCK_LINE = re.compile(r"^flat clock (\S+) (\S+) (\S+): (\d+) registers, latency (\S+) to (\S+) ns, "
                        r"mean (\S+) ns, spread (\S+) ns")


def read_lefs(paths):
    """Class and area of each macro, and the size of each site."""
    masters = {}
    sites = {}
    for path in paths:
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", path.read_text(), re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if not kind or not size:
                sys.exit(f"{path}: {name} has no CLASS or SIZE")
            masters[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return masters, sites


def utilization(path, masters, sites):
    """Core area from the rows, and the area of cells and macros in it; fill and decap are left out."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    if not rows:
        sys.exit(f"{path}: no rows")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count, lines, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"{path}: no LEF for the site {site}")
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        span_x = (int(count) - 1) * float(step_x) / units + width
        span_y = (int(lines) - 1) * float(step_y) / units + height
        x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, x + span_x), max(y1, y + span_y)
    core = (x1 - x0) * (y1 - y0)

    cells = macros = 0.0
    counted = diodes = 0
    blocks = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if master not in masters:
            sys.exit(f"{path}: no LEF for {master} ({name})")
        kind, area = masters[master]
        if kind[0] == "BLOCK":
            macros += area
            blocks.append(master)
        elif "SPACER" not in kind:
            cells += area
            counted += 1
            if "ANTENNACELL" in kind:
                diodes += 1
    return {"core": core, "cells": cells, "macros": macros, "count": counted, "diodes": diodes, "blocks": blocks,
            "percent": 100.0 * (cells + macros) / core}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True, type=Path)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path, help="technology, cell and macro LEF")
    parser.add_argument("--flat-log", action="append", default=[], type=Path,
                        help="log of a flat timing run, for its clock figures")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    print(f"layout figures: read {' '.join(str(p) for p in args.lef)}")

    print(f"\n{'level':12s} {'core um2':>12s} {'cells':>7s} {'cell um2':>11s} {'macro um2':>11s} {'utilization':>11s} "
          f"{'cells in free core':>18s}")
    levels = {}
    for label, path in (("rmi_lane", args.lane_def), ("ascella_rmi", args.top_def)):
        figures = utilization(path, masters, sites)
        levels[label] = figures
        print(f"{label:12s} {figures['core']:12,.0f} {figures['count']:7,d} {figures['cells']:11,.0f} "
              f"{figures['macros']:11,.0f} {figures['percent']:10.1f}% "
              f"{100 * figures['cells'] / (figures['core'] - figures['macros']):17.1f}%   ({path})")
    print("Utilization counts cells and macros over the core, the lanes among the top's macros. Each of the four\n"
          "lanes is a copy of the one lane layout, so they share its figures.")

    # Size as placed
    # Standard cells without fill and decap, antenna diodes among them; each lane copy counts whole
    lane, top = levels["rmi_lane"], levels["ascella_rmi"]
    copies = sum(1 for block in top["blocks"] if block == "rmi_lane")
    srams = copies * sum(1 for block in lane["blocks"] if block.startswith("RM_IHPSG13")) + \
        sum(1 for block in top["blocks"] if block.startswith("RM_IHPSG13"))
    whole = copies * lane["count"] + top["count"]
    print(f"\nsize as placed: rmi_lane {lane['count']:,d} cells ({lane['diodes']:,d} antenna diodes), "
          f"ascella_rmi {top['count']:,d} ({top['diodes']:,d}), whole design {copies} x {lane['count']:,d} + "
          f"{top['count']:,d} = {whole:,d} standard cells and {srams} SRAMs")

    failed = False
    rows = []
    for log in args.flat_log:
        found = [CLOCK_LINE.match(line) for line in log.read_text().splitlines()]
        found = [match for match in found if match]
        if not found:
            print(f"layout figures: {log} has no clock figures")
            failed = True
        rows += [match.groups() for match in found]
    if rows:
        print(f"\nclk arrival at the registers from the clk port, flat, midway between early and late (ns)")
        print(f"{'mode':8s} {'corner':7s} {'registers':10s} {'count':>6s} {'min':>7s} {'max':>7s} {'mean':>7s} {'spread':>7s}")
        for mode, corner, group, count, low, high, mean, spread in rows:
            print(f"{mode:8s} {corner:7s} {group:10s} {int(count):6d} {float(low):7.3f} {float(high):7.3f} "
                  f"{float(mean):7.3f} {float(spread):7.3f}")

    print(f"\nlayout figures: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
