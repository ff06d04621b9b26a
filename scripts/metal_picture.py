#!/usr/bin/env python3
"""Close-up picture of a metal-only change: its routed nets over the layout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
import def_hold  # noqa: E402

# drawn metal of the kit's GDS, with the colour each is shown in
METALS = {"M1": (19, 0x808080), "M2": (20, 0x4060c0), "M3": (30, 0x40a040), "M4": (40, 0xc0a020)}
CHANGED = (1000, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    text = Path(arguments.defin).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start, end = def_hold.sections(text, "NETS")
    entries = def_hold.entries(text[start.end():end.start()])
    widths = def_hold.layer_widths([arguments.lef])
    names = Path(arguments.nets).read_text().split()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    changed = layout.layer(*CHANGED)
    scale = 1.0 / (units * layout.dbu)
    frame = db.Box()
    for name in names:
        special = def_hold.special_wiring(name, entries[name], widths, units)
        if special is None:
            sys.exit(f"metal_picture: net {name} has no wires")
        for x1, y1, x2, y2 in re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", special):
            box = db.Box(int(int(x1) * scale), int(int(y1) * scale), int(int(x2) * scale), int(int(y2) * scale))
            top.shapes(changed).insert(box)
            if not name.startswith("spare_"):
                frame += box
    if frame.empty():
        sys.exit("metal_picture: nothing to frame")

    view = lay.LayoutView()
    view.load_layout_object(layout) if hasattr(view, "load_layout_object") else None
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(arguments.top).cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name, (number, colour) in METALS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{CHANGED[0]}/{CHANGED[1]}@1"
    properties.name = "changed nets"
    properties.fill_color = 0xe01010
    properties.frame_color = 0xe01010
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = int(3.0 / layout.dbu)
    view.zoom_box(db.DBox(frame.enlarged(margin, margin).to_dtype(layout.dbu)))
    height = int(arguments.width * frame.height() / max(frame.width(), 1)) + 60
    view.save_image(arguments.out, arguments.width, height)
    print(f"metal_picture: {arguments.out}, {len(names)} nets, frame {frame.to_dtype(layout.dbu)} um")


if __name__ == "__main__":
    main()
