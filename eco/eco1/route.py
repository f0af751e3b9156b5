# Scratch route of the ECO's touched nets. The edited block is read from its DEF; every other
# signal net, clock nets first, is made special with its wires as special wiring, so that the
# router sees it only as fixed shapes, and the touched nets are routed on M2 to M4 alone.
import os
import sys
import odb
from openroad import Design, Tech

work = os.environ["ECO1_DIR"]
threads = int(os.environ.get("ECO1_THREADS", "4"))
touched = set(open(os.path.join(work, "touched_nets.txt")).read().split())

tech = Tech()
for lef in os.environ["ECO1_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(work, "eco1_edit.def"))
block = design.getBlock()


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = odb.dbSBox_create(swire, via, piece.point.x(), piece.point.y(), "NONE")
                if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    sys.exit(f"FAIL eco1/route: via of {net.getName()} at {piece.point.x()} {piece.point.y()} moved when held")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


# HELD NETS
nets = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in touched]
nets.sort(key=lambda net: net.getSigType() != "CLOCK")
held = 0
shapes = 0
for net in nets:
    if net.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"FAIL eco1/route: untouched net {net.getName()} has no wires")
        net.setSpecial()
        continue
    shapes += hold(net)
    held += 1
print(f"ECO1 ROUTE {held} nets held as special wiring, {shapes} shapes; {len(touched)} nets to route")

# OBSTRUCTIONS
# Violations that the rule check found between new and held wires in an earlier round, each
# kept free of new wiring with a margin of 10 nm.
units = block.getDbUnitsPerMicron()
obstruction_file = os.path.join(work, "obstructions.tsv")
if os.path.isfile(obstruction_file):
    for line in open(obstruction_file):
        layer_name, *corners, kind = line.rstrip("\n").split("\t")
        x1, y1, x2, y2 = (round(float(value) * units) for value in corners)
        margin = round(0.010 * units)
        odb.dbObstruction_create(block, block.getTech().findLayer(layer_name), x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        print(f"ECO1 ROUTE obstruction on {layer_name} at {corners} ({kind})")

# ROUTE
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M4")
design.evalTclString(f"global_route -guide_file {work}/route.guide -verbose")
drc_file = os.path.join(work, "route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_file} -verbose 1")

# RESULT
# The router reports errors without raising them here, so its result is checked.
unrouted = [name for name in sorted(touched) if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"FAIL eco1/route: {len(unrouted)} touched nets without wires: {' '.join(unrouted[:5])}")
if not os.path.isfile(drc_file):
    sys.exit(f"FAIL eco1/route: the router wrote no {drc_file}")
violations = sum(1 for line in open(drc_file) if line.startswith("violation type"))
if violations:
    sys.exit(f"FAIL eco1/route: {violations} violations in {drc_file}")
design.evalTclString(f"write_db {work}/eco1_route.odb")
print(f"ECO1 ROUTE PASS: {len(touched)} nets routed, 0 violations")
