#!/usr/bin/env python3
"""Design description of an ECO's patched copy: the sources and bench come from the copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


def moved(path):
    return f"{args.copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
