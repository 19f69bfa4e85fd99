import collections
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

USAGE = "usage: gds_layer_xor.py BASE.gds REVISED.gds TOPCELL LAYERMAP[,LAYERMAP...] OUT.txt [THREADS]"

# layer classes by name
# Front-end layers are made before the first metal and a metal-only change keeps them: wells,
# fins and active area, gate and dummy gate, gate cut, implant selects, threshold implants,
# trench contacts, both local interconnects and V0, the contact from local interconnect to M1.
# P_SUB carries only the cells' substrate pin text, on the substrate, so it counts with them.
BASE_LAYERS = {
    "well", "fin", "active", "gate", "dummy", "gcut", "nselect", "pselect",
    "slvt", "lvt", "sramvt", "sdt", "lig", "lisd", "v0", "p_sub",
}
METAL_LAYERS = {f"m{index}" for index in range(1, 10)} | {f"v{index}" for index in range(1, 10)}

# Marker layers are no mask, but they hold cell boundaries, the outline and placement regions,
# which a change in metal keeps, so a difference there fails as well.
MARKER_LAYERS = {"boundary", "text", "comp", "die area", "diearea", "sramdrc", "regions"}

STARTED = time.time()

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def source_pair(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def read_properties_file(path, names):
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        pair = source_pair(properties.findtext("source"))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", properties.findtext("name") or "").strip()
        if pair and name:
            names.setdefault(pair, name)


def read_map_entries(text, names):
    for entry in re.findall(r"'([^']*)'", text):
        name, _, pair = entry.partition(":")
        pair = source_pair(pair)
        if pair and name.strip():
            names.setdefault(pair, name.strip())


def read_technology_file(path, names):
    root = ElementTree.parse(path).getroot()
    properties_file = root.findtext("layer-properties_file")
    if properties_file:
        read_properties_file(os.path.join(os.path.dirname(path), properties_file), names)
    for layer_map in root.iter("layer-map"):
        read_map_entries(layer_map.text or "", names)


def read_text_map(path, names):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            klayout_entry = re.fullmatch(r"(.+?)\s*:\s*(\d+\s*/\s*\d+)", line)
            fields = line.split()
            if klayout_entry:
                names.setdefault(source_pair(klayout_entry.group(2)), klayout_entry.group(1))
            elif len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
                names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1]}")
            else:
                raise Failure(f"layer map {path} line {number} cannot be parsed: {line}")


def read_layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"layer map {path} is missing")
        try:
            if path.endswith(".lyp"):
                read_properties_file(path, names)
            elif path.endswith(".lyt"):
                read_technology_file(path, names)
            else:
                read_text_map(path, names)
        except ElementTree.ParseError as error:
            raise Failure(f"layer map {path} cannot be parsed: {error}")
    if not names:
        raise Failure(f"layer maps {','.join(paths)} name no layer")
    return names


def layer_class(name):
    words = name.replace(".", " ").split()
    if words and words[-1].lower() in PURPOSES:
        words = words[:-1]
    base = " ".join(words).lower()
    if base in BASE_LAYERS:
        return "base"
    if base in METAL_LAYERS:
        return "metal"
    if base in MARKER_LAYERS:
        return "marker"
    return None


def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"{path} cannot be read: {str(error).splitlines()[0]}")
    return layout


def flat_texts(layout, top, layer_index, depth):
    if layer_index is None:
        return collections.Counter()
    iterator = layout.begin_shapes(top, layer_index)
    if depth is not None:
        iterator.max_depth = depth
    iterator.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def layers_with_texts(layout):
    found = set()
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            if not cell.shapes(layer_index).is_empty() and any(True for _ in cell.shapes(layer_index).each(db.Shapes.STexts)):
                info = layout.get_info(layer_index)
                found.add((info.layer, info.datatype))
    return found


def placement_key(layout, instance):
    array = instance.cell_inst
    return f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"


class Hierarchy:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.reachable = {layout.cell(index).name: layout.cell(index)
                          for index in list(top.called_cells()) + [top.cell_index()]}
        self.pairs = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.pairs[index] = (info.layer, info.datatype)
        self.subtree = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            found = {pair for layer_index, pair in self.pairs.items() if not cell.shapes(layer_index).is_empty()}
            for child in cell.each_child_cell():
                found |= self.subtree[child]
            self.subtree[index] = found
        self.instances = {}
        self.shapes = {}

    def placements(self, cell):
        if cell.cell_index() not in self.instances:
            by_child = collections.defaultdict(list)
            for instance in cell.each_inst():
                by_child[instance.cell_index].append(placement_key(self.layout, instance))
            self.instances[cell.cell_index()] = {
                child: (self.layout.cell(child).name, tuple(sorted(keys))) for child, keys in by_child.items()}
        return self.instances[cell.cell_index()]

    def signature(self, name, pair):
        cell = self.reachable.get(name)
        if cell is None or pair not in self.subtree[cell.cell_index()]:
            return None
        key = (cell.cell_index(), pair)
        if key not in self.shapes:
            layer_index = self.layout.find_layer(*pair)
            self.shapes[key] = tuple(sorted(shape.to_s() for shape in cell.shapes(layer_index).each()))
        children = sorted(value for child, value in self.placements(cell).items() if pair in self.subtree[child])
        return self.shapes[key], tuple(children)


# Where every cell below the top has the same shapes on a layer and the same placements of the
# cells that reach that layer in both files, the flat layer is the same and needs no XOR.
def differing_cells(base_hierarchy, revised_hierarchy, pair):
    names = set(base_hierarchy.reachable) | set(revised_hierarchy.reachable)
    return sorted(name for name in names
                  if base_hierarchy.signature(name, pair) != revised_hierarchy.signature(name, pair))


def placed_region(layout, instance, layer_index):
    child = db.Region(layout.cell(instance.cell_index).begin_shapes_rec(layer_index))
    region = db.Region()
    for trans in instance.cell_inst.each_cplx_trans():
        region += child.transformed(trans)
    return region


# Where every cell under the top is alike on a layer, each flat layer is the top's own shapes, the
# placements found in one file only and the placements common to both. The XOR is then the XOR
# of the first two less the shapes of the common placements that touch it.
def top_xor(hierarchies, pair):
    keys = []
    layer_indexes = []
    for hierarchy in hierarchies:
        layout = hierarchy.layout
        top = hierarchy.top
        layer_index = layout.find_layer(*pair)
        if layer_index is None:
            layer_index = layout.layer(*pair)
        layer_indexes.append(layer_index)
        keys.append({placement_key(layout, instance): instance for instance in top.each_inst()
                     if pair in hierarchy.subtree[instance.cell_index]})
    sides = []
    for side, hierarchy in enumerate(hierarchies):
        region = db.Region(hierarchy.top.shapes(layer_indexes[side]))
        for key, instance in keys[side].items():
            if key not in keys[1 - side]:
                region += placed_region(hierarchy.layout, instance, layer_indexes[side])
        sides.append(region)
    difference = sides[0] ^ sides[1]
    if not difference.is_empty():
        layout = hierarchies[0].layout
        common = db.Region()
        iterator = db.RecursiveShapeIterator(layout, hierarchies[0].top, layer_indexes[0], difference, False)
        iterator.min_depth = 1
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.polygon is not None and placement_key(layout, iterator.path()[0].inst()) in keys[1]:
                common.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        difference -= common
    difference.merge()
    dbu = hierarchies[0].layout.dbu
    return difference.count(), difference.area() * dbu * dbu


# The XOR runs in KLayout's deep mode on both hierarchies in one shape store, so each cell that
# is alike in both files is compared once rather than in every placement. A flat tiled XOR of
# this top took 23 minutes and 7 GB in 4 threads.
def deep_xor(base, revised, base_top, revised_top, pairs, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    results = []
    for pair in pairs:
        inputs = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            layer_index = layout.find_layer(*pair)
            if layer_index is None:
                layer_index = layout.layer(*pair)
            inputs.append(db.Region(top.begin_shapes_rec(layer_index), store))
        difference = (inputs[0] ^ inputs[1]).merged()
        print(f"  {pair[0]}/{pair[1]}: {time.time() - STARTED:.1f} s", flush=True)
        results.append((difference.count(), difference.area() * base.dbu * base.dbu))
    return results


def compare(arguments, lines):
    base_path, revised_path, top_name, map_argument = arguments[:4]
    threads = int(arguments[5]) if len(arguments) > 5 else 4
    failures = []

    for label, path in (("base", base_path), ("revised", revised_path)):
        digest = sha256(path) if os.path.isfile(path) else "missing"
        lines.append(f"{label}: {os.path.abspath(path)} sha256 {digest}")
    lines.append(f"top cell: {top_name}")
    lines.append(f"layer map: {map_argument}")
    lines.append(
        f"method: a layer on which every cell under the top cell holds the same shapes and the "
        f"same placements of cells reaching that layer in both files is alike (compared: cells "
        f"alike); where only the top cell differs, its own shapes and the placements found in one "
        f"file only are XORed flat and the shapes of the common placements under the difference "
        f"taken off (top xor); any other layer is XORed "
        f"in KLayout's deep (hierarchical) mode in {threads} threads (deep xor); XOR results are "
        f"merged, polygons counted and area summed flat, and texts compared by string and position"
    )

    try:
        names = read_layer_names(map_argument.split(","))
        base = read_layout(base_path)
        revised = read_layout(revised_path)
        if abs(base.dbu - revised.dbu) > 1e-12:
            raise Failure(f"database units differ: base {base.dbu} um, revised {revised.dbu} um")
        base_tops = sorted(cell.name for cell in base.top_cells())
        revised_tops = sorted(cell.name for cell in revised.top_cells())
        if base_tops != revised_tops:
            raise Failure(f"top cells differ: base {' '.join(base_tops)}, revised {' '.join(revised_tops)}")
        if top_name not in base_tops:
            raise Failure(f"{top_name} is not a top cell (top cells: {' '.join(base_tops)})")
        lines.append(f"database unit: {base.dbu} um")
    except Failure as failure:
        lines += ["", f"FAIL: {failure}"]
        return 1

    base_top = base.cell(top_name)
    revised_top = revised.cell(top_name)
    pairs = sorted({(info.layer, info.datatype) for layout in (base, revised)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"read both files: {time.time() - STARTED:.1f} s", flush=True)
    base_hierarchy = Hierarchy(base, base_top)
    revised_hierarchy = Hierarchy(revised, revised_top)
    methods = {}
    for pair in pairs:
        cells = differing_cells(base_hierarchy, revised_hierarchy, pair)
        if not cells:
            methods[pair] = "cells alike"
        elif cells == [top_name]:
            methods[pair] = "top xor"
        else:
            methods[pair] = "deep xor"
    print(f"cells compared: {time.time() - STARTED:.1f} s", flush=True)
    results = {}
    for pair in pairs:
        if methods[pair] == "top xor":
            results[pair] = top_xor((base_hierarchy, revised_hierarchy), pair)
            print(f"  {pair[0]}/{pair[1]}: {time.time() - STARTED:.1f} s", flush=True)
    deep = [pair for pair in pairs if methods[pair] == "deep xor"]
    results.update(zip(deep, deep_xor(base, revised, base_top, revised_top, deep, threads)))
    print(f"XOR done: {time.time() - STARTED:.1f} s", flush=True)
    text_pairs = layers_with_texts(base) | layers_with_texts(revised)

    lines += ["", f"{'class':<7} {'layer':<20} {'gds':>8} {'xor polygons':>13} {'xor area um2':>14} {'texts differing':>16}  compared"]
    changed = []
    for pair in pairs:
        polygons, area = results.get(pair, (0, 0.0))
        name = names.get(pair)
        kind = layer_class(name) if name else None
        texts = 0
        if methods[pair] != "cells alike" and pair in text_pairs:
            depth = 0 if methods[pair] == "top xor" else None
            base_texts = flat_texts(base, base_top, base.find_layer(*pair), depth)
            revised_texts = flat_texts(revised, revised_top, revised.find_layer(*pair), depth)
            texts = sum(((base_texts - revised_texts) + (revised_texts - base_texts)).values())
        gds = f"{pair[0]}/{pair[1]}"
        lines.append(f"{kind or 'unknown':<7} {name or 'unnamed':<20} {gds:>8} {polygons:>13} {area:>14.4f} {texts:>16}  {methods[pair]}")
        if name is None:
            failures.append(f"layer {gds} cannot be named from the layer map")
        elif kind is None:
            failures.append(f"layer {name} ({gds}) is in no class of this script")
        if polygons or texts:
            changed.append((kind, name or "unnamed", gds))

    lines += ["", "verdict"]
    if changed:
        lines.append("changed layers: " + ", ".join(f"{name} {gds}" for _, name, gds in changed))
    else:
        lines.append("changed layers: none")
    differing_base = [f"{name} {gds}" for kind, name, gds in changed if kind == "base"]
    differing_markers = [f"{name} {gds}" for kind, name, gds in changed if kind == "marker"]
    if differing_base:
        failures.append("base layers differ: " + ", ".join(differing_base))
    else:
        lines.append("no base layer differs")
    if differing_markers:
        failures.append("marker layers differ: " + ", ".join(differing_markers))
    lines += [f"FAIL: {failure}" for failure in failures]
    if not failures:
        lines.append("PASS")
    return 1 if failures else 0


def main():
    if len(sys.argv) not in (6, 7):
        print(USAGE, file=sys.stderr)
        return 2
    out_path = sys.argv[5]
    lines = ["Mask layer difference of two GDS files, written by scripts/gds_layer_xor.py", ""]
    try:
        code = compare(sys.argv[1:], lines)
    except Exception as error:
        lines.append(f"FAIL: comparison stopped: {type(error).__name__}: {error}")
        code = 1
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("FAIL") or line.startswith("changed layers") or line == "PASS":
            print(line)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"wrote {out_path} in {time.time() - STARTED:.1f} s, peak memory {peak:.0f} MB")
    return code


if __name__ == "__main__":
    sys.exit(main())
