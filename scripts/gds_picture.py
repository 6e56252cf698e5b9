#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="draw a picture of a streamed layout")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1")
    args = parser.parse_args()

    properties = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")
    if not os.path.isfile(args.gds) or not os.path.isfile(properties):
        sys.exit(f"missing {args.gds} or {properties}")

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(properties)
    view.max_hier()

    # wiring layers only, drawn over the cell outlines
    shown = set(args.layers.split(","))
    found = set()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.name
        visible = name.split(".")[0] in shown and name.endswith(".drawing")
        node.visible = visible
        if visible:
            found.add(name)
        iterator.next()
    if not found:
        sys.exit("none of the layers " + args.layers + " is in the layer properties")

    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} pixels, layers {', '.join(sorted(found))}")


if __name__ == "__main__":
    main()
