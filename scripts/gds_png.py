#!/usr/bin/env python3
"""Small picture of a GDS with every level of its hierarchy drawn."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, in the kit's GDS numbers, with their colours. The layers
# above Metal4 cover the partitions with straps, so they are left out.
LAYERS = [
    ('Activ', 1, 0, 0x40a040),
    ('GatPoly', 5, 0, 0xc04040),
    ('Metal4', 50, 0, 0x5070d0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=760)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f'gds_png: {args.gds} has no single top cell')
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.load_layout(args.gds, True)
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f'{layer}/{datatype}@{index + 1}'
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f'gds_png: {args.png}, {args.width} x {height} pixels')


if __name__ == '__main__':
    main()
