#!/usr/bin/env python3
"""Drawn width of nets' wires in a GDS"""
import sys

import klayout.db as db

# Metal layers as the kit's layer map numbers them
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: gds_net_widths.py GDS LAYER[,LAYER...] NET...")
    path, layers, nets = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
    print(f"gds: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu

    # Take the top cell's shapes that carry a wanted net's name
    # The layout reader writes each routed shape's net as GDS property 1.
    found = {net: 0 for net in nets}
    for layer in layers:
        index = layout.find_layer(LAYERS[layer], 0)
        if index is None:
            sys.exit(f"gds: FAIL, no layer {layer} in {path}")
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net not in found:
                continue
            found[net] += 1
            box = shape.bbox()
            if shape.is_path():
                kind, width = "path", shape.path_width
            else:
                kind, width = "box", min(box.width(), box.height())
            print(f"gds: {net} {layer} {kind} width {width * unit:.3f} um, extent {max(box.width(), box.height()) * unit:.3f} um"
                  f" at ({box.left * unit:.3f}, {box.bottom * unit:.3f})")

    missing = [net for net, count in found.items() if not count]
    if missing:
        sys.exit(f"gds: FAIL, no {'/'.join(layers)} shape of {' '.join(missing)}")


if __name__ == "__main__":
    main()
