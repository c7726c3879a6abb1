"""Shapes for the picture of the release 1.2 ECO, from the revision's final database.

Run with openroad -python. Writes one line per shape, in um: KIND NAME X0 Y0 X1 Y1, where KIND is
die, core, pad, macro, spare (a spare cell that the ECO leaves free), used (a spare cell that it uses),
clock (a wire of a changed clock leaf), tie (a wire of a changed spare tie net) or wire (a wire of any
other changed net). Changed nets and used spares are the ECO's own lists (nets_changed.txt,
spares_used.csv).
"""

import csv
import os
import sys

import odb


def main():
    odb_path = os.environ["ECO1_ODB"]
    nets_path = os.environ["ECO1_NETS"]
    spares_path = os.environ["ECO1_SPARES"]
    out_path = os.environ["ECO1_PICTURE_SHAPES"]
    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    if database is None:
        sys.exit(f"picture: cannot read {odb_path}")
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def um(box):
        return " ".join(f"{value / unit:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    with open(nets_path) as text:
        net_names = [line.strip() for line in text if line.strip()]
    with open(spares_path) as text:
        used = {row["instance"] for row in csv.DictReader(text)}
    if not net_names or not used:
        sys.exit("picture: the ECO's lists of nets or spares are empty")

    lines = [f"die prc_chip {um(block.getDieArea())}", f"core prc_chip {um(block.getCoreArea())}"]
    found = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isPad():
            lines.append(f"pad {name} {um(inst.getBBox())}")
        elif master.isBlock():
            lines.append(f"macro {name} {um(inst.getBBox())}")
        elif name.startswith("spare_"):
            kind = "used" if name in used else "spare"
            if kind == "used":
                found.add(name)
            lines.append(f"{kind} {name} {um(inst.getBBox())}")
    missing = used - found
    if missing:
        sys.exit(f"picture: used spares not in the database: {' '.join(sorted(missing))}")

    shapes = 0
    for name in net_names:
        net = block.findNet(name.replace("\\", ""))
        if net is None:
            net = block.findNet(name)
        if net is None:
            sys.exit(f"picture: changed net {name} not in the database")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"picture: changed net {name} has no wire")
        if net.getSigType() == "CLOCK" or name.startswith("clknet_"):
            kind = "clock"
        elif name.startswith("spare_"):
            kind = "tie"
        else:
            kind = "wire"
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    lines.append(f"{kind} {name} {um(shape.shape.getBox())}")
                    shapes += 1
    with open(out_path, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"picture: {len(net_names)} changed nets, {shapes} wire shapes, {len(used)} used spares, wrote {out_path}")


main()
