#!/usr/bin/env python3
"""Write a variant of a sign-off configuration for its power and IR drop checks: hardened blocks
at the power of their own runs, and optionally a scan shift workload in place of the functional one."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def distance(box, x, y):
    left, bottom, right, top = box
    return max(left - x, 0, x - right) ** 2 + max(bottom - y, 0, y - top) ** 2


def five_taps(def_path):
    """Feed points of VDD and VSS: on the TopMetal2 strap of each net nearest to the die's centre
    and to the centre of each quadrant, as the chip's floorplan places its taps."""
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    width, height = x1 - x0, y1 - y0
    centres = [(x0 + width / 2, y0 + height / 2)] + [
        (x0 + width * fx, y0 + height * fy) for fy in (0.25, 0.75) for fx in (0.25, 0.75)]
    pins = re.search(r"^PINS .*?^END PINS", text, re.S | re.M).group(0)
    taps = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"^\s*- " + net + r" \+ NET " + net + r" .*?;", pins, re.S | re.M)
        if not block:
            sys.exit(f"{def_path}: no {net} pin")
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) N", block.group(0))
        if not origin:
            sys.exit(f"{def_path}: {net} pin is not placed facing north")
        ox, oy = (float(v) / units for v in origin.groups())
        straps = [(ox + float(a) / units, oy + float(b) / units, ox + float(c) / units, oy + float(d) / units)
                  for a, b, c, d in re.findall(r"LAYER TopMetal2 \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block.group(0))]
        if not straps:
            sys.exit(f"{def_path}: {net} has no TopMetal2 pin shapes")
        points = []
        for cx, cy in centres:
            left, bottom, right, top = min(straps, key=lambda strap: distance(strap, cx, cy))
            points.append((min(max(cx, left), right), (bottom + top) / 2))
        taps[net] = points
    return taps


def read_parts(path, parts, name=None):
    """A configuration and, after it, every file that it includes, each as text to edit."""
    text = path.read_text()
    part = {"path": path, "name": name, "text": text, "original": text, "config": tomllib.loads(text),
            "children": []}
    parts.append(part)
    included = part["config"].get("include", [])
    for entry in [included] if isinstance(included, str) else included:
        part["children"].append(read_parts(Path(entry), parts, entry))
    return part


def take_power_table(part):
    """Cut the [power] table and the comment above it out of a part, and return the table's lines.
    Comments and blank lines that close it belong to the next table and stay."""
    table = re.search(r"(?ms)^(?:#[^\n]*\n)*\[power\]\s*$(.*?)(?=^\[|\Z)", part["text"])
    if not table:
        return []
    lines = table.group(1).strip("\n").splitlines()
    kept = []
    while lines and (not lines[-1].strip() or lines[-1].lstrip().startswith("#")):
        kept.insert(0, lines.pop())
    rest = "\n".join(kept) + "\n" if kept else ""
    part["text"] = part["text"][:table.start()] + rest + part["text"][table.end():]
    return lines


def settle(part, out):
    """Write a copy of each included file that the variant changes, beside the variant, and point
    the include at the copy; files left as they are stay included from the project."""
    for child in part["children"]:
        settle(child, out)
        if child["text"] == child["original"]:
            continue
        copy = out.with_name(f"{out.stem}.{child['path'].name}")
        copy.write_text(child["text"])
        print(f"power variant: wrote {copy} in place of {child['path']}")
        statement = re.search(r'(?ms)^include\s*=\s*(\[[^\]]*\]|"[^"]*")', part["text"])
        quoted = f'"{child["name"]}"'
        if not statement or statement.group(0).count(quoted) != 1:
            sys.exit(f"{part['path']}: cannot find {quoted} in its include")
        changed = statement.group(0).replace(quoted, f'"{copy}"')
        part["text"] = part["text"][:statement.start()] + changed + part["text"][statement.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--shift-bench", help="a scan shift bench (.sv) to run in place of the workload")
    parser.add_argument("--shift-top", help="the shift bench's top module")
    parser.add_argument("--macro-report", action="append", default=[], metavar="MACRO=REPORT",
                        help="each instance of a hardened block draws the power_mw of that report.json")
    parser.add_argument("--taps", metavar="DEF",
                        help="feed each supply at the chip's five taps on TopMetal2 of this routed DEF")
    parser.add_argument("--out", required=True, help="the variant configuration to write")
    args = parser.parse_args()

    config_path = Path(args.config)
    parts = []
    main_part = read_parts(config_path, parts)
    for part in parts:
        print(f"power variant: read {part['path']}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    # Every [power] table of the configuration and its includes moves into the variant's own,
    # where the variant's keys join it
    power = ["", "[power]"]
    settings = {}
    for part in parts:
        power += take_power_table(part)
        for key, value in part["config"].get("power", {}).items():
            if isinstance(value, dict):
                settings.setdefault(key, {}).update(value)
            elif key in settings:
                sys.exit(f"{part['path']} sets power.{key} again")
            else:
                settings[key] = value

    if args.shift_bench:
        if not args.shift_top:
            sys.exit("--shift-bench needs --shift-top")
        holders = [part for part in parts if "design" in part["config"]]
        if len(holders) != 1:
            sys.exit(f"{config_path}: {len(holders)} files set design")
        design_path = Path(holders[0]["config"]["design"])
        design = json.loads(design_path.read_text())
        print(f"power variant: read {design_path}")
        design["bench"] = {
            "top": args.shift_top,
            "files": [args.shift_bench],
            "inc": [],
            "data": [],
            "seconds": 20,
            "plusargs": ["+test=shift"],
        }
        design_out = out.with_suffix(".json")
        design_out.write_text(json.dumps(design, indent=2) + "\n")
        holders[0]["text"], count = re.subn(r'(?m)^design\s*=.*$', f'design = "{design_out}"', holders[0]["text"])
        if count != 1:
            sys.exit(f"{holders[0]['path']}: {count} design lines")
        print(f"power variant: wrote {design_out} with the bench {args.shift_bench}")

        # The bench models of the SRAMs fail a BIST_EN change next to an access, which random scan
        # data causes every few cycles in shift. The kit's models, which do not judge it, stand in.
        dropped = 0
        for part in parts:
            part["text"], count = re.subn(r'(\[\[macro\]\]\s*\nname = "RM_IHPSG13_[^"]*"\s*\n)model = .*\n', r"\1",
                                          part["text"])
            dropped += count
        print(f"power variant: {dropped} SRAM macros take the kit's models")

        # The functional workload's run and window go, since the shift bench prints no such figures.
        # The window leaves out the reset and the filling of the chains.
        if "mode" in settings:
            sys.exit(f"{config_path} sets power.mode, which a shift workload replaces")
        replaced = [line for line in power if re.match(r"\s*(workload|from_ns|to_ns)\s*=", line)]
        power = [line for line in power if line not in replaced]
        for line in replaced:
            print(f"power variant: left out {line.strip()}")
        power += ['mode = "shift"', 'workload = "test=shift"', 'from_ns = "shift_start_ns"', 'to_ns = "shift_end_ns"']

    for entry in args.macro_report:
        macro, _, report_path = entry.partition("=")
        figures = json.loads(Path(report_path).read_text()).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"{report_path} has no power_mw figure")
        if macro in settings.get("macro_mw", {}):
            sys.exit(f"{config_path} sets power.macro_mw.{macro} already")
        print(f"power variant: {macro} draws {figures['power_mw']:.3f} mW, from {report_path}")
        power.append(f"macro_mw.{macro} = {figures['power_mw']:.6f}")

    if args.taps:
        if "sources" in settings:
            sys.exit(f"{config_path} sets power.sources already")
        for net, points in five_taps(Path(args.taps)).items():
            listed = ", ".join(f'["TopMetal2", {x:.3f}, {y:.3f}]' for x, y in points)
            print(f"power variant: {net} fed at {listed}")
            power.append(f"sources.{net} = [{listed}]")

    settle(main_part, out)
    out.write_text(main_part["text"].rstrip("\n") + "\n" + "\n".join(power) + "\n")
    print(f"power variant: wrote {out}")


if __name__ == "__main__":
    main()
