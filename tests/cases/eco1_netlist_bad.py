#!/usr/bin/env python3
"""Copy of a netlist with one instance swapped to another cell of the same pins."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", default="eco1__12426_",
                    help="instance to change (default: an AND of the patched read mux)")
parser.add_argument("--cell", default="sg13g2_or2_1", help="cell it becomes")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"^(\s*)(\S+)(\s+" + re.escape(args.instance) + r"\s*\()", re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{args.netlist}: {len(found)} instances named {args.instance}, expected one")
old_cell = found[0][1]
if old_cell == args.cell:
    sys.exit(f"{args.instance} is already {args.cell}")

text = pattern.sub(lambda match: match.group(1) + args.cell + match.group(3), text)
open(args.output, "w").write(text)
print(f"{args.instance}: {old_cell} -> {args.cell}")
