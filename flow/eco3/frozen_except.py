#!/usr/bin/env python3
"""The [frozen] except list of an ECO's sign-off configuration, from the ECO stage's cell report.

Its added cells go under their prefix, each register whose clock the ECO moved to another edge
under its signal's name, and each cell that its sweep removed under its name. With --check the
configuration must already hold exactly that list; otherwise it is rewritten.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
parser.add_argument("--config", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

removed = []
reclocked = set()
with open(args.cells) as source:
    for line in source:
        fields = line.split()
        if fields and fields[0] == "removed":
            removed.append(fields[1])
        elif fields and fields[0] == "reclocked":
            reclocked.add(re.split(r"[\\[$]", fields[1])[0] + "*")
if not removed:
    sys.exit(f"frozen except: no removed cell in {args.cells}")

lines = [f'except = [\n  "{args.prefix}_*",\n']
if reclocked:
    lines.append("  # moved to the other clock edge, so onto another leaf of the tree\n")
    lines.append("  " + ", ".join(f'"{name}"' for name in sorted(reclocked)) + ",\n")
lines.append("  # removed by the ECO stage's sweep (flow/eco3/frozen_except.py writes this list)\n")
names = [f'"{name}"' for name in sorted(removed)]
for start in range(0, len(names), 8):
    lines.append("  " + ", ".join(names[start:start + 8]) + ",\n")
lines.append("]\n")
wanted = "".join(lines)

text = open(args.config).read()
match = re.search(r"^except = \[.*?^\]\n", text, re.M | re.S)
if not match:
    sys.exit(f"frozen except: no multi-line except list in {args.config}")
if args.check:
    if match.group(0) != wanted:
        sys.exit(f"frozen except: {args.config} does not hold the stage's list ({len(removed)} cells removed, "
                 f"{len(reclocked)} names of registers moved to the other edge)")
    print(f"frozen except: {len(removed)} removed cells listed, as the ECO stage reports")
else:
    with open(args.config, "w") as out:
        out.write(text[:match.start()] + wanted + text[match.end():])
    print(f"frozen except: {len(removed)} removed cells written to {args.config}")
