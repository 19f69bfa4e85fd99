"""Picture of a metal-only change: a window of the revised top's GDS with what differs from the base.

Reads the window of both GDS files flat, on the cell boundary layer and on M1 to M4 and V1 to V3,
draws the revised layout's shapes in pale colours (cell outlines grey, each metal and via in a colour
of its own) and the per-layer difference of the two files (XOR, every layer together) in red, and
writes a PNG through KLayout's layout view. A title line gives the window and the count of
differing polygons on each layer.

usage: python eco_picture.py BASE.gds REVISED.gds TOPCELL X1 Y1 X2 Y2 OUT.png WIDTH_PIXELS
(window in um). The script fails if a file has no such top cell, or if the window holds no
difference: a picture of a change that shows none would mislead.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer and datatype of the kit's layer map, drawn from the bottom up
LAYERS = [("boundary", 100, 0, 0xc8c8c8), ("M1", 19, 0, 0x9fb8d8), ("V1", 21, 0, 0x3d5a80),
          ("M2", 20, 0, 0xa8d5a2), ("V2", 25, 0, 0x2e7d32), ("M3", 30, 0, 0xf3d28b),
          ("V3", 35, 0, 0xa06b00), ("M4", 40, 0, 0xd6b3e6)]
DIFFERENCE = 0xe8141e


def window_region(layout, top, layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec_touching(index, box))
    return region & db.Region(box)


def main():
    if len(sys.argv) != 10:
        raise SystemExit(__doc__)
    base_path, revised_path, top_name = sys.argv[1:4]
    x1, y1, x2, y2 = (float(v) for v in sys.argv[4:8])
    out, width = sys.argv[8], int(sys.argv[9])
    layouts = []
    for path in (base_path, revised_path):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"eco_picture: FAIL: {path} has no cell {top_name}")
        layouts.append((layout, top))
    dbu = layouts[1][0].dbu
    box = db.Box(int(round(x1 / dbu)), int(round(y1 / dbu)), int(round(x2 / dbu)), int(round(y2 / dbu)))

    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("CHANGE")
    counts = []
    difference = db.Region()
    targets = {}
    for name, layer, datatype, colour in LAYERS:
        revised = window_region(layouts[1][0], layouts[1][1], layer, datatype, box)
        base = window_region(layouts[0][0], layouts[0][1], layer, datatype, box)
        target = picture.layer(layer, datatype)
        targets[name] = target
        cell.shapes(target).insert(revised)
        if name != "boundary":
            xor = (revised ^ base).merged()
            if xor.count():
                counts.append(f"{name} {xor.count()}")
            difference += xor
    if not counts:
        raise SystemExit(f"eco_picture: FAIL: no difference between the files in the window {x1} {y1} {x2} {y2}")
    marker = picture.layer(1000, 0)
    cell.shapes(marker).insert(difference.merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS + [("difference", 1000, 0, DIFFERENCE)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name in ("difference",) or name.startswith("V") else 5
        properties.width = 2 if name == "difference" else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(width * (y2 - y1) / (x2 - x1))
    view.save_image(out, width, height)
    print(f"eco_picture: {out}: window ({x1}, {y1}) to ({x2}, {y2}) um, differing polygons: {', '.join(counts)}")


if __name__ == "__main__":
    main()
