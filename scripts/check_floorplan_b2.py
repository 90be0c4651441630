#!/usr/bin/env python3
"""Hold a placed B2 lane and its flow settings to the floorplan targets, for either candidate."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (ORIENT, ROW_HEIGHT, START_UTILIZATION, TOLERANCE, UTILIZATION_TOLERANCE,  # noqa: E402
                             LANE_MAIN_GROUPS, Failures, box_of, check_contiguous, check_halo, check_layers,
                             edge_of, read_def, read_lef_sizes, read_settings, utilization)

BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK_NAMES = ["u_bank0_0", "u_bank0_1", "u_bank1_0", "u_bank1_1"]
# Side that a bank's signal pins face, by orientation
PIN_SIDE = {"R0": "south", "MY": "south", "MX": "north", "R180": "north", "R90": "east", "R270": "west"}
# Where each candidate puts each bank: orientation, and the core edge that it stands against
PLAN = {
    "ring": {"u_bank0_0": ("R0", "north"), "u_bank0_1": ("R90", "west"),
             "u_bank1_0": ("MX", "south"), "u_bank1_1": ("R270", "east")},
    "strip": {"u_bank0_0": ("R0", "north"), "u_bank0_1": ("MX", None),
              "u_bank1_0": ("MX", "south"), "u_bank1_1": ("R0", None)},
}
# A soft strip must reach this far past the halo on a bank's pin side (ring)
STRIP_BEYOND = 5.0


def against(box, core, edge):
    gaps = {"north": core[3] - box[3], "south": box[1] - core[1], "west": box[0] - core[0], "east": core[2] - box[2]}
    return gaps[edge] < ROW_HEIGHT


def pin_strip(layout, box, side, halo):
    """A soft blockage that spans the bank's pin side and reaches past its halo."""
    for blockage in layout["blockages"]:
        if not blockage["soft"]:
            continue
        b = blockage["box"]
        if side in ("north", "south"):
            spans = b[0] <= box[0] + TOLERANCE and b[2] >= box[2] - TOLERANCE
            if side == "south":
                reaches = b[3] >= box[1] - halo - TOLERANCE and b[1] < box[1] - halo - STRIP_BEYOND
            else:
                reaches = b[1] <= box[3] + halo + TOLERANCE and b[3] > box[3] + halo + STRIP_BEYOND
        else:
            spans = b[1] <= box[1] + TOLERANCE and b[3] >= box[3] - TOLERANCE
            if side == "west":
                reaches = b[2] >= box[0] - halo - TOLERANCE and b[0] < box[0] - halo - STRIP_BEYOND
            else:
                reaches = b[0] <= box[2] + halo + TOLERANCE and b[2] > box[2] + halo + STRIP_BEYOND
        if spans and reaches:
            return True
    return False


def check_banks(layout, variant, sizes, core, halo, main_top, failures):
    banks = {c[0].split(".")[0]: c for c in layout["components"] if c[1] == BANK}
    failures.check(sorted(banks) == BANK_NAMES, f"banks are {sorted(banks)}, expected {BANK_NAMES}")
    boxes = {}
    for name, (orient, edge) in PLAN[variant].items():
        bank = banks.get(name)
        if bank is None:
            continue
        actual = ORIENT.get(bank[4], bank[4])
        failures.check(actual == orient, f"{name} is placed {actual}, the {variant} floorplan wants {orient}")
        box = box_of(bank, sizes)
        boxes[name] = box
        if edge:
            failures.check(against(box, core, edge), f"{name} is not against the {edge} edge")
        print(f"  {name}: {actual} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
              f"pins face {PIN_SIDE.get(actual, '?')}")
    if len(boxes) < 4:
        return

    if variant == "ring":
        for name, box in boxes.items():
            side = PIN_SIDE.get(ORIENT.get(banks[name][4], banks[name][4]))
            failures.check(pin_strip(layout, box, side, halo),
                           f"no soft blockage strip beyond the halo on {name}'s pin side ({side})")
        east = boxes["u_bank1_1"]
        failures.check(east[1] - halo >= main_top,
                       f"the east bank's halo starts at {east[1] - halo:.2f} um, below the lane's main pins "
                       f"(up to {main_top:.2f} um)")
    else:
        for upper, lower in (("u_bank0_0", "u_bank0_1"), ("u_bank1_1", "u_bank1_0")):
            gap = boxes[upper][1] - boxes[lower][3]
            aligned = abs(boxes[upper][0] - boxes[lower][0]) < TOLERANCE
            failures.check(aligned, f"{upper} and {lower} do not line up")
            rows = [r for r in layout["rows"] if r[1] >= boxes[lower][3] - TOLERANCE and
                    r[1] + ROW_HEIGHT <= boxes[upper][1] + TOLERANCE and r[0] < boxes[upper][2] and r[2] > boxes[upper][0]]
            failures.check(gap > 2 * halo and rows,
                           f"the access strip between {upper} and {lower} is {gap:.2f} um with {len(rows)} rows")
            print(f"  access strip between {upper} and {lower}: {gap:.2f} um, {len(rows)} rows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the B2 lane's config.mk")
    parser.add_argument("--variant", choices=sorted(PLAN), required=True, help="the floorplan candidate")
    parser.add_argument("--floorplan", required=True, help="DEF after floorplan initialization")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    args = parser.parse_args()

    failures = Failures()
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.config)
        layout = read_def(args.placed)
        floorplan = read_def(args.floorplan)
        unknown = {c[1] for c in layout["components"]} - set(sizes)
        failures.check(not unknown, f"no LEF size for {', '.join(sorted(unknown))}")
        if unknown:
            raise ValueError("missing LEF")
        die = layout["die"]
        height = die[3] - die[1]
        halo = float(settings["MACRO_PLACE_HALO"].split()[0])

        failures.check(settings.get("CORE_UTILIZATION") == "53",
                       f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, the lane starts at 53")
        start, core = utilization(floorplan, sizes)
        placed, _ = utilization(layout, sizes)
        failures.check(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"lane starts at {start:.1f}% utilization, target {START_UTILIZATION:g}%")
        print(f"lane B2 ({args.variant}): die {die[2] - die[0]:.2f} x {height:.2f} um, core "
              f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {start:.1f}% at the "
              f"floorplan, {placed:.1f}% placed")

        signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
        main = sorted((p["y"], n) for n, p in signal.items() if not n.startswith("scan_out"))
        scan_out = [(p["y"], n) for n, p in signal.items() if n.startswith("scan_out")]
        for y, name in main:
            failures.check(edge_of(signal[name], die) == "east", f"lane pin {name} is not on the east edge")
            failures.check(y - die[1] < 0.3 * height, f"lane pin {name} is not near the south-east corner")
        for y, name in scan_out:
            failures.check(edge_of(signal[name], die) == "east", f"lane pin {name} is not on the east edge")
            failures.check(die[3] - y < 0.2 * height, f"lane pin {name} is not near the north-east corner")
        failures.check(len(scan_out) == 5, f"lane has {len(scan_out)} scan_out pins, expected 5")
        check_contiguous([n for _, n in main], LANE_MAIN_GROUPS, failures, "lane main group")

        main_top = max((y for y, _ in main), default=0.0)
        check_banks(layout, args.variant, sizes, core, halo, main_top, failures)
        check_halo(layout, sizes, [c for c in layout["components"] if c[1] == BANK], halo, failures)

        supply_layers = {s["layer"] for s in layout["special"] if s["net"] in ("VDD", "VSS") and
                         s["box"][3] - s["box"][1] > 0.9 * height}
        failures.check("TopMetal1" in supply_layers, "the lane's TopMetal1 supply straps are missing")
        check_layers(settings, layout, "Metal5", "TopMetal1", failures)
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.check(False, f"check could not run: {error!r}")

    for message in failures.items:
        print(f"FAIL {message}")
    print(f"lane B2 floorplan: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
