#!/usr/bin/env python3
# ============================================================================
# mask_list.py
# Layers that differ between two GDS revisions
# ============================================================================
# Each layer/datatype is compared as flattened geometry, held in deep
# (hierarchical) regions so that identical cells are processed once. The XOR
# is merged before it is counted, so touching pieces count as one polygon.
# Texts are compared by string and position, and a moved text counts twice.
# The layers are split among worker processes of one thread each, forked
# after both files are read.

import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed

import klayout.db as db

DEFAULT_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp")
GEOMETRY = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--out")
parser.add_argument("--allow")
parser.add_argument("--layer-properties", default=DEFAULT_PROPERTIES)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


started = time.time()

# ============================================================================
# Layer names
# ============================================================================
# Entries read "met1.drawing - 68/20", with the source as "68/20@1".
names = {}
try:
    tree = ElementTree.parse(args.layer_properties)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer properties {args.layer_properties}: {error}")
for entry in tree.getroot().iter("properties"):
    title = (entry.findtext("name") or "").split(" - ")[0].strip()
    source = (entry.findtext("source") or "").split("@")[0].strip()
    if title and "/" in source:
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        names.setdefault((layer, datatype), title)
if not names:
    fail(f"no layer names in {args.layer_properties}")


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# ============================================================================
# Layouts
# ============================================================================
layouts = []
for path in (args.first, args.second):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])}), not one")
    layouts.append(layout)
first, second = layouts
if first.top_cell().name != second.top_cell().name:
    fail(f"top cells differ: {first.top_cell().name} and {second.top_cell().name}")
if abs(first.dbu - second.dbu) > 1e-12:
    fail(f"database units differ: {first.dbu} and {second.dbu}")
read_seconds = time.time() - started

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)
if not keys:
    fail("neither file holds a layer")
for layout in layouts:
    for key in keys:
        if layout.find_layer(*key) is None:
            layout.layer(*key)


# Flat instance counts, to start the largest layers first
def multiplicity(layout):
    count = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        parent = count.get(index, 0)
        if parent == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + parent * instance.size()
    return count


def content(layout, count, key):
    index = layout.find_layer(*key)
    geometry = texts = 0
    for cell_index, number in count.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        geometry += number * sum(1 for _ in shapes.each(GEOMETRY))
        texts += number * sum(1 for _ in shapes.each(db.Shapes.STexts))
    return geometry, texts


counts = [multiplicity(layout) for layout in layouts]
sizes = {key: [content(layout, count, key) for layout, count in zip(layouts, counts)] for key in keys}


# ============================================================================
# Comparison of one layer
# ============================================================================
def compare(key):
    start = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    iterators = [layout.top_cell().begin_shapes_rec(layout.find_layer(*key)) for layout in layouts]
    area = 0.0
    polygons = 0
    if any(size[0] for size in sizes[key]):
        regions = [db.Region(iterator, store) for iterator in iterators]
        difference = regions[0] ^ regions[1]
        difference.flatten()
        merged = difference.merged()
        polygons = merged.count()
        area = merged.area() * first.dbu * first.dbu
    text_counts = [0, 0]
    text_difference = 0
    if any(size[1] for size in sizes[key]):
        texts = [db.Texts(iterator, store) for iterator in iterators]
        text_counts = [text.count() for text in texts]
        markers = [text.polygons(1, 1) for text in texts]
        same = db.PropertyConstraint.SamePropertiesConstraint
        text_difference = markers[0].not_(markers[1], same).count() + markers[1].not_(markers[0], same).count()
    return key, area, polygons, text_counts, text_difference, time.time() - start


# ============================================================================
# Allowed layers
# ============================================================================
allowed = set()
unknown = []
if args.allow is not None:
    for token in (token.strip() for token in args.allow.split(",")):
        if not token:
            continue
        matched = [key for key in names if names[key] == token or names[key].split(".")[0] == token]
        if "/" in token:
            try:
                matched = [tuple(int(value) for value in token.split("/"))]
            except ValueError:
                matched = []
        if not matched:
            unknown.append(token)
        allowed.update(matched)
    if unknown:
        fail(f"allowed layers not in the layer names: {', '.join(unknown)}")

# ============================================================================
# Run
# ============================================================================
order = sorted(keys, key=lambda key: -sum(size[0] + size[1] for size in sizes[key]))
results = {}
compare_started = time.time()
try:
    with ProcessPoolExecutor(max(1, args.jobs), mp_context=multiprocessing.get_context("fork")) as pool:
        for future in as_completed([pool.submit(compare, key) for key in order]):
            key, *figures = future.result()
            results[key] = figures
except Exception as error:
    fail(f"comparison stopped: {type(error).__name__}: {error}")
if set(results) != set(keys):
    fail(f"{len(keys) - len(results)} layers were not compared")
compare_seconds = time.time() - compare_started
total_seconds = time.time() - started

differing = [key for key in keys if results[key][1] > 0 or results[key][3] > 0]

# ============================================================================
# Table
# ============================================================================
columns = ["Layer", "Name", "XOR area (um2)", "Polygons", "Texts, first", "Texts, second", "Texts differing"]
rows = []
for key in keys:
    area, polygons, text_counts, text_difference, seconds = results[key]
    rows.append([f"{key[0]}/{key[1]}", layer_name(key), f"{area:.4f}", str(polygons),
                 str(text_counts[0]), str(text_counts[1]), str(text_difference)])
widths = [max(len(column), *(len(row[number]) for row in rows)) for number, column in enumerate(columns)]
rule = "  ".join("=" * width for width in widths)


def table_line(values):
    return "  ".join(value.ljust(width) if number < 2 else value.rjust(width)
                     for number, (value, width) in enumerate(zip(values, widths))).rstrip()


if args.out:
    title = "Mask differences"
    text = [title, "=" * len(title), "",
            f"First file: {args.first}", "",
            f"Second file: {args.second}", "",
            f"Top cell {first.top_cell().name}, {len(keys)} layers, {len(differing)} differing, "
            f"compared in {total_seconds:.0f} s with {args.jobs} worker processes.", "",
            "Each layer of either file is listed below.", "",
            rule, table_line(columns), rule]
    text += [table_line(row) for row in rows]
    text += [rule, ""]
    with open(args.out, "w") as output:
        output.write("\n".join(text))

print(f"Compared {len(keys)} layers of {first.top_cell().name} in {total_seconds:.1f} s "
      f"(read {read_seconds:.1f} s, compare {compare_seconds:.1f} s, {args.jobs} processes)")
for key in differing:
    area, polygons, text_counts, text_difference, seconds = results[key]
    print(f"  {f'{key[0]}/{key[1]}':<8} {layer_name(key):<20} {area:14.4f} um2 {polygons:8d} polygons "
          f"{text_difference:8d} texts  {seconds:6.1f} s")
print("MASKS: " + (", ".join(layer_name(key) for key in differing) if differing else "none"))

# ============================================================================
# Verdict
# ============================================================================
if args.allow is not None:
    outside = [key for key in differing if key not in allowed]
    if outside:
        fail(f"{', '.join(layer_name(key) for key in outside)} differ outside the allowed layers")
    print("MASKS PASS")
