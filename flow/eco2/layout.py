"""Shapes of a routed DEF by layer, with the LEF views it needs, for the ECO 2 scripts."""

import re
from collections import defaultdict
from pathlib import Path

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
BUCKET = 5000


class LayoutError(Exception):
    pass


class Tech:
    def __init__(self):
        self.width = {}
        self.pitch = {}
        self.direction = {}
        self.vias = {}
        self.macros = {}
        self.pins = {}
        self.dbu = 1000

    def read_lef(self, path, obstructions=True, layers=None):
        text = Path(path).read_text()
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "LAYER" and lines[index].startswith("LAYER"):
                index = self._layer(lines, index, words[1])
            elif len(words) >= 2 and words[0] in ("VIA", "Via") and not lines[index][0].isspace():
                index = self._via(lines, index, words[1])
            elif len(words) >= 2 and words[0] == "MACRO" and not lines[index][0].isspace():
                index = self._macro(lines, index, words[1], obstructions, layers)
            else:
                index += 1

    def _layer(self, lines, index, name):
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(f"END {name}"):
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "WIDTH" and len(words) == 2 and name not in self.width:
                self.width[name] = round(float(words[1]) * self.dbu)
            elif words and words[0] == "PITCH":
                self.pitch[name] = round(float(words[1]) * self.dbu)
            elif words and words[0] == "DIRECTION":
                self.direction[name] = words[1]
            index += 1
        return index + 1

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while index < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\b", lines[index]):
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(value) * self.dbu) for value in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def _macro(self, lines, index, name, obstructions, layers):
        size = None
        shapes = []
        layer = None
        pin = None
        index += 1
        while index < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[index]):
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "SIZE":
                size = (round(float(words[1]) * self.dbu), round(float(words[3]) * self.dbu))
            elif words and words[0] == "PIN":
                pin = words[1]
            elif words and words[0] == "OBS":
                pin = None
            elif words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(value) * self.dbu) for value in words[1:5])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if layers is None or layer in layers:
                    shapes.append((layer,) + box)
                if layer == "Metal1" and pin is not None and pin not in ("VDD", "VSS"):
                    self.pins.setdefault(name, []).append(box)
            index += 1
        if size is None:
            raise LayoutError(f"macro {name} has no SIZE")
        self.macros[name] = (size, shapes if obstructions else [])
        return index + 1


def orient(rect, size, orientation, origin):
    """Places a macro-relative rectangle by the DEF orientation; origin is the placed lower left."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        box = (x1, y1, x2, y2)
    elif orientation == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orientation == "E":
        box = (height - y2, x1, height - y1, x2)
    elif orientation == "W":
        box = (y1, width - x2, y2, width - x1)
    elif orientation == "FE":
        box = (y1, x1, y2, x2)
    elif orientation == "FW":
        box = (height - y2, width - x2, height - y1, width - x1)
    else:
        raise LayoutError(f"unknown orientation {orientation}")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


class Index:
    """Rectangles of one layer in square buckets."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, shape):
        x1, y1, x2, y2 = shape[0:4]
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets[(bx, by)].append(shape)

    def query(self, x1, y1, x2, y2):
        seen = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for shape in self.buckets.get((bx, by), ()):
                    if id(shape) in seen:
                        continue
                    seen.add(id(shape))
                    if shape[0] <= x2 and shape[2] >= x1 and shape[1] <= y2 and shape[3] >= y1:
                        yield shape


def generated_via(words, tech):
    """Rectangles of a DEF VIAS entry made by a via rule."""
    values = {}
    index = 0
    while index < len(words):
        key = words[index]
        if key == "CUTSIZE":
            values["cut"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
        elif key == "LAYERS":
            values["layers"] = words[index + 1:index + 4]
            index += 4
        elif key == "CUTSPACING":
            values["spacing"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
        elif key == "ENCLOSURE":
            values["enclosure"] = tuple(int(value) for value in words[index + 1:index + 5])
            index += 5
        elif key == "ROWCOL":
            values["rowcol"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
        elif key in ("OFFSET", "ORIGIN"):
            raise LayoutError(f"via with {key} is not handled")
        else:
            index += 1
    if "rowcol" not in values:
        values["rowcol"] = (1, 1)
    for key in ("cut", "layers", "spacing", "enclosure"):
        if key not in values:
            raise LayoutError(f"generated via without {key}: {' '.join(words)}")
    rows, cols = values["rowcol"]
    cut_x, cut_y = values["cut"]
    space_x, space_y = values["spacing"]
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut_layer, top = values["layers"]
    bx, by, tx, ty = values["enclosure"]
    shapes = [(bottom, -width // 2 - bx, -height // 2 - by, width // 2 + bx, height // 2 + by),
              (top, -width // 2 - tx, -height // 2 - ty, width // 2 + tx, height // 2 + ty)]
    for row in range(rows):
        for col in range(cols):
            x = -width // 2 + col * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append((cut_layer, x, y, x + cut_x, y + cut_y))
    return shapes


def statements(lines, start, end):
    """Joins the DEF lines of a section into statements that end at ';'."""
    statement = []
    for line in lines[start:end]:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement:
        raise LayoutError("section ends inside a statement")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        return None, None
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        raise LayoutError(f"{name} has no END")
    return start + 1, end


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def wire_rects(layer, width, points, extension):
    """Rectangles of a path; extension is the half width for regular wires and 0 for special ones."""
    rects = []
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        start = extension if e1 is None else e1
        stop = extension if e2 is None else e2
        half = width // 2
        if y1 == y2:
            low, high = (x1, x2) if x1 <= x2 else (x2, x1)
            ext_low, ext_high = (start, stop) if x1 <= x2 else (stop, start)
            rects.append((low - ext_low, y1 - half, high + ext_high, y1 + half))
        elif x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            ext_low, ext_high = (start, stop) if y1 <= y2 else (stop, start)
            rects.append((x1 - half, low - ext_low, x1 + half, high + ext_high))
        else:
            raise LayoutError(f"diagonal wire on {layer}")
    return rects


def parse_route(text, tech, special, vias, ndr_width=None):
    """Rectangles (layer, x1, y1, x2, y2) and the path segments of one net's routing statements."""
    shapes = []
    segments = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = part.split(None, 1)[1] if len(words) > 1 else ""
        rest = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b|;", rest)[0]
        width = tech.width.get(layer, 0) if ndr_width is None else ndr_width.get(layer, tech.width.get(layer, 0))
        if special:
            match = re.match(r"\s*(\d+)", rest)
            if not match:
                raise LayoutError(f"special wire without width: {part.strip()[:80]}")
            width = int(match.group(1))
            rest = rest[match.end():]
        rest = re.sub(r"\+ SHAPE \S+", "", rest)
        rest = re.sub(r"\+ MASK \S+", "", rest)
        rest = re.sub(r"\bMASK \S+", "", rest)
        points = []
        position = 0
        tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        previous = None
        skip = False
        for token in tokens:
            if skip:
                skip = False
                continue
            if token == "TAPER":
                continue
            if token in ("TAPERRULE", "STYLE"):
                skip = True
                continue
            if token.startswith("RECT"):
                values = [int(v) for v in re.findall(r"-?\d+", token)]
                base = points[-1] if points else None
                if base is None:
                    raise LayoutError("RECT without a point")
                shapes.append((layer, base[0] + values[0], base[1] + values[1], base[0] + values[2], base[1] + values[3]))
            elif token.startswith("("):
                fields = token.strip("()").split()
                x = previous[0] if fields[0] == "*" else int(fields[0])
                y = previous[1] if fields[1] == "*" else int(fields[1])
                ext = int(fields[2]) if len(fields) > 2 and fields[2] != "*" else None
                points.append((x, y, ext))
                previous = (x, y)
            elif token in ("VIRTUAL",):
                raise LayoutError("VIRTUAL points are not handled")
            else:
                via = vias.get(token) or tech.vias.get(token)
                if via is None:
                    raise LayoutError(f"unknown via {token}")
                x, y = points[-1][0], points[-1][1]
                for via_layer, vx1, vy1, vx2, vy2 in via:
                    shapes.append((via_layer, x + vx1, y + vy1, x + vx2, y + vy2))
        if len(points) >= 2:
            rects = wire_rects(layer, width, points, 0 if special else width // 2)
            for rect in rects:
                shapes.append((layer,) + rect)
            for (x1, y1, _), (x2, y2, _) in zip(points, points[1:]):
                segments.append((layer, x1, y1, x2, y2))
    return shapes, segments


class Layout:
    def __init__(self, def_path, tech):
        self.path = def_path
        self.tech = tech
        self.lines = Path(def_path).read_text().splitlines()
        self.index = defaultdict(Index)
        self.segments = {}
        self.rails = []
        self.supply = defaultdict(list)
        self.vias = {}
        self.die = None
        self._read()

    def _read(self):
        tech = self.tech
        for line in self.lines[:200]:
            if line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                self.die = (values[0], values[1], values[2], values[3])
        if self.die is None:
            raise LayoutError("no DIEAREA")
        start, end = section(self.lines, "VIAS")
        if start is not None:
            for text in statements(self.lines, start, end):
                words = text.replace(";", " ").split()
                name = words[1]
                if "VIARULE" in words:
                    self.vias[name] = generated_via(words, tech)
                else:
                    shapes = []
                    for match in re.finditer(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                        layer = match.group(1)
                        x1, y1, x2, y2 = (int(match.group(i)) for i in range(2, 6))
                        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    if not shapes:
                        raise LayoutError(f"via {name} without shapes")
                    self.vias[name] = shapes
        ndr_widths = {}
        start, end = section(self.lines, "NONDEFAULTRULES")
        if start is not None:
            for text in statements(self.lines, start, end):
                name = text.split()[1]
                ndr_widths[name] = {match.group(1): int(match.group(2))
                                    for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        start, end = section(self.lines, "COMPONENTS")
        if start is None:
            raise LayoutError("no COMPONENTS")
        for text in statements(self.lines, start, end):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", text)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            macro = tech.macros.get(master)
            if macro is not None and master in tech.pins:
                for pin_box in tech.pins[master]:
                    box = orient(pin_box, macro[0], orientation, (int(x), int(y)))
                    self.index["pins"].add(box + (f"inst:{name}",))
                box = orient((0, 0) + macro[0], macro[0], orientation, (int(x), int(y)))
                self.index["cells"].add(box + (f"inst:{name}",))
            if macro is None or not macro[1]:
                continue
            size, shapes = macro
            for layer, x1, y1, x2, y2 in shapes:
                box = orient((x1, y1, x2, y2), size, orientation, (int(x), int(y)))
                self.index[layer].add(box + (f"inst:{name}",))
        start, end = section(self.lines, "PINS")
        if start is not None:
            for text in statements(self.lines, start, end):
                name = text.split()[1]
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", text)
                if not placed:
                    continue
                x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for match in re.finditer(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    layer = match.group(1)
                    x1, y1, x2, y2 = (int(match.group(i)) for i in range(2, 6))
                    if orientation != "N":
                        x1, y1, x2, y2 = {"S": (-x2, -y2, -x1, -y1), "E": (-y2, x1, -y1, x2),
                                          "W": (y1, -x2, y2, -x1)}[orientation]
                    self.index[layer].add((x + x1, y + y1, x + x2, y + y2, f"pin:{name}"))
        start, end = section(self.lines, "SPECIALNETS")
        if start is not None:
            self.special_range = (start, end)
            for text in statements(self.lines, start, end):
                name = text.split()[1]
                shapes, segments = parse_route(text, tech, True, self.vias)
                for layer, x1, y1, x2, y2 in shapes:
                    shape = (x1, y1, x2, y2, name)
                    self.index[layer].add(shape)
                    self.supply[layer].append(shape)
                for layer, x1, y1, x2, y2 in segments:
                    if layer == "Metal1" and y1 == y2 and "FOLLOWPIN" in text:
                        pass
                if "FOLLOWPIN" in text:
                    for match in re.finditer(r"Metal1 (\d+) \+ SHAPE FOLLOWPIN \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(\S+)\s+(\S+)\s*\)", text):
                        width, x1, y1 = int(match.group(1)), int(match.group(2)), int(match.group(3))
                        x2 = x1 if match.group(4) == "*" else int(match.group(4))
                        self.rails.append((x1, y1 - width // 2, x2, y1 + width // 2, name))
        start, end = section(self.lines, "NETS")
        if start is None:
            raise LayoutError("no NETS")
        for text in statements(self.lines, start, end):
            name = text.split()[1]
            ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            widths = ndr_widths.get(ndr.group(1)) if ndr else None
            if "ROUTED" not in text and "FIXED" not in text and "COVER" not in text:
                continue
            route = text[text.index("+ ROUTED"):] if "+ ROUTED" in text else text
            shapes, segments = parse_route(route, tech, False, self.vias, widths)
            for layer, x1, y1, x2, y2 in shapes:
                self.index[layer].add((x1, y1, x2, y2, name))
            self.segments[name] = segments
