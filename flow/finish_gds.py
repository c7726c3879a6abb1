# Seal ring, fill and the finished GDS
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Adds the seal ring and the fill that the kit's density rules need.")
parser.add_argument("--input", required=True, help="GDS from the flow")
parser.add_argument("--output", required=True, help="finished GDS")
parser.add_argument("--seal", help="seal ring GDS, merged when the input has no seal ring")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
started = time.time()


def say(text):
    print(f"finish_gds: [{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"finish_gds: FAIL: {text}", flush=True)
    sys.exit(1)


# Rules of the kit's DRC deck, in um
DIE_MARKER = (189, 4)
EDGE_SEAL, EDGE_SEAL_BOUNDARY, DFPAD = (39, 0), (39, 4), (41, 0)
FILLER, NOFILL, SLIT = 22, 23, 24
SEAL_CLEARANCE = 4.9            # Seal.b, Activ to the seal ring, applied to all fill
PAD_TO_SEAL = 25.0              # Pad.dR, recommended bond pad to seal ring space
FRONT_END_KEEPOUT = 1.5         # AFil.c, .d, .e, .i and GFil.d, .e, .f, the largest of them
TILE = 5.8
ACTIV_SIDE = 4.5                # AFil.a at most 5.0; 1.3 apart is over AFil.b
POLY_SIDE = 4.9                 # GFil.a at most 5.0; 0.9 apart is over GFil.c, 0.2 over the Activ is over GFil.j
FRONT_END_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0),
                    (32, 0), (44, 0), (46, 21), (1, FILLER), (5, FILLER), (1, NOFILL), (5, NOFILL)]
WINDOW, WINDOW_STEP = 800.0, 400.0
GRID = 0.005
TRANS, NO_METAL_FILL = 26, 160
TRANS_CLEARANCE = 1.0           # MFil.d
# metal: (layer, global minimum, window minimum, fill shapes (width, height) largest first, fill space, space to metal)
# The vertical Metal2 routing of the cell rows leaves gaps of 1.5 to 4 um between wires, so Metal2 fill runs
# from 5 um squares (MFil.a2) down to 1 um strips (MFil.a1), 0.5 um from Metal2 (MFil.c, 0.42 um) and 0.6 um
# apart (MFil.b in the kit's rule values). Both leave room for the grid snap.
METALS = {
    "Metal1": (8, 0.35, 0.25, [(5.0, 2.0), (2.0, 2.0)], 1.0, 1.0),
    "Metal2": (10, 0.35, 0.25, [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 2.0)], 0.6, 0.5),
    "Metal3": (30, 0.35, 0.25, [(5.0, 2.0), (2.0, 2.0)], 1.0, 1.0),
    "Metal4": (50, 0.35, 0.25, [(2.0, 5.0), (2.0, 2.0)], 1.0, 1.0),
    "Metal5": (67, 0.35, 0.25, [(5.0, 2.0), (2.0, 2.0)], 1.0, 1.0),
    "TopMetal1": (126, 0.25, None, [(10.0, 5.0), (5.0, 5.0)], 3.0, 4.9),
    "TopMetal2": (134, 0.25, None, [(5.0, 10.0), (5.0, 5.0)], 3.0, 4.9),
}
# Fill is added a little above each minimum, so that a small change of the layout does not undo it.
MARGIN = 0.02

# Read the flow's layout
layout = db.Layout()
try:
    layout.read(args.input)
except RuntimeError as error:
    fail(f"cannot read {args.input}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.input} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), not one")
top = tops[0]
dbu = layout.dbu
say(f"read {args.input}: top cell {top.name}, {top.child_instances()} instances, dbu {dbu}")


def um(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


die = top.bbox(layer(*DIE_MARKER))
if die.empty():
    fail(f"{top.name} has no die outline on {DIE_MARKER[0]}/{DIE_MARKER[1]}")
say(f"die {die.to_dtype(dbu)}")


def seal_cells():
    return [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
            and not cell.shapes(layer(*EDGE_SEAL)).is_empty()]


# Merge the seal ring unless the flow already has
if seal_cells():
    say(f"seal ring already in the input: {', '.join(cell.name for cell in seal_cells())}")
    if args.seal:
        say(f"{args.seal} is not merged, to avoid a second seal ring")
elif args.seal:
    before = {cell.cell_index() for cell in layout.top_cells()}
    layout.read(args.seal)
    added = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(added) != 1:
        fail(f"{args.seal} should hold one top cell, and holds {len(added)}")
    top.insert(db.CellInstArray(added[0].cell_index(), db.Trans()))
    say(f"merged seal ring {added[0].name} from {args.seal}")
else:
    fail(f"{args.input} has no seal ring (no {EDGE_SEAL[0]}/{EDGE_SEAL[1]} shapes) and no --seal was given")

# Check the seal ring against the die and the bond pads
seals = seal_cells()
if len(seals) != 1:
    fail(f"the layout holds {len(seals)} seal ring cells ({', '.join(cell.name for cell in seals)}); Seal.m allows one")
boundary = db.Region(top.begin_shapes_rec(layer(*EDGE_SEAL_BOUNDARY))).merged()
if boundary.count() != 1 or boundary.bbox() != die:
    fail(f"the seal ring boundary {boundary.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")
rings = db.Region(top.begin_shapes_rec(layer(*EDGE_SEAL))).merged()
inner = rings.holes()
if inner.count() != 1:
    fail(f"the seal ring has {inner.count()} openings, not one")
chamfer = min(point.x - die.left + point.y - die.bottom for polygon in inner.each() for point in polygon.each_point_hull())
say(f"seal ring: boundary {boundary.bbox().to_dtype(dbu)}, straight rings end {(inner.bbox().left - die.left) * dbu:.1f} um "
    f"in from the die edge, corners cut at x + y = {chamfer * dbu:.1f} um")
pads = db.Region(top.begin_shapes_rec(layer(*DFPAD)))
if pads.is_empty():
    fail("the layout has no bond pads (41/0), so the seal ring cannot be placed against them")
near = rings.separation_check(pads, um(PAD_TO_SEAL))
if not near.is_empty() or not (rings & pads).is_empty():
    fail(f"{near.count()} bond pad edges lie within {PAD_TO_SEAL} um of the seal ring")
pad_gap = min(pads.bbox().left - die.left, die.right - pads.bbox().right,
              pads.bbox().bottom - die.bottom, die.top - pads.bbox().top) * dbu
say(f"bond pads start {pad_gap:.1f} um from the die edge, at least {PAD_TO_SEAL} um clear of the seal ring")

# Collect cell outlines, which no fill may overlap
seal_index = {cell.cell_index() for cell in seals} | {parent for cell in seals for parent in cell.caller_cells()}
outlines, large = db.Region(), db.Region()
skipped = 0
for instance in top.each_inst():
    cell = instance.cell
    if instance.cell_index in seal_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        skipped += 1
        continue
    box = instance.bbox()
    outlines.insert(box)
    if box.width() > um(30) or box.height() > um(30):
        large.insert(box)
outlines.merge()
large.merge()
say(f"cell outlines: {outlines.count()} merged areas, {large.count()} macros and pad cells; "
    f"{skipped} via, fill and seal ring instances left out")
opening = inner.sized(-um(SEAL_CLEARANCE)) - rings.sized(um(SEAL_CLEARANCE))


def top_level(number, datatype):
    """Shapes drawn in the top cell itself and in the seal ring, outside every cell outline."""
    shapes = top.begin_shapes_rec(layer(number, datatype))
    shapes.max_depth = 0
    region = db.Region(shapes)
    for seal in seals:
        region += db.Region(seal.begin_shapes_rec(layer(number, datatype)))
    return region


# Find room for front-end fill
front_end = db.Region()
for number, datatype in FRONT_END_LAYERS:
    front_end += top_level(number, datatype)
existing_fill = top_level(1, FILLER).count() + top_level(5, FILLER).count()
room = opening - outlines.sized(um(FRONT_END_KEEPOUT)) - front_end.sized(um(FRONT_END_KEEPOUT))
say(f"front-end fill: room of {room.area() * dbu * dbu / 1e6:.3f} mm2, {existing_fill} fill shapes there already")

# Draw the Activ and GatPoly tile
tile = layout.create_cell(f"{top.name}_FEOL_FILL")
half = um(TILE) // 2
tile.shapes(layer(1, FILLER)).insert(db.Box(-um(ACTIV_SIDE) // 2, -um(ACTIV_SIDE) // 2,
                                            um(ACTIV_SIDE) // 2, um(ACTIV_SIDE) // 2).moved(half, half))
tile.shapes(layer(5, FILLER)).insert(db.Box(-um(POLY_SIDE) // 2, -um(POLY_SIDE) // 2,
                                            um(POLY_SIDE) // 2, um(POLY_SIDE) // 2).moved(half, half))
tile_box = db.Box(0, 0, um(TILE), um(TILE))


def fill(cell, region, box, origins):
    """Tiles the region from each origin in turn, each time in what the last one left. Returns the tiles and the leftover."""
    for origin in origins:
        remaining = db.Region()
        top.fill_region(region, cell.cell_index(), box, origin, remaining, db.Vector(0, 0), None)
        region = remaining
    return sum(parent.child_inst().size() for parent in cell.each_parent_inst()), region


# Fill the front end
before = time.time()
shifts = [(0, 0), (tile_box.width() // 2, tile_box.height() // 2), (tile_box.width() // 2, 0), (0, tile_box.height() // 2)]
tiles = fill(tile, room, tile_box, [db.Point(x, y) for x, y in shifts])[0]
say(f"front-end fill: {tiles} tiles of {TILE} um in {time.time() - before:.1f} s")
if tiles == 0:
    fail("no front-end fill could be placed")


def windows():
    """The density deck's 800 um windows at 400 um steps, the last row and column moved onto the die edge."""
    width, height = die.width() * dbu, die.height() * dbu
    xs = [x * WINDOW_STEP for x in range(int((width - WINDOW) // WINDOW_STEP) + 1)]
    ys = [y * WINDOW_STEP for y in range(int((height - WINDOW) // WINDOW_STEP) + 1)]
    xs += [width - WINDOW] if xs[-1] + WINDOW < width else []
    ys += [height - WINDOW] if ys[-1] + WINDOW < height else []
    return [db.Box(um(x), um(y), um(x + WINDOW), um(y + WINDOW)).moved(die.left, die.bottom) for x in xs for y in ys]


def density(region, where):
    return region.area(where) / where.area()


# Measure hierarchically: a flat merge of Activ alone takes a minute on this die.
store = db.DeepShapeStore()
store.threads = args.threads


def material(number, datatypes, minus=None):
    region = db.Region(top.begin_shapes_rec(layer(number, datatypes[0])), store)
    for datatype in datatypes[1:]:
        region += db.Region(top.begin_shapes_rec(layer(number, datatype)), store)
    if minus is not None:
        region -= db.Region(top.begin_shapes_rec(layer(number, minus)), store)
    return region


# Measure the front end as the deck does
activ = material(1, [0, FILLER, 20])
poly = material(5, [0, FILLER])
say(f"Activ {100 * density(activ, die):.2f}% of the die (AFil.g at least 35%), lowest window "
    f"{100 * min(density(activ, box) for box in windows()):.2f}% (AFil.g2 at least 25%); GatPoly {100 * density(poly, die):.2f}% (GFil.g at least 15%)")

# Top up each metal that is under a minimum
window_list = windows()
for name, (number, least, least_window, shapes, space, to_metal) in METALS.items():
    before = time.time()
    metal = material(number, [0, FILLER], minus=SLIT)
    overall = density(metal, die)
    local = {box: density(metal, box) for box in window_list} if least_window else {}
    short = [box for box, value in local.items() if value < least_window + MARGIN]
    lowest = min(local.values()) if local else None
    figures = f"{100 * overall:.2f}% of the die" + (f", lowest window {100 * lowest:.2f}%" if local else "")
    if overall >= least + MARGIN and not short:
        say(f"{name}: {figures}, at least {100 * (least + MARGIN):.0f}% everywhere, no fill added ({time.time() - before:.1f} s)")
        continue
    where = opening if overall < least + MARGIN else db.Region(short).merged() & opening

    # Find the room, less half a fill space, because each shape sits that far inside its tile. The flow's
    # own fill keeps the fill space. The cell outlines are sized apart from the metal, because sizing the
    # pad ring's outline with the metal in the hierarchical store made the Metal1 step three times as slow.
    inset = space / 2
    blocked = material(number, [0, NOFILL, SLIT]) + material(NO_METAL_FILL, [0])
    room = where - blocked.sized(um(to_metal - inset)) - large.sized(um(to_metal - inset))
    room -= material(number, [FILLER]).sized(um(max(to_metal, space) - inset))
    room -= material(TRANS, [0]).sized(um(max(to_metal, TRANS_CLEARANCE) - inset))

    # Fill with the largest shape first, and each smaller one in what is left
    tiles, pieces = 0, []
    for size, (across, along) in enumerate(shapes):
        piece = layout.create_cell(f"{top.name}_{name.upper()}_FILL{size}")
        piece.shapes(layer(number, FILLER)).insert(db.Box(um(inset), um(inset), um(inset + across), um(inset + along)))
        placed, room = fill(piece, room, db.Box(0, 0, um(across + space), um(along + space)), [None])
        if placed == 0:
            layout.delete_cell(piece.cell_index())
            continue
        tiles, pieces = tiles + placed, pieces + [piece.cell_index()]

    # Snap the fill onto the kit's 5 nm grid. Each polygon of the room takes its own origin, which is on the grid
    # only while the polygon's corners are, and the spaces above leave room for the move.
    moved = 0
    for piece in pieces:
        for instance in [parent.child_inst() for parent in layout.cell(piece).each_parent_inst()]:
            offset = instance.trans.disp
            snapped = db.Vector(round(offset.x / um(GRID)) * um(GRID), round(offset.y / um(GRID)) * um(GRID))
            if snapped != offset:
                instance.trans = db.Trans(snapped)
                moved += 1
    added = top.begin_shapes_rec(layer(number, FILLER))
    added.unselect_all_cells()
    added.select_cells(pieces)
    added = db.Region(added)
    after = density(metal, die) + density(added, die)
    lowest_after = min(local[box] + density(added, box) for box in window_list) if local else None
    still = after < least or (local and lowest_after < least_window)
    say(f"{name}: {figures}, under its minimum; {tiles} fill shapes ({moved} moved onto the grid) make it {100 * after:.2f}%"
        + (f", lowest window {100 * lowest_after:.2f}%" if local else "")
        + (", STILL UNDER the minimum" if still else "") + f" ({time.time() - before:.1f} s)")

# Write the finished layout
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(args.output, options)
say(f"wrote {args.output}")
