# Base layer comparison of two finished GDS files
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
SHOWN = 5

parser = argparse.ArgumentParser(description="Compares the layers below Metal1 and the placed cells of two GDS files.")
parser.add_argument("base", help="GDS of the released layout")
parser.add_argument("revision", help="GDS of the revision")
parser.add_argument("top", help="top cell")
parser.add_argument("--layer-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
parser.add_argument("--layer-properties", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
started = time.time()
failures = []


def say(text):
    print(f"compare_base_layers: [{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"FAIL {text}", flush=True)
    failures.append(text)


def stop(text):
    fail(text)
    print(f"FAIL base layers not compared ({time.time() - started:.1f} s)", flush=True)
    sys.exit(1)


if not 1 <= args.threads <= 4:
    stop(f"--threads {args.threads} is outside 1 to 4")

# Read the metal and via stack from the kit's layer map
stack_numbers = collections.defaultdict(set)
try:
    with open(args.layer_map) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 4 and words[0] in STACK and words[-1].isdigit() and words[-2].isdigit():
                stack_numbers[words[0]].add(int(words[-2]))
except OSError as error:
    stop(f"cannot read the layer map: {error}")
missing = [name for name in STACK if name not in stack_numbers]
if missing:
    stop(f"{args.layer_map} names no layer for {', '.join(missing)}")
left_out = {number: name for name, numbers in stack_numbers.items() for number in numbers}
say(f"metal and via stack from {args.layer_map}: "
    + ", ".join(f"{name} {'/'.join(str(number) for number in sorted(stack_numbers[name]))}" for name in STACK))

# Name the layers from the kit's layer properties
names = {}
try:
    for entry in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        if match:
            names[tuple(map(int, match.groups()))] = entry.findtext("name", "")
except (OSError, ElementTree.ParseError) as error:
    stop(f"cannot read the layer properties: {error}")


def label(key):
    return f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"


# Read both layouts
layouts, tops = {}, {}
for side, path in (("base", args.base), ("revision", args.revision)):
    before = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {side} {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        stop(f"{side} {path} has no cell {args.top}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        fail(f"{side} {path} has top cells other than {args.top}: {', '.join(others)}")
    layouts[side], tops[side] = layout, top
    say(f"read {side} {path} in {time.time() - before:.1f} s: {layout.cells()} cells, "
        f"{top.child_instances()} instances in {args.top}, dbu {layout.dbu}")
if layouts["base"].dbu != layouts["revision"].dbu:
    stop(f"database units differ: {layouts['base'].dbu} and {layouts['revision'].dbu}")
dbu = layouts["base"].dbu


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


keys = {side: layer_keys(layout) for side, layout in layouts.items()}
everything = sorted(set(keys["base"]) | set(keys["revision"]))
compared = [key for key in everything if key[0] not in left_out]

# List the layers in one file only
for key in everything:
    for side, other in (("base", "revision"), ("revision", "base")):
        if key in keys[side] and key not in keys[other]:
            print(f"only in {side}: {label(key)}" + ("" if key[0] not in left_out else ", in the metal and via stack"))

# List the layers left out
for key in everything:
    if key[0] in left_out:
        print(f"left out: {label(key)}, on {left_out[key[0]]}, which the revision may change")

# Keep both layouts in one hierarchical store. A tiled XOR of the same layers took half as long again.
store = db.DeepShapeStore()
store.threads = args.threads


def region(side, key):
    if key not in keys[side]:
        return db.Region()
    return db.Region(tops[side].begin_shapes_rec(keys[side][key]), store)


def has_texts(side, key):
    if key not in keys[side]:
        return False
    index = keys[side][key]
    for cell in layouts[side].each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def texts(side, key):
    if key not in keys[side]:
        return db.Texts()
    return db.Texts(tops[side].begin_shapes_rec(keys[side][key]), store)


def area(value):
    return value * dbu * dbu


# Compare each layer below Metal1
say(f"comparing {len(compared)} layers below Metal1 by XOR of the flattened shapes of {args.top}, {args.threads} threads")
print(f"{'layer':<28} {'base shapes':>12} {'revision shapes':>16} {'xor polygons':>13} {'xor area um2':>14} "
      f"{'texts':>12} {'time s':>7}  result")
base_total = 0
for key in compared:
    before = time.time()
    base, revision = region("base", key), region("revision", key)
    base_total += base.count()
    difference = base ^ revision
    count = difference.count()
    text_column, text_count = "-", 0
    if has_texts("base", key) or has_texts("revision", key):
        # Mark each text by a small box that carries its string, so that a renamed text differs as a moved one does.
        base_texts, revision_texts = texts("base", key), texts("revision", key)
        base_marks, revision_marks = base_texts.polygons(1, 1), revision_texts.polygons(1, 1)
        same = db.Region.SamePropertiesConstraint
        text_difference = base_marks.not_(revision_marks, same) + revision_marks.not_(base_marks, same)
        text_count = text_difference.count()
        text_column = f"{base_texts.count()}/{revision_texts.count()}"
    result = "same" if count == 0 and text_count == 0 else "DIFFERENT"
    print(f"{label(key):<28} {base.count():>12} {revision.count():>16} {count:>13} {area(difference.area()):>14.3f} "
          f"{text_column:>12} {time.time() - before:>7.1f}  {result}", flush=True)
    if count:
        fail(f"{label(key)}: XOR of {count} polygons, {area(difference.area()):.3f} um2, "
             f"within {difference.bbox().to_dtype(dbu)}")
    if text_count:
        shown = ", ".join(f"{mark.properties().get(1)!r} at {mark.bbox().center().to_dtype(dbu)}"
                          for mark, _ in zip(text_difference.each(), range(SHOWN)))
        fail(f"{label(key)}: {text_count} texts in one file only, {shown}")
if base_total == 0:
    fail(f"base {args.base} has no shapes below Metal1 in {args.top}")
say(f"layers compared, peak memory {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.2f} GB")

# Find the cells with shapes below Metal1 anywhere in their hierarchy
base_cells = {}
for side, layout in layouts.items():
    held = set()
    for cell in map(layout.cell, layout.each_cell_bottom_up()):
        own = any(not cell.shapes(index).is_empty() for key, index in keys[side].items() if key[0] not in left_out)
        if own or any(child in held for child in cell.each_child_cell()):
            held.add(cell.cell_index())
    base_cells[side] = held


def placements(side):
    found, named = collections.Counter(), {}
    for instance in tops[side].each_inst():
        if instance.cell_index not in base_cells[side]:
            continue
        array = ""
        if instance.is_regular_array():
            array = f", array {instance.na} x {instance.nb} by {instance.da} and {instance.db}"
        key = (instance.cell.name, str(instance.dcplx_trans) + array)
        found[key] += 1
        named.setdefault(key, instance.property(1))
    return found, named


# Compare the placed cells of the top cell
before = time.time()
base_places, base_names = placements("base")
revision_places, revision_names = placements("revision")
base_only = base_places - revision_places
revision_only = revision_places - base_places
say(f"placements of cells with shapes below Metal1 in {args.top}: base {sum(base_places.values())}, "
    f"revision {sum(revision_places.values())}, {sum(base_only.values())} in base only, "
    f"{sum(revision_only.values())} in revision only ({time.time() - before:.1f} s)")
for side, extra, named in (("base", base_only, base_names), ("revision", revision_only, revision_names)):
    for key in list(extra)[:SHOWN]:
        instance = f"{named[key]} " if named.get(key) else ""
        print(f"  in {side} only: {instance}{key[0]} at {key[1]}")
    if len(extra) > SHOWN:
        print(f"  in {side} only: {len(extra) - SHOWN} more")
if base_only or revision_only:
    fail(f"placements: {sum(base_only.values())} in base only, {sum(revision_only.values())} in revision only")

# Give the result
elapsed = time.time() - started
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
if failures:
    print(f"FAIL base layers differ: {len(failures)} findings in {elapsed:.1f} s, peak memory {memory:.2f} GB", flush=True)
    sys.exit(1)
print(f"PASS base layers: {len(compared)} layers below Metal1 and {sum(base_places.values())} placements the same "
      f"in {elapsed:.1f} s, peak memory {memory:.2f} GB", flush=True)
