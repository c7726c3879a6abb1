#!/usr/bin/env python3
"""Picture of the placed layout: pads, macros and cells coloured by unit."""

import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "u_rx_link": 0x1f77b4, "u_parser": 0x17becf, "u_config": 0x9edae5, "u_window": 0xaec7e8,
    "u_edge": 0x2ca02c, "u_line_buffers": 0x98df8a, "u_vote": 0xd62728, "u_peak": 0xff7f0e,
    "u_kalman": 0x9467bd, "u_tx_link": 0xe377c2, "u_tap": 0x8c564b, "u_mbist": 0xbcbd22,
    "u_clocks": 0x000000,
}
OTHER_COLOUR = 0x7f7f7f


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py INSTANCES PNG")
    print(f"picture: reading {sys.argv[1]}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("prc_chip")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
        return layers[name]

    with open(sys.argv[1]) as text:
        for line in text:
            kind, unit, *corners = line.split()
            box = db.DBox(*map(float, corners))
            if kind == "cell":
                name = unit if unit in UNIT_COLOURS else "other"
            else:
                name = kind
            top.shapes(layer(name)).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = {"die": (0xffffff, 0x000000, 0), "core": (0xf0f0f0, 0x606060, 0), "padfill": (0xdddddd, 0xbbbbbb, 0),
              "pad": (0x5a5a5a, 0x303030, 0), "macro": (0xc8c8e6, 0x3c3c78, 0)}
    for order in ("die", "core", "padfill", "pad", "macro", *UNIT_COLOURS, "other"):
        if order not in layers:
            continue
        fill, frame, pattern = styles.get(order, (UNIT_COLOURS.get(order, OTHER_COLOUR),) * 2 + (0,))
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[order] + 1}/0@{index + 1}"
        props.source_layer_index = layers[order]
        props.source_cellview = index
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 1200, 1200)
    print(f"picture: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
