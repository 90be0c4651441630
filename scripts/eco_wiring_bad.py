#!/usr/bin/env python3
"""Bad inputs of the ECO wiring check: a clock wire and a listed net's wire moved by one track."""
import argparse
import re
import sys
from pathlib import Path

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|\+ FIXED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)( ;)?$")
TRACKS = re.compile(r"^TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (.+?) ;", re.M)
COMMENT = re.compile(r"(^|\s)#.*$")

# IHP's least width on Metal2 to Metal5
SHIELD_WIDTH = 200


def net_statements(lines):
    """First and last line of every net in NETS, in the file's order."""
    begin = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    index = begin + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        yield lines[first].split()[1], first, index
        index += 1


def track_steps(text):
    steps = {}
    for axis, step, layers in TRACKS.findall(text):
        for layer in layers.split():
            steps.setdefault((axis, layer), int(step))
    return steps


def written(segment):
    return " ".join(f"( {x} {y} )" for x, y in segment)


def inside(die, points):
    (left, bottom), (right, top) = die
    return all(left <= x <= right and bottom <= y <= top for x, y in points)


def move_segment(lines, first, last, steps, die):
    """Moves the net's longest straight segment by one track, keeping two tracks inside the die."""
    candidates = []
    for index in range(first, last + 1):
        found = SEGMENT.match(lines[index])
        if not found:
            continue
        prefix, layer, x1, y1, x2, y2, end = found.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2 and x1 != x2 and ("Y", layer) in steps:
            shift = (0, steps[("Y", layer)])
        elif x1 == x2 and y1 != y2 and ("X", layer) in steps:
            shift = (steps[("X", layer)], 0)
        else:
            continue
        candidates.append((-abs(x2 - x1) - abs(y2 - y1), index, prefix, layer, ((x1, y1), (x2, y2)), shift, end))
    for _, index, prefix, layer, before, shift, end in sorted(candidates):
        for sign in (1, -1):
            dx, dy = sign * shift[0], sign * shift[1]
            if not inside(die, [(x + 2 * dx, y + 2 * dy) for x, y in before]):
                continue
            (ax, ay), (bx, by) = after = tuple((x + dx, y + dy) for x, y in before)
            lines[index] = f"{prefix}{layer} ( {ax} {ay} ) ( {bx} {by} ){end or ''}"
            return index, layer, before, after
    return None


def add_ground_wires(lines, layer, wires):
    begin = next(index for index, line in enumerate(lines) if re.match(r"SPECIALNETS \d+ ;", line))
    index = begin + 1
    while not lines[index].startswith("END SPECIALNETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        if "+ USE GROUND" in " ".join(lines[first:index + 1]):
            name = lines[first].split()[1]
            lines[index] = lines[index].rstrip()[:-1].rstrip()
            added = [f"      NEW {layer} {SHIELD_WIDTH} + SHAPE STRIPE ( {ax} {ay} ) ( {bx} {by} )"
                     for (ax, ay), (bx, by) in wires]
            added[-1] += " ;"
            lines[index + 1:index + 1] = added
            return name
        index += 1
    raise SystemExit("no special net with USE GROUND")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="path", required=True, help="the final DEF to copy")
    parser.add_argument("--nets", required=True, help="the ECO's net list")
    parser.add_argument("--out", required=True, help="folder for clock.def, listed.def and the moved nets' names")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text = Path(args.path).read_text()
    steps = track_steps(text)
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found:
        raise SystemExit(f"{args.path}: no rectangular DIEAREA")
    left, bottom, right, top = (int(value) for value in found.groups())
    die = ((left, bottom), (right, top))
    lines = text.split("\n")
    nets = list(net_statements(lines))

    # Clock copy
    clock_lines = list(lines)
    for name, first, last in nets:
        if "+ USE CLOCK" not in " ".join(clock_lines[first:last + 1]):
            continue
        moved = move_segment(clock_lines, first, last, steps, die)
        if moved:
            break
    else:
        raise SystemExit("no routed clock net with a straight segment")
    index, layer, before, after = moved
    (out / "clock.def").write_text("\n".join(clock_lines))
    (out / "clock.net").write_text(name + "\n")
    print(f"clock.def: clock net {name}: {layer} {written(before)} moved to {written(after)} (line {index + 1})")

    # Listed copy, with the moved wire's old track and the track past it taken by ground wires
    listed = []
    for line in Path(args.nets).read_text().splitlines():
        listed.extend(COMMENT.sub("", line).split())
    where = {name: (first, last) for name, first, last in nets}
    for name in listed:
        if name not in where:
            continue
        moved = move_segment(lines, *where[name], steps, die)
        if moved:
            break
    else:
        raise SystemExit("no listed net with a straight segment")
    index, layer, before, after = moved
    past = tuple((2 * bx - ax, 2 * by - ay) for (ax, ay), (bx, by) in zip(before, after))
    ground = add_ground_wires(lines, layer, [before, past])
    (out / "listed.def").write_text("\n".join(lines))
    (out / "listed.net").write_text(name + "\n")
    print(f"listed.def: listed net {name}: {layer} {written(before)} moved to {written(after)}; "
          f"{ground} wires added at {written(before)} and {written(past)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
