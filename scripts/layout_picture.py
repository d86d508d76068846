#!/usr/bin/env python3
"""Picture of a GDS, its metal layers only: layout_picture.py GDS PNG [WIDTH [TOP_METAL]]

Run with a Python that has the klayout module (the flow's $PYTHON_EXE)."""
import sys

import klayout.lay as lay

# ASAP7 GDS layers of M1 to M9
METALS = [19, 20, 30, 40, 50, 60, 70, 80, 90]


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) >= 4 else 900
    top_metal = int(sys.argv[4]) if len(sys.argv) == 5 else 9
    metals = set(METALS[:top_metal])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()

    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        visible = node.source_layer in metals and node.source_datatype == 0
        node.visible = visible
        shown += visible
        layers.next()
    if not shown:
        sys.exit(f"{gds}: no metal layer")

    box = view.active_cellview().cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"{gds}: empty layout")
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
