#!/usr/bin/env python3
"""Bad input of the timed runs: an SDF file whose cell delays are made late.

final_sdf_late.py SOURCE TARGET FACTOR multiplies every IOPATH delay by FACTOR. With PORT after it,
only the cell that drives the design's port PORT is changed, and FACTOR may be +NS, which adds NS
to each of its delays instead.
"""

import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: final_sdf_late.py SOURCE TARGET FACTOR|+NS [PORT]")
source, target, change = sys.argv[1:4]
port = sys.argv[4] if len(sys.argv) == 5 else None

if change.startswith("+"):
    def late(value):
        return value + float(change[1:])
else:
    def late(value):
        return value * float(change)


def scale(match):
    values = match.group(1).split(":")
    return "(" + ":".join(f"{late(float(value)):.4f}" if value else "" for value in values) + ")"


text = open(source).read()
driver = None
if port is not None:
    found = re.search(r"\(INTERCONNECT (\S+)/\S+ " + re.escape(port) + r" ", text)
    if not found:
        sys.exit(f"{source}: no wire ends at the port {port}")
    driver = found.group(1)

count = 0
instance = None
lines = []
for line in text.splitlines(keepends=True):
    found = re.match(r"\s*\(INSTANCE (.*)\)\s*$", line)
    if found:
        instance = found.group(1)
    if "(IOPATH" in line and (driver is None or instance == driver):
        line = re.sub(r"\(([-\d.]*:[-\d.]*:[-\d.]*)\)", scale, line)
        count += 1
    lines.append(line)
open(target, "w").writelines(lines)

what = f"the driver of {port} ({driver})" if port else "every cell"
print(f"wrote {target}: {count} IOPATH rows of {what} in {source} changed by {change}")
if count == 0:
    sys.exit(f"{source}: no IOPATH row changed")
