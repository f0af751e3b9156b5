# WIRE ENDS IN THE GDS
# KLayout's DEF reader ends a path at its last point's extension, while OpenDB gives each
# segment its own: a path that ends ( 70680 * ) ( 70677 * 0 ) is metal to 70671 in the
# database and to 70677 in the GDS's routing. The cell's own pin metal covers the
# difference where we looked, but the routing of the GDS then differs from the database's,
# so each piece of a database wire that the top cell's shapes lack is added to them.
import sys
import klayout.db as db

wires_file, merged_gds, final_gds = sys.argv[1:4]
layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
          "M6": (60, 0), "M7": (70, 0)}

layout = db.Layout()
layout.read(merged_gds)
top = layout.top_cell()
wires = {}
with open(wires_file) as table:
    units = float(table.readline().split("\t")[1])
    for line in table:
        name, *corners = line.split("\t")
        if name not in layers:
            sys.exit(f"FAIL gds: wire on unmapped layer {name}")
        box = db.DBox(*(int(value) / units for value in corners))
        wires.setdefault(name, db.Region()).insert(db.Box.from_dbox(box.transformed(db.DCplxTrans(1 / layout.dbu))))
if not wires:
    sys.exit("FAIL gds: no wires read from " + wires_file)

added = 0
for name, region in sorted(wires.items()):
    index = layout.find_layer(*layers[name])
    if index is None:
        sys.exit(f"FAIL gds: no layer {layers[name]} in {merged_gds}")
    missing = region - db.Region(top.shapes(index))
    for polygon in missing.each():
        top.shapes(index).insert(polygon)
        added += 1
    print(f"GDS {name}: {region.count()} wire shapes, {missing.count()} pieces added")
layout.write(final_gds)
print(f"GDS {added} pieces of database wires added to {final_gds}")
