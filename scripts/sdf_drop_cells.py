#!/usr/bin/env python3
"""Copy an SDF file without the CELL entries of the named cell types."""

import argparse
import re
import sys


def blocks(lines):
    """Split the file into blocks: each CELL entry is one, every other line is one of its own."""
    result = []
    current = None
    depth = 0
    for line in lines:
        if current is None and depth == 1 and line.lstrip().startswith("(CELL"):
            current = []
        if current is None:
            result.append([line])
        else:
            current.append(line)
        depth += line.count("(") - line.count(")")
        if current is not None and depth == 1:
            result.append(current)
            current = None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--celltype", action="append", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("(DELAYFILE"):
        sys.exit(f"sdf drop: {args.source} is no SDF file")

    kept = []
    dropped = {name: 0 for name in args.celltype}
    for block in blocks(lines):
        match = re.search(r'\(CELLTYPE "([^"]+)"\)', "".join(block[:3]))
        if len(block) > 1 and match and match.group(1) in dropped:
            dropped[match.group(1)] += 1
        else:
            kept.extend(block)

    with open(args.target, "w") as handle:
        handle.writelines(kept)
    for name, count in dropped.items():
        print(f"sdf drop: {count} cells of type {name} left out of {args.target}")
        if count == 0:
            sys.exit(f"sdf drop: {args.source} has no cell of type {name}")


if __name__ == "__main__":
    main()
