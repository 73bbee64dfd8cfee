#!/usr/bin/env python3
# ============================================================================
# fix_nets_picture.py
# Picture of the fix revision's patch routing
# ============================================================================
# Positions are in um. The routing comes from the routing session's DEF and
# the cells from the final DEF, each scaled by its own UNITS.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

PLACED = ("PLACED", "FIXED")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NOT_DRAWN = re.compile(r"__(fill|decap|tapvpwrvgnd)")
LAYER_COLOURS = {"met1": (30, 80, 220), "met2": (215, 30, 40), "met3": (0, 150, 70)}
OTHER_COLOUR = (200, 0, 200)
SPARE_COLOUR = (245, 150, 0)
SPARE_EDGE = (120, 60, 0)
VIA_COLOUR = (35, 35, 35)
LIGHTER = 0.45
BRUSH = 3
FONT = "DejaVu-Sans"
POINTSIZE = 12

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--margin", type=float, default=20.0)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()


def fail(message):
    print(f"FIX PICTURE FAIL: {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def list_lines(path):
    with open_input(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if words and not words[0].startswith("#"):
                yield f"{path}:{number}", words, line.strip()


# ============================================================================
# Patch nets and used cells
# ============================================================================
extended = {}
for where, words, text in list_lines(args.nets):
    if len(words) > 2 or words[1:] not in ([], ["extended"]):
        fail(f"{where}: unparsed line: {text}")
    if words[0] in extended:
        fail(f"{where}: {words[0]} is listed twice")
    extended[words[0]] = len(words) == 2
if not extended:
    fail(f"{args.nets}: no nets listed")

used = {}
for where, words, text in list_lines(args.cells):
    if len(words) != 2:
        fail(f"{where}: unparsed line: {text}")
    if words[0] in used:
        fail(f"{where}: {words[0]} is listed twice")
    used[words[0]] = words[1]

# ============================================================================
# LEF layers, vias and cell sizes
# ============================================================================
layer_types = {}
vias = {}
macros = {}
NAMED_BLOCKS = ("MACRO", "VIA", "VIARULE", "LAYER", "SITE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")
for path in args.lef:
    block = None
    with open_input(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in NAMED_BLOCKS and len(words) >= 2:
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = set()
                    elif words[0] == "MACRO":
                        macros[words[1]] = {"class": None, "size": None}
                elif words[0] in KEYWORD_BLOCKS:
                    block = (words[0], words[0])
                continue
            kind, name = block
            if words[0] == "END" and words[1:2] == [name]:
                block = None
            elif kind == "LAYER" and words[0] == "TYPE" and len(words) >= 2:
                layer_types[name] = words[1]
            elif kind == "VIA" and words[0] == "LAYER" and len(words) >= 2:
                vias[name].add(words[1])
            elif kind == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(words[1:])
            elif kind == "MACRO" and words[0] == "SIZE":
                try:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed SIZE of {name}: {line.strip()}")
routing_layers = {name for name, kind in layer_types.items() if kind == "ROUTING"}
if not routing_layers:
    fail(f"no routing layer in {', '.join(args.lef)}")
if not any(entry["size"] for entry in macros.values()):
    fail(f"no macro with a SIZE in {', '.join(args.lef)}")
vias = {name: layers & routing_layers for name, layers in vias.items()}

# ============================================================================
# Routing session DEF
# ============================================================================
class Unparsed(Exception):
    pass


def read_point(tokens, index, previous):
    # ( x y [extension] ), where * repeats the previous coordinate
    if tokens[index] != "(":
        raise Unparsed(f"point expected at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise Unparsed(f"point with {len(values)} values")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Unparsed("* with no previous point")
            point.append(previous[axis])
        else:
            try:
                point.append(int(value))
            except ValueError:
                raise Unparsed(f"coordinate '{value}'") from None
    return tuple(point), close + 1


def parse_wiring(tokens, route):
    index = 0
    while index < len(tokens):
        layer = tokens[index]
        if layer not in routing_layers:
            raise Unparsed(f"'{layer}' is not a routing layer")
        index += 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            index += 2
        if index < len(tokens) and tokens[index] == "STYLE":
            index += 2

        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "MASK":
                index += 2
            elif token == "(":
                point, index = read_point(tokens, index, last)
                if last is not None:
                    route["wires"].append((layer, last, point))
                last = point
            elif token == "VIRTUAL":
                last, index = read_point(tokens, index + 1, last)
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unparsed("RECT without a point or four offsets")
                try:
                    offsets = [int(value) for value in tokens[index + 2:index + 6]]
                except ValueError:
                    raise Unparsed("RECT offsets are not integers") from None
                route["rects"].append((layer, last[0] + offsets[0], last[1] + offsets[1],
                                       last[0] + offsets[2], last[1] + offsets[3]))
                index += 7
            elif token in vias:
                if last is None:
                    raise Unparsed(f"via {token} without a point")
                if layer not in vias[token] or len(vias[token]) != 2:
                    raise Unparsed(f"via {token} does not join {layer} to one other layer")
                route["vias"].append(last)
                layer = next(other for other in vias[token] if other != layer)
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
            else:
                raise Unparsed(f"unexpected '{token}'")
        index += 1


def parse_net(tokens, route):
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        if index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            parse_wiring(tokens[index + 2:end], route)
        index = end


def via_layers(tokens):
    layers = set()
    for index, token in enumerate(tokens[:-1]):
        if token == "LAYERS":
            layers.update(tokens[index + 1:index + 4])
        elif token in ("RECT", "POLYGON"):
            layers.add(tokens[index + 1])
    return layers & routing_layers


routed_dbu = None
routes = {}
with open_input(args.routed) as routed:
    section = None
    ended = set()
    tokens = []
    start = 0
    keep = False
    for number, line in enumerate(routed, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                routed_dbu = float(words[3])
            elif words[0] in ("VIAS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            if tokens:
                fail(f"{args.routed}:{start}: statement not closed before END {section}")
            ended.add(section)
            section = None
            continue
        if words[0] == "-":
            start = number
            keep = section == "VIAS" or words[1] in extended
            tokens = []
        if keep:
            tokens += words
        if words[-1] != ";":
            continue
        if not keep:
            tokens = []
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{args.routed}:{start}: unparsed statement: {' '.join(tokens)}")
        name = tokens[1]
        if section == "VIAS":
            vias[name] = via_layers(tokens)
        else:
            if name in routes:
                fail(f"{args.routed}:{start}: {name} appears twice in NETS")
            route = {"wires": [], "rects": [], "vias": []}
            try:
                parse_net(tokens[:-1], route)
            except (Unparsed, IndexError, ValueError) as error:
                detail = str(error) if isinstance(error, Unparsed) else "statement ends early"
                fail(f"{args.routed}:{start}: unparsed routing of {name}: {detail}")
            routes[name] = route
        tokens = []
    if "NETS" not in ended:
        fail(f"{args.routed}: no complete NETS section")
if not routed_dbu:
    fail(f"{args.routed}: UNITS missing")

for name in extended:
    if name not in routes:
        fail(f"{name} is listed but not in the NETS of {args.routed}")
    if not routes[name]["wires"] and not routes[name]["rects"]:
        fail(f"{name} has no routing in {args.routed}")

# ============================================================================
# Final DEF: die and placed cells
# ============================================================================
dbu = None
die = None
boxes = []
srams = []
spares = {}


def size_of(master, name):
    entry = macros.get(master)
    if entry is None or entry["size"] is None:
        fail(f"no LEF size for {master} ({name})")
    return entry


with open_input(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) < 4:
                fail(f"{args.def_file}: unparsed DIEAREA: {line.strip()}")
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "COMPONENTS":
            break
    else:
        fail(f"{args.def_file}: no COMPONENTS section")
    if not dbu or die is None:
        fail(f"{args.def_file}: UNITS or DIEAREA missing before COMPONENTS")

    statement = ""
    ended = False
    for line in def_file:
        if line.lstrip().startswith("END COMPONENTS"):
            ended = True
            break
        statement += line
        if ";" not in line:
            continue
        tokens = statement.split()
        statement = ""
        status = next((token for token in tokens if token in PLACED or token in ("COVER", "UNPLACED")), None)
        x = y = orientation = None
        try:
            if tokens[0] != "-":
                raise ValueError
            name, master = tokens[1], tokens[2]
            if status not in (None, "UNPLACED"):
                at = tokens.index(status)
                x, y = int(tokens[at + 2]) / dbu, int(tokens[at + 3]) / dbu
                orientation = tokens[at + 5]
        except (IndexError, ValueError):
            fail(f"{args.def_file}: unparsed component: {' '.join(tokens)}")
        if name in used:
            spares[name] = (master, status, x, y, orientation)
            continue
        if status in (None, "UNPLACED") or NOT_DRAWN.search(master):
            continue
        entry = size_of(master, name)
        width, height = entry["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if entry["class"] and entry["class"].startswith("BLOCK"):
            srams.append((x, y, x + width, y + height))
        else:
            boxes.append((x, y, x + width, y + height))
    if not ended:
        fail(f"{args.def_file}: END COMPONENTS missing")
die = tuple(value / dbu for value in die)

spare_boxes = {}
for name, master in used.items():
    if name not in spares:
        fail(f"used cell {name} is not in {args.def_file}")
    def_master, status, x, y, orientation = spares[name]
    if def_master != master:
        fail(f"used cell {name} is {def_master} in {args.def_file} but listed as {master}")
    if status not in PLACED:
        fail(f"used cell {name} is {status or 'not placed'} in {args.def_file}")
    width, height = size_of(master, name)["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    spare_boxes[name] = (x, y, x + width, y + height)

# ============================================================================
# Wire counts
# ============================================================================
scale = 1.0 / routed_dbu
drawn_layers = sorted({wire[0] for route in routes.values() for wire in route["wires"]}
                      | {rect[0] for route in routes.values() for rect in route["rects"]},
                      key=lambda layer: (layer in LAYER_COLOURS, layer))
others = [layer for layer in drawn_layers if layer not in LAYER_COLOURS]

# Segments of whole reroutes, then of branches
wire_counts = {layer: [0, 0] for layer in drawn_layers}
for name, route in routes.items():
    for wire in route["wires"]:
        wire_counts[wire[0]][extended[name]] += 1
via_count = sum(len(route["vias"]) for route in routes.values())
branch_count = sum(extended.values())

# ============================================================================
# Windows
# ============================================================================
def framed(points, margin):
    points = np.array(points, dtype=float)
    return (max(points[:, 0].min() - margin, die[0]), max(points[:, 1].min() - margin, die[1]),
            min(points[:, 0].max() + margin, die[2]), min(points[:, 1].max() + margin, die[3]))


corners = []
for route in routes.values():
    for layer, start_point, end_point in route["wires"]:
        corners += [start_point, end_point]
    for layer, x0, y0, x1, y1 in route["rects"]:
        corners += [(x0, y0), (x1, y1)]
    corners += route["vias"]
corners = [(x * scale, y * scale) for x, y in corners]
for box in spare_boxes.values():
    corners += [box[:2], box[2:]]
window = framed(corners, args.margin)

# Used cells closer than 20 um form one group. The largest group is drawn a
# second time at a larger scale when it holds four cells or more, because
# its routing cannot be read at the scale of the whole window.
groups = {name: {name} for name in spare_boxes}
for first in spare_boxes:
    for second in spare_boxes:
        a, b = spare_boxes[first], spare_boxes[second]
        gap = max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])
        if gap <= 20.0 and groups[first] is not groups[second]:
            merged = groups[first] | groups[second]
            for name in merged:
                groups[name] = merged
largest = max(groups.values(), key=len, default=set())
detail = None
if len(largest) >= 4:
    detail = framed([corner for name in largest for corner in (spare_boxes[name][:2], spare_boxes[name][2:])],
                    args.margin / 3)
    if detail[2] - detail[0] > (window[2] - window[0]) / 4:
        detail = None


# ============================================================================
# Drawing
# ============================================================================
def text_size(text):
    try:
        result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(POINTSIZE), f"label:{text}",
                                 "-format", "%w %h", "info:"], capture_output=True, text=True)
    except OSError as error:
        fail(f"convert cannot run: {error.strerror}")
    if result.returncode != 0:
        fail(f"convert exited {result.returncode} measuring a label: {result.stderr.strip()}")
    width, height = result.stdout.split()
    return int(width), int(height)


def shade(layer, branch):
    colour = np.array(LAYER_COLOURS.get(layer, OTHER_COLOUR), dtype=float)
    return colour + LIGHTER * (255 - colour) if branch else colour


class View:
    def __init__(self, window, width):
        self.window = window
        self.pixel = max(window[2] - window[0], window[3] - window[1]) / width
        self.columns = int(np.ceil((window[2] - window[0]) / self.pixel))
        self.rows = int(np.ceil((window[3] - window[1]) / self.pixel))
        self.brush = max(BRUSH, int(round(0.15 / self.pixel)))
        self.image = np.full((self.rows, self.columns, 3), 255.0)
        self.covered = np.zeros((self.rows, self.columns), dtype=bool)
        self.labelled = np.zeros((self.rows, self.columns), dtype=bool)
        self.labels = []
        self.unnamed = []

    def inside(self, box):
        window = self.window
        return box[2] >= window[0] and box[0] <= window[2] and box[3] >= window[1] and box[1] <= window[3]

    def pixel_box(self, box):
        left = int(np.floor((box[0] - self.window[0]) / self.pixel))
        right = max(int(np.ceil((box[2] - self.window[0]) / self.pixel)) - 1, left)
        top = int(np.floor((self.window[3] - box[3]) / self.pixel))
        bottom = max(int(np.ceil((self.window[3] - box[1]) / self.pixel)) - 1, top)
        return (min(max(left, 0), self.columns - 1), min(max(top, 0), self.rows - 1),
                min(max(right, 0), self.columns - 1), min(max(bottom, 0), self.rows - 1))

    def fill(self, box, colour, edge=None, thickness=1, cover=False):
        if not self.inside(box):
            return
        left, top, right, bottom = self.pixel_box(box)
        if colour is not None:
            self.image[top:bottom + 1, left:right + 1] = colour
        if edge is not None:
            self.image[top:top + thickness, left:right + 1] = edge
            self.image[bottom - thickness + 1:bottom + 1, left:right + 1] = edge
            self.image[top:bottom + 1, left:left + thickness] = edge
            self.image[top:bottom + 1, right - thickness + 1:right + 1] = edge
        if cover:
            self.covered[top:bottom + 1, left:right + 1] = True

    def to_pixel(self, point):
        return np.array([(point[0] - self.window[0]) / self.pixel, (self.window[3] - point[1]) / self.pixel])

    def stroke(self, start_point, end_point, colour):
        # Square brush stepped along the segment, so that wires stay visible at any scale
        start, end = self.to_pixel(start_point), self.to_pixel(end_point)
        steps = int(np.ceil(np.abs(end - start).max())) + 1
        centres = np.rint(start + np.linspace(0, 1, steps)[:, None] * (end - start)).astype(int)
        low = -(self.brush // 2)
        for dx in range(low, low + self.brush):
            for dy in range(low, low + self.brush):
                column, row = centres[:, 0] + dx, centres[:, 1] + dy
                keep = (column >= 0) & (column < self.columns) & (row >= 0) & (row < self.rows)
                self.image[row[keep], column[keep]] = colour
                self.covered[row[keep], column[keep]] = True

    def frame(self, box, colour):
        # Dashed outline, 2 pixels wide
        left, top, right, bottom = self.pixel_box(box)
        for offset in range(2):
            for position in range(left, right + 1):
                if (position - left) % 12 < 7:
                    self.image[top + offset, position] = colour
                    self.image[bottom - offset, position] = colour
            for position in range(top, bottom + 1):
                if (position - top) % 12 < 7:
                    self.image[position, left + offset] = colour
                    self.image[position, right - offset] = colour

    def name(self, box, text):
        # A name goes beside its cell, or further out on a leader line, only
        # where it covers no wire, via, used cell or other name.
        left, top, right, bottom = self.pixel_box(box)
        width, height = text_size(text)
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        candidates = [(right + 3, middle_y - height // 2, None), (left - 3 - width, middle_y - height // 2, None),
                      (middle_x - width // 2, top - 2 - height, None), (middle_x - width // 2, bottom + 2, None)]
        for distance in (16, 28, 44, 64, 90, 120, 160, 210, 270):
            for dx, dy in ((1, 0), (-1, 0), (0, -1), (0, 1), (1, -1), (-1, -1), (1, 1), (-1, 1)):
                anchor_x, anchor_y = middle_x + dx * distance, middle_y + dy * distance
                label_x = anchor_x if dx > 0 else anchor_x - width if dx < 0 else anchor_x - width // 2
                label_y = anchor_y - height // 2 if dy == 0 else anchor_y - height if dy < 0 else anchor_y
                candidates.append((label_x, label_y, (anchor_x, anchor_y)))
        for label_x, label_y, anchor in candidates:
            if label_x < 0 or label_y < 0 or label_x + width >= self.columns or label_y + height >= self.rows:
                continue
            area = (slice(label_y, label_y + height), slice(label_x, label_x + width))
            if self.covered[area].any() or self.labelled[area].any():
                continue
            if anchor is not None:
                steps = max(abs(anchor[0] - middle_x), abs(anchor[1] - middle_y)) + 1
                line_x = np.rint(np.linspace(middle_x, anchor[0], steps)).astype(int)
                line_y = np.rint(np.linspace(middle_y, anchor[1], steps)).astype(int)
                if self.labelled[line_y, line_x].any():
                    continue
                free = ~self.covered[line_y, line_x]
                self.image[line_y[free], line_x[free]] = (110, 110, 110)
                self.labelled[line_y, line_x] = True
            self.labelled[area] = True
            self.image[area] = 0.25 * self.image[area] + 0.75 * 255
            self.labels.append((label_x, label_y, text))
            return
        self.unnamed.append(text)

    def draw(self, named, marked=None):
        # Background cells and SRAMs
        for box in boxes:
            self.fill(box, (234, 234, 234), (200, 200, 200))
        for box in srams:
            self.fill(box, (246, 246, 246), (90, 90, 90), 2)
        window = self.window
        if window[0] <= die[0] or window[1] <= die[1] or window[2] >= die[2] or window[3] >= die[3]:
            self.fill(die, None, (0, 0, 0))

        # Used spare cells
        for box in spare_boxes.values():
            self.fill(box, SPARE_COLOUR, SPARE_EDGE, cover=True)

        # Routing by layer, bottom layer and branches first
        for layer in drawn_layers:
            for branch in (True, False):
                colour = shade(layer, branch)
                for name, route in routes.items():
                    if extended[name] != branch:
                        continue
                    for wire_layer, start_point, end_point in route["wires"]:
                        if wire_layer == layer:
                            self.stroke(np.array(start_point) * scale, np.array(end_point) * scale, colour)
                    for rect_layer, *corners in route["rects"]:
                        if rect_layer == layer:
                            self.fill(tuple(value * scale for value in corners), colour, cover=True)
        for route in routes.values():
            for point in route["vias"]:
                self.stroke(np.array(point) * scale, np.array(point) * scale, VIA_COLOUR)

        # Detail frame and names
        if marked is not None:
            self.frame(marked, (60, 60, 60))
            self.name(marked, "detail below")
        for name in sorted(named):
            if self.inside(spare_boxes[name]):
                self.name(spare_boxes[name], name)
            else:
                self.unnamed.append(name)


main = View(window, args.width)
main.draw(set(spare_boxes) - (largest if detail else set()), detail)
views = [main]
if detail:
    zoom = View(detail, args.width)
    zoom.draw(largest)
    views.append(zoom)

# ============================================================================
# Title, legend and PNG
# ============================================================================
def hex_colour(colour):
    return "#" + "".join(f"{int(round(value)):02x}" for value in colour)


def span(box):
    return f"x {box[0]:.0f} to {box[2]:.0f} um, y {box[1]:.0f} to {box[3]:.0f} um"


title = (f"Patch nets of the fix revision: {len(extended)} nets ({branch_count} extended by a branch), "
         f"{len(spare_boxes)} spare cells, window {span(window)}")
captions = [None]
if detail:
    captions.append(f"Detail of {len(largest)} spare cells, {span(detail)}")

layer_line = []
for layer in ("met1", "met2", "met3"):
    whole, branch = wire_counts.get(layer, [0, 0])
    layer_line.append((hex_colour(LAYER_COLOURS[layer]),
                       f"\u25a0 {layer}: {whole} segments in reroutes, {branch} in branches"))
if others:
    text = ", ".join(f"{layer} {sum(wire_counts[layer])}" for layer in others)
    layer_line.append((hex_colour(OTHER_COLOUR), f"\u25a0 other layers: {text} segments"))
else:
    layer_line.append((hex_colour(OTHER_COLOUR), "\u25a0 other layers: none"))
legend = [layer_line,
          [("#707070", "lighter shade: branch of an extended net"),
           (hex_colour(SPARE_COLOUR), "\u25a0 used spare cell"),
           (hex_colour(VIA_COLOUR), f"\u25a0 via ({via_count})"),
           ("#5a5a5a", "\u25a1 SRAM"),
           ("#8c8c8c", "grey: placed standard cells")]]
unnamed = sorted({text for view in views for text in view.unnamed} - {"detail below"})
if unnamed:
    legend.append([("#000000", f"Names left off for lack of room: {', '.join(unnamed)}")])

with tempfile.TemporaryDirectory() as work:
    command = ["convert"]
    for number, (view, caption) in enumerate(zip(views, captions)):
        ppm = Path(work) / f"view{number}.ppm"
        pixels = np.clip(view.image, 0, 255).astype(np.uint8)
        ppm.write_bytes(f"P6 {view.columns} {view.rows} 255\n".encode() + pixels.tobytes())
        command += ["(", str(ppm), "-font", FONT, "-pointsize", str(POINTSIZE), "-fill", "black",
                    "-gravity", "NorthWest"]
        for label_x, label_y, text in view.labels:
            command += ["-annotate", f"+{label_x}+{label_y}", text]
        command += ["-bordercolor", "white", "-border", "12", ")"]
        if caption:
            command += ["(", "-background", "white", "-pointsize", "15", "-fill", "black", f"label:{caption}", ")",
                        "+swap", "-gravity", "center", "-append"]
        if number:
            command += ["-gravity", "center", "-append"]
    command += ["(", "-background", "white", "-pointsize", "17", "-fill", "black", f"label:{title}", ")",
                "+swap", "-gravity", "center", "-append"]
    for line in legend:
        command += ["(", "-background", "white", "-pointsize", "14"]
        for colour, text in line:
            command += ["-fill", colour, f"label:{text}    "]
        command += ["+append", ")", "-append"]
    source = f"Written by scripts/fix_nets_picture.py from {Path(args.def_file).name} and {Path(args.routed).name}"
    command += ["-bordercolor", "white", "-border", "6", "+repage", "-set", "comment", source,
                "-depth", "8", args.png]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"picture not written: convert cannot run: {error.strerror}")
    if result.returncode != 0:
        fail(f"picture not written: convert exited {result.returncode}: {result.stderr.strip()}")
if not Path(args.png).is_file() or Path(args.png).stat().st_size == 0:
    fail(f"picture not written: {args.png} is missing or empty")

counts = ", ".join(f"{layer} {sum(wire_counts[layer])}" for layer in drawn_layers)
scales = " and ".join(f"{view.pixel:.3f}" for view in views)
print(f"FIX PICTURE WRITTEN: {args.png}, {main.columns} x {main.rows} px, {scales} um a pixel; "
      f"{len(extended)} nets ({branch_count} extended), {len(spare_boxes)} spare cells, "
      f"segments {counts}, other layers {', '.join(others) or 'none'}, {via_count} vias; "
      f"{len(unnamed)} names left off")
