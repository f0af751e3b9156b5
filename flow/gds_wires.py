# ROUTING SHAPES OF THE DATABASE
# Every wire segment of every signal net, as OpenDB shapes it, one line a rectangle:
# layer, then x and y of two corners in database units.
import sys
from openroad import Design, Tech
from wire_shapes import wire_shapes

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
count = 0
with open(sys.argv[2], "w") as table:
    table.write(f"units\t{block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            rect = shape.shape
            if rect.isVia():
                continue
            table.write(f"{rect.getTechLayer().getName()}\t{rect.xMin()}\t{rect.yMin()}\t{rect.xMax()}\t{rect.yMax()}\n")
            count += 1
if count == 0:
    sys.exit("FAIL gds: no wire shapes in " + sys.argv[1])
print(f"GDS {count} wire shapes of the database written")
