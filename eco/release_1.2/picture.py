#!/usr/bin/env python3
"""Picture of the release 1.2 ECO: the changed nets' wires and the used spares over release 1.1's macros.

Reads the shapes that eco/picture_shapes.py writes and saves a PNG of the window that holds every used
spare and changed signal wire, with a margin. Wires and spares are drawn widened so that they show at
the picture's scale (about 1.2 um a pixel).
"""

import sys

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, widening in um
STYLES = {
    "die": (0xffffff, 0x000000, 0.0),
    "core": (0xf4f4f4, 0x808080, 0.0),
    "pad": (0x9a9a9a, 0x606060, 0.0),
    "macro": (0xd6d6ec, 0x3c3c78, 0.0),
    "spare": (0xb0b0b0, 0x707070, 2.0),
    "tie": (0x2ca02c, 0x2ca02c, 1.0),
    "clock": (0xff7f0e, 0xff7f0e, 1.5),
    "wire": (0x1f4fbf, 0x1f4fbf, 1.5),
    "used": (0xd62728, 0x800000, 4.0),
}
MARGIN_UM = 80.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py SHAPES PNG")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("prc_chip_eco1")
    layers = {kind: layout.layer(db.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(STYLES)}
    window = None
    counts = dict.fromkeys(STYLES, 0)
    with open(sys.argv[1]) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in STYLES:
                sys.exit(f"picture: line {number} of {sys.argv[1]} not understood: {line.strip()}")
            kind = fields[0]
            box = db.DBox(*map(float, fields[2:])).enlarged(STYLES[kind][2], STYLES[kind][2])
            top.shapes(layers[kind]).insert(box)
            counts[kind] += 1
            if kind in ("used", "wire"):
                window = box if window is None else window + box
    if window is None or not counts["used"] or not counts["wire"]:
        sys.exit("picture: no used spare or changed wire in the shapes")
    side = max(window.width(), window.height()) + 2 * MARGIN_UM
    centre = window.center()
    window = db.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, _) in STYLES.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[kind] + 1}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(sys.argv[2], 1000, 1000)
    print(f"picture: {counts['used']} used spares, {counts['wire'] + counts['clock'] + counts['tie']} wire shapes, "
          f"window {window.left:.0f} {window.bottom:.0f} {window.right:.0f} {window.top:.0f} um, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
