#!/usr/bin/env python3
"""Hold the placed top B2 and its settings to the floorplan targets of the top."""

import argparse
import sys

import check_floorplan as release

LANE_MASTER = "rmi_lane_b2"
RELEASE_MACROS_OF = release.macros_of


def b2_macros_of(layout, sizes, master):
    return RELEASE_MACROS_OF(layout, sizes, LANE_MASTER if master == "rmi_lane" else master)


def report_sizes(layout, sizes):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    lane_width, lane_height, _ = sizes[LANE_MASTER]
    west = [c[2] + lane_width for c in b2_macros_of(layout, sizes, "rmi_lane") if c[2] < width / 2.0]
    east = [c[2] for c in b2_macros_of(layout, sizes, "rmi_lane") if c[2] > width / 2.0]
    print(f"top B2: lane {lane_width:.2f} x {lane_height:.2f} um, spine {min(east) - max(west):.2f} um, "
          f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top B2's config.mk")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and lane LEFs")
    args = parser.parse_args()

    # The release check finds its lanes as rmi_lane, and B2 places rmi_lane_b2 in their stead.
    release.macros_of = b2_macros_of
    failures = release.Failures()
    try:
        sizes = release.read_lef_sizes(args.lef)
        settings = release.read_settings(args.config)
        layout = release.read_def(args.placed)
        unknown = {c[1] for c in layout["components"]} - set(sizes)
        failures.check(not unknown, f"no LEF size for {', '.join(sorted(unknown))}")
        if unknown or LANE_MASTER not in sizes:
            raise ValueError(f"missing LEF for {LANE_MASTER} or placed cells")
        release.check_top(layout, settings, sizes, failures)
        report_sizes(layout, sizes)
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.check(False, f"check could not run: {error!r}")

    for message in failures.items:
        print(f"FAIL {message}")
    print(f"top B2 floorplan: {'FAIL' if failures.items else 'PASS'} ({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
