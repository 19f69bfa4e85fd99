"""A GDS file without the dates of writing, so that a rebuild of the same layout gives the same bytes.

usage: klayout -zz -rd in_gds=IN -rd out_gds=OUT -r gds_no_dates.py
       klayout -zz -rd reference=REFERENCE -rd check_gds=GDS -r gds_no_dates.py
       (or python gds_no_dates.py IN OUT | --check REFERENCE GDS, in a Python with the klayout module)

The first form reads IN, writes it again as OUT with every date of the library and structure
headers (BGNLIB, BGNSTR) zero, and then checks OUT as the second form does, with IN as its
reference; OUT is written only if the check passes (IN and OUT may be the same file). The second
form checks that GDS holds the same layout as REFERENCE (the same cells, and in each cell the same
shapes on the same layers, with their properties, and the same instances, as KLayout's layout
comparison sees them) and that no header of GDS carries a date. Each fault is printed as a FAIL
line, and the exit code is 1 if there is any. The flow runs it in the KLayout that streams the
DEF, so that one KLayout writes both files.
"""

import os
import struct
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def dated_headers(path):
    """Walks the records of a GDS file; returns the number of library and structure headers and
    the number of them that carry a date."""
    with open(path, "rb") as stream:
        data = stream.read()
    unpack = struct.unpack_from
    position = 0
    headers = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = unpack(">HB", data, position)
        if kind == BGNLIB or kind == BGNSTR:
            if length != 28:
                raise ValueError(f"header of {length} bytes at byte {position}, not 28")
            headers += 1
            if any(unpack(">12h", data, position + 4)):
                dated += 1
        elif kind == ENDLIB:
            break
        if length < 4:
            raise ValueError(f"record of {length} bytes at byte {position}")
        position += length
    else:
        raise ValueError("no ENDLIB record")
    return headers, dated


def counts(layout):
    """Cells, shapes and instances, over every cell of the layout (each cell once)."""
    shapes = 0
    instances = 0
    for cell in layout.each_cell():
        instances += cell.child_instances()
        for layer in layout.layer_indexes():
            shapes += cell.shapes(layer).size()
    return layout.cells(), shapes, instances


def check(reference, path):
    failures = []
    layout = read(path)
    if not db.LayoutDiff().compare(reference, layout, db.LayoutDiff.Silent):
        failures.append(f"{path} holds another layout than its reference")
    if reference.dbu != layout.dbu:
        failures.append(f"{path} has a database unit of {layout.dbu}, its reference {reference.dbu}")
    found, expected = counts(layout), counts(reference)
    if found != expected:
        failures.append(f"cells, shapes and instances: {found} in {path}, {expected} in its reference")
    headers, dated = dated_headers(path)
    if headers == 0:
        failures.append(f"{path} has no library or structure header")
    if dated:
        failures.append(f"{path}: {dated} of its {headers} library and structure headers carry a date")
    return failures, headers


def main(argv):
    if len(argv) == 4 and argv[1] == "--check":
        reference_path, path = argv[2], argv[3]
        output = None
    elif len(argv) == 3 and not argv[1].startswith("-"):
        reference_path, output = argv[1], argv[2]
        path = output + ".new.gds"
    else:
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 1
    try:
        reference = read(reference_path)
    except (OSError, RuntimeError) as error:
        print(f"gds_no_dates: FAIL: {reference_path} can't be read: {error}")
        return 1
    try:
        if output is not None:
            options = db.SaveLayoutOptions()
            options.format = "GDS2"
            options.gds2_write_timestamps = False
            reference.write(path, options)
        failures, headers = check(reference, path)
    except (OSError, RuntimeError, ValueError) as error:
        failures, headers = [f"{path} can't be written or checked: {error}"], 0
    for failure in failures:
        print(f"gds_no_dates: FAIL: {failure}")
    if failures:
        if output is not None and os.path.exists(path):
            os.remove(path)
        return 1
    cells, shapes, instances = counts(reference)
    if output is not None:
        os.replace(path, output)
        path = output
    print(f"gds_no_dates: {path} holds the layout of {reference_path} ({cells} cells, {shapes} shapes,"
          f" {instances} instances) and none of its {headers} library and structure headers carries a date")
    return 0


def arguments():
    """The arguments in the form of the command line, from klayout's -rd variables where it runs the
    script, else from the command line."""
    names = globals()
    if "out_gds" in names or "check_gds" in names:
        if "out_gds" in names and "in_gds" in names and "check_gds" not in names:
            return ["gds_no_dates.py", names["in_gds"], names["out_gds"]]
        if "check_gds" in names and "reference" in names and "out_gds" not in names:
            return ["gds_no_dates.py", "--check", names["reference"], names["check_gds"]]
        return ["gds_no_dates.py"]
    return sys.argv


sys.exit(main(arguments()))
