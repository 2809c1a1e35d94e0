#!/usr/bin/env python3
# Irwell-OPC layout picture

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            sys.exit(f"picture: {path} is missing")

    # Load the layout with the kit's colours
    print(f"picture: reading {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(0).layout()
    top = max(layout.top_cells(), key=lambda cell: cell.dbbox().area())
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.zoom_fit()

    # Draw it at the die's aspect ratio
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {top.name} {box.width():.1f} x {box.height():.1f} um written to {args.out}")


if __name__ == "__main__":
    main()
