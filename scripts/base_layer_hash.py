# BASE LAYERS OF THE GDS
# The layers under M1 that a metal-only ECO must leave as they are, by the kit's layer
# properties: the front end (well, fin, gate, gate cut, active, implants and threshold
# layers) and the middle of line (LIG, LISD, SDT and V0). Pin, label and blockage
# datatypes, BOUNDARY and SRAMDRC draw no mask and are left out.
import hashlib
import sys
import klayout.db as db

BASE_LAYERS = [(1, 0), (2, 0), (7, 0), (8, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0),
               (17, 0), (18, 0), (88, 0), (97, 0), (98, 0), (110, 0)]

gds_file = sys.argv[1]
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit(f"FAIL digest: cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL digest: {gds_file} has {len(tops)} top cells")

# Each layer flattened and merged, then its polygons sorted as text, so that the hash
# follows the shapes and not the cell hierarchy or the order of the stream.
lines = []
total = 0
for layer, datatype in BASE_LAYERS:
    index = layout.find_layer(layer, datatype)
    region = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
    region.merge()
    polygons = sorted(str(polygon) for polygon in region.each())
    total += len(polygons)
    layer_hash = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    lines.append(f"base_layer\t{layer}/{datatype}\t{len(polygons)}\t{layer_hash}")
if total == 0:
    sys.exit(f"FAIL digest: no shape on a base layer of {gds_file}")

print("\n".join(lines))
print("base_hash\t" + hashlib.sha256("\n".join(lines).encode()).hexdigest())
