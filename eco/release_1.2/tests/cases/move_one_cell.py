# Layout with one standard cell moved or flipped
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Moves or flips the lowest placed instance of one standard cell.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="prc_chip")
parser.add_argument("--cell", default="sg13g2_inv_1", help="standard cell whose instance is moved")
parser.add_argument("--shift", type=float, default=2.0, help="move to the right, in um")
parser.add_argument("--flip", action="store_true", help="mirror the instance in its own outline instead")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"move_one_cell: {args.input} has no cell {args.top}")

# Pick the lowest, then leftmost, instance of the cell
chosen = [instance for instance in top.each_inst() if instance.cell.name == args.cell and not instance.is_regular_array()]
if not chosen:
    raise SystemExit(f"move_one_cell: {args.top} places no {args.cell}")
instance = min(chosen, key=lambda each: (each.trans.disp.y, each.trans.disp.x))
before = instance.dcplx_trans

# Mirror about the outline's vertical centre line, so that the outline stays where it was
if args.flip:
    outline = instance.cell.bbox()
    instance.trans = instance.trans * db.Trans(db.Trans.M90, outline.left + outline.right, 0)
else:
    instance.trans = db.Trans(round(args.shift / layout.dbu), 0) * instance.trans
print(f"move_one_cell: {instance.property(1) or 'unnamed'} ({args.cell}) from {before} to {instance.dcplx_trans}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
print(f"move_one_cell: wrote {args.output}")
