# Metal fill of a finished GDS
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Lists the metal fill rectangles of a GDS, in um, one a line.")
parser.add_argument("--gds", required=True, help="finished GDS")
parser.add_argument("--layer-map", required=True, help="stream layer map, whose FILL rows name the fill layers")
parser.add_argument("--layers", required=True, help="routing layers to read, such as Metal1,Metal2")
parser.add_argument("--output", required=True)
args = parser.parse_args()
started = time.time()


def say(text):
    print(f"fill_shapes: [{time.time() - started:5.1f} s] {text}", flush=True)


def fail(text):
    print(f"fill_shapes: FAIL: {text}", flush=True)
    sys.exit(1)


# Find each layer's fill datatype in the map
wanted = args.layers.split(",")
fill_layers = {}
with open(args.layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] in wanted and "FILL" in fields[1].split(","):
            fill_layers[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [name for name in wanted if name not in fill_layers]
if missing:
    fail(f"{args.layer_map} has no FILL row for {', '.join(missing)}")

# Read the layout
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells, not one")
top = tops[0]
say(f"read {args.gds}: top cell {top.name}, dbu {layout.dbu}")

# Write every fill rectangle of every layer, flattened
# A layer that the map names but that holds no fill means a wrong map or an unfinished GDS, and a
# timing run on it would report no change, so the run stops.
total = 0
with open(args.output, "w") as output:
    for name in wanted:
        number, datatype = fill_layers[name]
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            fail(f"{name} has no fill on {number}/{datatype}")
        boxes = 0
        for polygon in region.each():
            if not polygon.is_box():
                fail(f"{name} fill at {polygon.bbox().to_dtype(layout.dbu)} is not a rectangle")
            box = polygon.bbox().to_dtype(layout.dbu)
            output.write(f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
            boxes += 1
        say(f"{name}: {boxes} fill rectangles on {number}/{datatype}, {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
        total += boxes
say(f"wrote {total} fill rectangles to {args.output}")
