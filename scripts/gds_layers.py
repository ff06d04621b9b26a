#!/usr/bin/env python3
"""List the GDS layers on which two layouts of one design differ."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            sys.exit(f"gds_layers: {path} has no cell {arguments.top}")
        layouts.append(layout)
    before, after = layouts
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differ = 0
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(arguments.top)
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        count = xor.count()
        if count:
            differ += 1
            box = xor.bbox()
            unit = after.dbu
            print(f"DIFFERS {layer}/{datatype}: {count} polygons of difference, area {xor.area() * unit * unit:.3f} um2, "
                  f"within ({box.left * unit:.3f} {box.bottom * unit:.3f}) ({box.right * unit:.3f} {box.top * unit:.3f}) um")
        else:
            print(f"same {layer}/{datatype}")
    print(f"gds_layers: {differ} of {len(layers)} layers differ")


if __name__ == "__main__":
    main()
