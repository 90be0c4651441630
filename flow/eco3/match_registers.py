#!/usr/bin/env python3
"""Give the patched netlist's registers the names that the layout's registers carry."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="the routed layout's netlist")
parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
parser.add_argument("--prefix", action="append", default=[], help="prefix of an earlier ECO's cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
FLOPS = ("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll", "sg13g2_dlh")


def registers(text):
    names = set()
    for match in INSTANCE.finditer(text):
        if match.group(2).startswith(FLOPS):
            name = match.group(4)
            names.add(name[1:] if name.startswith("\\") else name)
    return names


# Synthesis names a register after its signal and its flop kind ($_DFFE_PN0P_); an earlier ECO
# put its prefix in front. A flop that changes its clock edge keeps its signal name.
def signal(name):
    for prefix in args.prefix:
        if name.startswith(prefix + "_"):
            name = name[len(prefix) + 1:]
    return name.split("$")[0]


old_text = open(args.old).read()
new_text = open(args.new).read()
old_registers = registers(old_text)
new_registers = registers(new_text)

by_signal = {}
for name in old_registers - new_registers:
    by_signal.setdefault(signal(name), []).append(name)

renames = {}
for name in sorted(new_registers - old_registers):
    candidates = by_signal.get(signal(name), [])
    if len(candidates) == 1:
        renames[name] = candidates[0]
    elif len(candidates) > 1:
        sys.exit(f"match_registers: {name} matches {len(candidates)} registers of the layout")
if len(set(renames.values())) != len(renames):
    sys.exit("match_registers: two registers take one name")


def rename(match):
    name = match.group(4)
    bare = name[1:] if name.startswith("\\") else name
    if bare not in renames:
        return match.group(0)
    return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{renames[bare]} {match.group(5).lstrip()}"


with open(args.out, "w") as out:
    out.write(INSTANCE.sub(rename, new_text))
for name, old in sorted(renames.items()):
    print(f"match_registers: {name} takes the layout's name {old}")
print(f"match_registers: {len(renames)} registers renamed, "
      f"{len(new_registers - old_registers) - len(renames)} new, "
      f"{len(old_registers - new_registers) - len(renames)} of the layout's without a match")
