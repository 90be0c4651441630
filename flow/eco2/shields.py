"""ECO 2's supply shields beside the listed nets of a routed DEF, written as a new DEF."""

import argparse
import bisect
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import Layout, LayoutError, Tech  # noqa: E402

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
BELOW = {"Metal3": "Metal2", "Metal5": "Metal4"}
DOWN_VIA = {"Metal3": "Via2_YX", "Metal5": "Via4_YX"}
CUT_OF = {"Via1_XY": "Via1", "Via1_XY_s": "Via1", "Via2_YX": "Via2", "Via2_YX_s": "Via2", "Via3_XY": "Via3", "Via4_YX": "Via4"}
CUT_HALF = 95
CUT_SPACING = 300
GRID = 5


def snap(value):
    return int(round(value / GRID)) * GRID


def spacing_to(shape):
    width = min(shape[2] - shape[0], shape[3] - shape[1])
    if width >= 10000:
        return 600
    if width >= 390:
        return 240
    return 210


class Shields:
    def __init__(self, layout, margin, min_piece, max_stub):
        self.layout = layout
        self.tech = layout.tech
        self.margin = margin
        self.min_piece = min_piece
        self.max_stub = max_stub
        self.added = defaultdict(list)
        self.lines = defaultdict(list)
        self.report = []

    def blocked(self, layer, box, joins=None):
        """True if a rectangle comes too near a shape of the layer, but for the pad that it joins."""
        x1, y1, x2, y2 = box
        if layer == "Metal2" and any(shape[0] < x2 and shape[2] > x1 and shape[1] < y2 and shape[3] > y1
                                     for shape in self.layout.index["cells"].query(x1, y1, x2, y2)):
            return True
        reach = 600 + self.margin
        for shape in self.layout.index[layer].query(x1 - reach, y1 - reach, x2 + reach, y2 + reach):
            if joins is not None and shape[4] == joins[4] and shape[0] <= joins[2] and shape[2] >= joins[0] \
                    and shape[1] <= joins[3] and shape[3] >= joins[1]:
                continue
            need = spacing_to(shape) + self.margin
            dx = max(shape[0] - x2, x1 - shape[2], 0)
            dy = max(shape[1] - y2, y1 - shape[3], 0)
            if max(dx, dy) < need:
                return True
        return False

    def cut_clear(self, cut, x, y):
        box = (x - CUT_HALF, y - CUT_HALF, x + CUT_HALF, y + CUT_HALF)
        reach = CUT_SPACING + self.margin
        for shape in self.layout.index[cut].query(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach):
            dx = max(shape[0] - box[2], box[0] - shape[2], 0)
            dy = max(shape[1] - box[3], box[1] - shape[3], 0)
            if max(dx, dy) < reach:
                return False
        return True

    def free_intervals(self, layer, centre, low, high, horizontal):
        """Stretches of a shield line on which no shape of the layer comes too near."""
        half = self.tech.width[layer] // 2
        if horizontal:
            query = (low - 1000, centre - half - 1000, high + 1000, centre + half + 1000)
        else:
            query = (centre - half - 1000, low - 1000, centre + half + 1000, high + 1000)
        blocks = []
        for shape in self.layout.index[layer].query(*query):
            need = spacing_to(shape) + self.margin
            if horizontal:
                gap = max(shape[1] - (centre + half), (centre - half) - shape[3])
                if gap >= need:
                    continue
                blocks.append((shape[0] - need, shape[2] + need))
            else:
                gap = max(shape[0] - (centre + half), (centre - half) - shape[2])
                if gap >= need:
                    continue
                blocks.append((shape[1] - need, shape[3] + need))
        if layer == "Metal2":
            for shape in self.layout.index["cells"].query(*query):
                if horizontal and shape[1] < centre + half and shape[3] > centre - half:
                    blocks.append((shape[0], shape[2]))
                elif not horizontal and shape[0] < centre + half and shape[2] > centre - half:
                    blocks.append((shape[1], shape[3]))
        blocks.sort()
        pieces = []
        start = low
        for block_low, block_high in blocks:
            if block_high <= start:
                continue
            if block_low > start:
                pieces.append((start, min(block_low, high)))
            start = max(start, block_high)
            if start >= high:
                break
        if start < high:
            pieces.append((start, high))
        return [(snap(a + GRID), snap(b - GRID)) for a, b in pieces if b - a >= self.min_piece]

    def add_shape(self, layer, box, net):
        shape = tuple(box) + (net,)
        self.layout.index[layer].add(shape)
        self.added[net].append((layer,) + tuple(box))
        return shape

    def joins_horizontal(self, layer, y, low, high):
        """Ways down from a horizontal shield to a supply pad of the layer below: (net, x, stub)."""
        below = BELOW.get(layer)
        if below is None:
            return []
        half = self.tech.width[below] // 2
        found = []
        query = (low, y - self.max_stub, high, y + self.max_stub)
        for pad in self.layout.index[below].query(*query):
            net = pad[4]
            if net not in ("VDD", "VSS") or pad[2] - pad[0] < 1000:
                continue
            if pad[1] <= y <= pad[3]:
                continue
            pad_y = (pad[1] + pad[3]) // 2
            pitch = self.tech.pitch[below]
            first = ((max(pad[0], low + 400) + half + pitch - 1) // pitch) * pitch
            for x in range(first, min(pad[2], high - 400) - half, pitch):
                stub = (x - half, min(y, pad_y) - 145, x + half, max(y, pad_y) + 145)
                if stub[3] - stub[1] < 720:
                    continue
                if self.blocked(below, stub, joins=pad):
                    continue
                if not self.cut_clear(CUT_OF[DOWN_VIA[layer]], x, y):
                    continue
                found.append((net, x, pad_y, stub))
        return found

    def rails_near(self, x, y, reach):
        if not hasattr(self, "rail_rows"):
            rows = defaultdict(list)
            for rail in self.layout.rails:
                rows[(rail[1] + rail[3]) // 2].append(rail)
            self.rail_rows = rows
            self.rail_ys = sorted(rows)
        found = []
        start = bisect.bisect_left(self.rail_ys, y - reach)
        for rail_y in self.rail_ys[start:]:
            if rail_y > y + reach:
                break
            for rail in self.rail_rows[rail_y]:
                if rail[0] + 500 <= x <= rail[2] - 500:
                    found.append((abs(rail_y - y), rail_y, rail[4]))
        return sorted(found)

    def stack_down(self, layer, x, y):
        """Vias from a layer down to the Metal1 rail under (x, y), or None where blocked.

        The vias with long pads give Metal2 and Metal3 their least area without a wire, since the
        placement check takes a supply wire on Metal2 over a cell as a blocked cell.
        """
        items = []
        cuts = ["Via1"]
        metal2 = (x - 105, y - 360, x + 105, y + 360)
        metal3 = (x - 360, y - 105, x + 360, y + 105)
        if layer == "Metal2":
            items.append(("Via1_XY", x, y))
        else:
            if self.blocked_pad("Metal2", metal2):
                return None
            items.append(("Via1_XY_s", x, y))
        if layer in ("Metal3", "Metal4"):
            items.append(("Via2_YX_s" if layer == "Metal4" else "Via2_YX", x, y))
            cuts.append("Via2")
        if layer == "Metal4":
            if self.blocked_pad("Metal3", metal3):
                return None
            items.append(("Via3_XY", x, y))
            cuts.append("Via3")
        if not all(self.cut_clear(cut, x, y) for cut in cuts):
            return None
        return items

    def blocked_pad(self, layer, box):
        """A via's pad keeps its spacing; vias are not wires, so cells under it do not count."""
        x1, y1, x2, y2 = box
        reach = 600 + self.margin
        for shape in self.layout.index[layer].query(x1 - reach, y1 - reach, x2 + reach, y2 + reach):
            need = spacing_to(shape) + self.margin
            dx = max(shape[0] - x2, x1 - shape[2], 0)
            dy = max(shape[1] - y2, y1 - shape[3], 0)
            if max(dx, dy) < need:
                return True
        return False

    def add_via(self, net, via, x, y):
        for layer, x1, y1, x2, y2 in self.tech.vias[via]:
            self.layout.index[layer].add((x + x1, y + y1, x + x2, y + y2, net))
        bottom = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4"}[CUT_OF[via]]
        self.lines[net].append(f"NEW {bottom} 0 ( {x} {y} ) {via}")

    def joins_to_rails(self, layer, y, low, high, net=None, reverse=False):
        """A way from a horizontal shield down a stub and a stack to a Metal1 rail: (net, x, items)."""
        below = BELOW[layer]
        half = self.tech.width[below] // 2
        pitch = self.tech.pitch[below]
        first = ((low + 400 + pitch - 1) // pitch) * pitch
        xs = list(range(first, high - 400, pitch))
        if reverse:
            xs.reverse()
        for x in xs:
            if not self.cut_clear(CUT_OF[DOWN_VIA[layer]], x, y):
                continue
            for distance, rail_y, rail_net in self.rails_near(x, y, self.max_stub):
                if net is not None and rail_net != net:
                    continue
                stub = (x - half, min(y, rail_y) - 145, x + half, max(y, rail_y) + 145)
                if stub[3] - stub[1] < 720 or self.blocked(below, stub):
                    continue
                stack = self.stack_down(below, x, rail_y)
                if stack is None:
                    continue
                return (rail_net, x, [("stub", below, stub, (x, y, rail_y)), (DOWN_VIA[layer], x, y)] + stack)
        return None

    def joins_vertical(self, layer, x, low, high):
        """Ways down from a vertical shield to a Metal1 rail: (net, y, stack)."""
        found = []
        for rail in self.layout.rails:
            if not (rail[0] <= x <= rail[2]):
                continue
            y = (rail[1] + rail[3]) // 2
            if not (low + 400 <= y <= high - 400):
                continue
            net = rail[4]
            if layer == "Metal2":
                if self.cut_clear("Via1", x, y):
                    found.append((net, y, [("Via1_XY", x, y)]))
                continue
            if layer != "Metal4":
                continue
            stack = self.stack_down("Metal4", x, y)
            if stack is not None:
                found.append((net, y, stack))
        return found

    def shield_net(self, name):
        segments = self.layout.segments.get(name)
        if not segments:
            raise LayoutError(f"{name} has no routed wire")
        made = 0
        for layer, x1, y1, x2, y2 in segments:
            if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                continue
            horizontal = y1 == y2
            if horizontal != (layer in HORIZONTAL):
                continue
            low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
            if high - low < self.min_piece:
                continue
            pitch = self.tech.pitch[layer]
            centre = y1 if horizontal else x1
            for side in (-1, 1):
                line = centre + side * pitch
                for piece_low, piece_high in self.free_intervals(layer, line, low, high, horizontal):
                    made += self.place(name, layer, horizontal, line, piece_low, piece_high)
        return made

    def place(self, name, layer, horizontal, line, low, high):
        half = self.tech.width[layer] // 2
        if horizontal:
            joins = self.joins_horizontal(layer, line, low, high)
            positions = [(join[0], join[1], join) for join in joins]
            if not positions:
                return self.place_on_rails(name, layer, line, low, high)
        else:
            joins = self.joins_vertical(layer, line, low, high)
            positions = [(join[0], join[1], join) for join in joins]
        if not positions:
            self.report.append((name, layer, line, low, high, "-", 0))
            return 0
        by_net = defaultdict(list)
        for net, where, join in positions:
            by_net[net].append((where, join))
        net = max(by_net, key=lambda key: (len(by_net[key]), key))
        choices = sorted(by_net[net], key=lambda item: item[0])
        picked = [choices[0]] if len(choices) == 1 else [choices[0], choices[-1]]
        box = (low, line - half, high, line + half) if horizontal else (line - half, low, line + half, high)
        self.add_shape(layer, box, net)
        if horizontal:
            self.write_wire(net, layer, 2 * half, (low + half, line), (high - half, line))
        else:
            self.write_wire(net, layer, 2 * half, (line, low + half), (line, high - half))
        for where, join in picked:
            if horizontal:
                _, x, pad_y, stub = join
                below = BELOW[layer]
                self.add_shape(below, stub, net)
                via = DOWN_VIA[layer]
                self.write_wire(net, below, stub[2] - stub[0], (x, line), (x, pad_y))
                self.add_via(net, via, x, line)
            else:
                _, y, stack = join
                for item in stack:
                    self.add_via(net, *item)
        self.report.append((name, layer, line, low, high, net, len(picked)))
        return 1

    def place_on_rails(self, name, layer, line, low, high):
        first = self.joins_to_rails(layer, line, low, high)
        if first is None:
            self.report.append((name, layer, line, low, high, "-", 0))
            return 0
        net = first[0]
        half = self.tech.width[layer] // 2
        self.add_shape(layer, (low, line - half, high, line + half), net)
        self.write_wire(net, layer, 2 * half, (low + half, line), (high - half, line))
        picked = [first]
        self.emit(net, first[2])
        second = self.joins_to_rails(layer, line, max(low, first[1] + 2000), high, net=net, reverse=True)
        if second is not None:
            picked.append(second)
            self.emit(net, second[2])
        self.report.append((name, layer, line, low, high, net, len(picked)))
        return 1

    def emit(self, net, items):
        for item in items:
            if item[0] == "stub":
                _, layer, box, (x, start, end) = item
                self.add_shape(layer, box, net)
                self.write_wire(net, layer, box[2] - box[0], (x, start), (x, end))
            else:
                self.add_via(net, *item)

    def write_wire(self, net, layer, width, start, end):
        """A supply wire between two centre points.

        Some readers extend a special wire by half its width past each end point and others do
        not, so every wire here keeps its spacing with that extension too.
        """
        self.lines[net].append(f"NEW {layer} {width} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")

    def write_shapes(self, out):
        """The added supply metal as rows: net, layer or via, then the box or the via's point."""
        with open(out, "w") as channel:
            for net, lines in self.lines.items():
                for line in lines:
                    words = line.split()
                    layer, width = words[1], int(words[2])
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()][1:]
                    if words[-1].startswith("Via"):
                        channel.write(f"{net}\tvia\t{words[-1]}\t{numbers[0]}\t{numbers[1]}\n")
                        continue
                    x1, y1, x2, y2 = numbers
                    half = width // 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    channel.write(f"{net}\twire\t{layer}\t" + "\t".join(str(value) for value in box) + "\n")

    def write(self, out):
        lines = self.layout.lines
        start, end = self.layout.special_range
        result = lines[:start]
        index = start
        current = None
        while index < end:
            line = lines[index]
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
            if stripped.endswith(";") and current in self.lines and self.lines[current]:
                body = line.rstrip()[:-1].rstrip()
                result.append(body)
                for extra in self.lines[current]:
                    result.append(f"      {extra}")
                result[-1] = result[-1] + " ;"
                current = None
            else:
                result.append(line)
            index += 1
        result.extend(lines[end:])
        Path(out).write_text("\n".join(result) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF whose obstructions count")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell LEF; its Metal2 and higher shapes count")
    parser.add_argument("--nets", required=True, help="the ECO's net list, one name a line")
    parser.add_argument("--out", help="DEF with the shields")
    parser.add_argument("--shapes", required=True, help="the shields as rows, for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=int, default=10, help="nm added to every spacing")
    parser.add_argument("--min-piece", type=int, default=2000, help="shortest shield in nm")
    parser.add_argument("--max-stub", type=int, default=4000, help="longest way down to a supply pad in nm")
    args = parser.parse_args()

    try:
        tech = Tech()
        tech.read_lef(args.tech_lef, obstructions=False)
        for path in args.lef:
            tech.read_lef(path)
        for path in args.cell_lef:
            tech.read_lef(path, layers={"Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"})
        layout = Layout(args.def_file, tech)
        names = [line.split("#")[0].split() for line in Path(args.nets).read_text().splitlines()]
        names = [words[0] for words in names if words]
        shields = Shields(layout, args.margin, args.min_piece, args.max_stub)
        total = 0
        for name in names:
            total += shields.shield_net(name)
        shields.write_shapes(args.shapes)
        if args.out:
            shields.write(args.out)
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"shields: FAIL {error}")
        return 2

    with open(args.report, "w") as report:
        report.write("net\tlayer\tline_um\tfrom_um\tto_um\tsupply\tjoins\n")
        for name, layer, line, low, high, net, joins in shields.report:
            report.write(f"{name}\t{layer}\t{line / 1000:.3f}\t{low / 1000:.3f}\t{high / 1000:.3f}\t{net}\t{joins}\n")
    placed = [row for row in shields.report if row[6] > 0]
    length = defaultdict(float)
    for name, layer, line, low, high, net, joins in placed:
        length[name] += (high - low) / 1000
    for name in names:
        print(f"shields: {name} {length.get(name, 0.0):.1f} um")
    dropped = len(shields.report) - len(placed)
    print(f"shields: {len(placed)} placed on {len(names)} nets, {dropped} free stretches dropped without a way to the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
