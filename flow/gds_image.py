"""Picture of a routed layout from its GDS, each pixel coloured by how much of it every layer covers."""

import argparse
import math
import sys
import time

import klayout.db as db
import numpy as np

from shrink_png import write_palette_png

METALS = {"M2": "20/0", "M3": "30/0", "M4": "40/0", "M5": "50/0", "M6": "60/0", "M7": "70/0", "M8": "80/0", "M9": "90/0"}
BLOCK_WIRES = {"M2": "block M2 M3", "M3": "block M2 M3", "M4": "block M4", "M5": "block M5",
               "M6": "block M6 up", "M7": "block M6 up", "M8": "block M6 up", "M9": "block M6 up"}
ACTIVE = "11/0"
OUTLINE = "235/0"

# Supply stripes are 0.12 um and wider and no signal wire is. The M2 rails are as narrow as a
# wire but lie on a row boundary and run the length of a row, and the strip's long signal wires
# on M2 lie between boundaries. Stripes and rails would cover the whole picture, so they are
# drawn apart as one faint layer.
SUPPLY_WIDTH = 0.1
RAIL_LENGTH = 10.0
ROW_HEIGHT = 0.27

# Drawn bottom up, each with its colour and a gain on its share of the pixel. The fillers
# have no active area, so the active layer shows where the logic is. The blocks' wires keep
# a colour for each metal and the top's own wires and cells get bright colours of their own.
DRAWING = [
    ("supply", "#505860", 0.15),
    ("block M2 M3", "#3050a0", 0.8),
    ("block cells", "#c08040", 2.5),
    ("block M4", "#30a0a0", 1.0),
    ("block M5", "#c04060", 1.0),
    ("block M6 up", "#8060c0", 1.0),
    ("own wires", "#ffe040", 1.5),
    ("own cells", "#80ff80", 4.0),
    ("outline", "#a0a0a0", 1.0),
]


def shapes(layout, cell, layer, skip=None):
    index = layout.find_layer(db.LayerInfo.from_string(layer))
    if index is None:
        return db.Region()
    found = cell.begin_shapes_rec(index)
    if skip:
        found.unselect_cells(skip)
    region = db.Region(found)
    # Each shape is judged by its own size, not as part of a merged net
    region.merged_semantics = False
    return region


def signal(region, layer, dbu):
    wires = region.with_bbox_min(round(SUPPLY_WIDTH / dbu), None, True)
    if layer != METALS["M2"]:
        return wires
    long = wires.with_bbox_max(round(RAIL_LENGTH / dbu), None, False)
    row = round(ROW_HEIGHT / dbu)
    wires = wires.with_bbox_max(round(RAIL_LENGTH / dbu), None, True)
    wires += db.Region([shape for shape in long.each() if shape.bbox().center().y % row])
    wires.merged_semantics = False
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", help="cell drawn in the blocks' colours")
    parser.add_argument("--width", type=int, required=True, help="pixels")
    parser.add_argument("--comment", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.block and layout.cell(args.block) is None:
        sys.exit(f"gds_image: no cell {args.block} in {args.gds}")
    box = top.bbox()
    pixel = math.ceil(box.width() / args.width)
    height = math.ceil(box.height() / pixel)

    def cover(region):
        area = np.array(region.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel), args.width, height))
        return np.clip(area[::-1] / pixel**2, 0.0, 1.0)

    # Share of each pixel per drawn layer, the blocks' share being the whole less the top's own
    share = {name: np.zeros((height, args.width)) for name, _, _ in DRAWING}
    for metal, layer in METALS.items():
        whole = shapes(layout, top, layer)
        wires = cover(signal(whole, layer, layout.dbu))
        own = cover(signal(shapes(layout, top, layer, args.block), layer, layout.dbu))
        share["supply"] += cover(whole) - wires
        share["own wires"] += own
        share[BLOCK_WIRES[metal]] += wires - own
    share["own cells"] = cover(shapes(layout, top, ACTIVE, args.block))
    share["block cells"] = cover(shapes(layout, top, ACTIVE)) - share["own cells"]
    share["outline"] = cover(shapes(layout, top, OUTLINE).edges().extended_in(pixel))

    image = np.zeros((height, args.width, 3))
    for name, colour, gain in DRAWING:
        alpha = np.clip(gain * share[name], 0.0, 1.0)[..., None]
        image = image * (1 - alpha) + np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)]) * alpha

    # Six levels a channel keep the palette within 256 colours
    step = 255 / 5
    image = (np.round(image / step) * step).astype(np.uint8)
    write_palette_png(args.out, image, 256, args.comment)
    print(f"image: {args.out}, {args.width} x {height} pixels of {pixel * layout.dbu:.3f} um, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
