# Reading of run R36's top GDS: M6 spacing round the west edge of u_slice1, where the router left 31 markers.
# Run with the Python that has the klayout module:
#   $PYTHON_EXE runs/readings_r36/m6_channel_space.py GDS X0 X1 Y0 Y1 LIMIT_UM
# M6 spacing in the merged top GDS along one slice edge: the shapes of M6 (60/0) and M6 pins (60/251)
# in a window round the edge, merged, and every pair closer than the limit reported
import klayout.db as db, sys
gds, x0, x1, y0, y1, limit = sys.argv[1], *map(float, sys.argv[2:7])
layout = db.Layout(); layout.read(gds)
top = layout.top_cell()
box = db.Box(int(x0/layout.dbu), int(y0/layout.dbu), int(x1/layout.dbu), int(y1/layout.dbu))
region = db.Region()
for layer_spec in [(60, 0), (60, 251)]:
    index = layout.find_layer(*layer_spec)
    if index is None:
        continue
    region += db.Region(top.begin_shapes_rec_touching(index, box))
region = region.merged() & db.Region(box)
print(f"M6 polygons in the window: {region.count()}")
pairs = region.space_check(int(limit / layout.dbu))
print(f"M6 space below {limit} um: {pairs.count()} pairs")
for edge_pair in list(pairs.each())[:5]:
    print("  ", edge_pair.to_dtype(layout.dbu))
