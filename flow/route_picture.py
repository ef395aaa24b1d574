#!/usr/bin/env python3
# =============================================================================
# route_picture.py  --  PNG of the routed layout from its GDS
# =============================================================================
import sys

import klayout.lay as lay

# M2 to M7 in the kit's GDS numbering
ROUTING_LAYERS = (20, 30, 40, 50, 60, 70)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: route_picture.py GDS LAYER_PROPERTIES PNG")
    gds, properties, png = sys.argv[1:]

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Signal routing only: the device layers and the cell outlines fill the
    # core, and the M8 and M9 grid hides everything below it
    for node in view.each_layer():
        node.visible = node.source_layer in ROUTING_LAYERS
    view.save_image(png, 1600, 900)


if __name__ == "__main__":
    main()
