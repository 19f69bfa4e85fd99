"""Picture of a level's placement with its spare cell groups marked.

Draws the die, the macros, the standard cells (physical-only cells left out) and the spare cells
(instances whose name starts with the spare prefix) of a DEF as filled boxes, each kind in a colour of
its own, and writes a PNG through KLayout's layout view. Cell sizes come from the LEF files' MACRO
SIZE lines. The layout pictures of the routed stages (flow/common/picture.tcl) show every cell alike,
so the spares cannot be told from the logic there.

usage: python spare_picture.py DEF OUT.png WIDTH_PIXELS LEF [LEF ...]
The script fails if the DEF names a cell that no LEF sizes, or if it holds no spare cell.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_PREFIX = "spare_"
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COLOURS = {"die": 0x000000, "macro": 0x4a78b5, "cell": 0xb8b8b8, "spare": 0xe8141e}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def def_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        components.append((name.replace("\\", ""), master, x, y, place.group(3)))
    return die, components


def index_of(layout, layer):
    info = layout.get_info(layer)
    return f"{info.layer}/{info.datatype}"


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, components = def_components(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    frame = db.DBox(die[0], die[1], die[2], die[3])
    top.shapes(layers["die"]).insert(frame)
    counts = {"macro": 0, "cell": 0, "spare": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"{def_path}: no LEF gives the size of {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith(SPARE_PREFIX):
            kind = "spare"
        elif h > 1.0:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + w, y + h))
        counts[kind] += 1
    if counts["spare"] == 0:
        raise SystemExit(f"{def_path}: no spare cells")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind in ("die", "cell", "macro", "spare"):
        node = lay.LayerPropertiesNode()
        node.source = f"{index_of(layout, layers[kind])}"
        node.fill_color = COLOURS[kind]
        node.frame_color = COLOURS[kind]
        node.dither_pattern = 1 if kind == "die" else 0
        node.width = 2 if kind == "spare" else 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(frame.enlarged(2.0, 2.0))
    height = int(width * (frame.height() + 4.0) / (frame.width() + 4.0))
    view.save_image(out, width, height)
    print(f"{out}: {counts['cell']} cells, {counts['macro']} macros, {counts['spare']} spare cells")


if __name__ == "__main__":
    main()
